# Layout picture of a saved stage, drawn by OpenROAD from its DEF

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(LAYOUT_MACROS) {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros show only with the supply straps hidden. A picture of
# the clock tree (PICTURE_CLOCK=1) hides the signal wires too.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK)} {
    lappend options -display_option {Nets/Signal false}
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)

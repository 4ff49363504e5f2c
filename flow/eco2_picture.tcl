# Picture of an ECO's corner of the block (ECO 2's, and ECO 3's with
# LAYOUT_MACROS set): the spares in use and the nets
# that the ECO routed, drawn by OpenROAD from the final DEF. The selection
# commands work only in the GUI, so it runs with -gui on an offscreen
# display.

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# RAM masters of the block: release 1.2's, or those that LAYOUT_MACROS names
set picture_macros {fakeram_256x64 fakeram_256x128 fakeram7_128x64}
if {[info exists ::env(LAYOUT_MACROS)]} {
    set picture_macros $::env(LAYOUT_MACROS)
}
foreach macro $picture_macros {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# The ECO's nets and its used spares, highlighted on top of the block
set channel [open $::env(PICTURE_NETS)]
foreach name [split [string trim [read $channel]] "\n"] {
    select -type Net -name [string trim $name] -highlight 0
}
close $channel
set channel [open $::env(PICTURE_CELLS)]
foreach name [split [string trim [read $channel]] "\n"] {
    select -type Inst -name [string trim $name] -highlight 1
}
close $channel

# Only the highlighted nets are drawn, over the cells and macros
save_image -width $::env(PICTURE_WIDTH) -area $::env(PICTURE_AREA) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Reset false} -display_option {Nets/Scan false} \
    $::env(PICTURE_PNG)

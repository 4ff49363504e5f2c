# Power of a final block at the typical corner from a simulated activity file

foreach name {POWER_DEF POWER_SPEF POWER_ACTIVITY POWER_SCOPE POWER_TABLE POWER_PINS POWER_SDC PLATFORM_DIR LAYOUT_MACROS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "POWER FAIL no $name given"
        exit 1
    }
}
foreach name {POWER_DEF POWER_SPEF POWER_ACTIVITY POWER_SDC} {
    if {![file readable $::env($name)]} {
        puts "POWER FAIL $name $::env($name) is not readable"
        exit 1
    }
}
set platform $::env(PLATFORM_DIR)
set def $::env(POWER_DEF)

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(LAYOUT_MACROS) {
    read_lef $platform/lef/$macro.lef
}

# Typical Liberty of every Vt flavour that the block uses, and the RAM views
set libs $platform/lib/NLDM
set flavours {}
foreach {flavour vt} {R RVT L LVT SL SLVT} {
    if {[catch {exec grep -m1 -q -E "_ASAP7_75t_${flavour} " $def}]} continue
    lappend flavours $vt
    foreach group {AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz
                   OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib
                   SIMPLE_${vt}_TT_nldm_211120.lib.gz} {
        read_liberty $libs/asap7sc7p5t_[subst $group]
    }
}
puts "POWER flavours [join $flavours {, }]"
foreach macro $::env(LAYOUT_MACROS) {
    read_liberty $libs/$macro.lib
}

read_def $def

# The extraction's own divider, then the timer's again
set spef [open $::env(POWER_SPEF)]
set divider /
while {[gets $spef line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match "*NAME_MAP*" $line]} break
}
close $spef
sta::set_path_divider $divider
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

# The activity reader scales toggles by the shortest clock period, so the
# constraints come first. The clocks must be propagated: on an ideal clock
# the timer takes the clock's own activity for every pin of the network,
# gated branches included, whatever the file says.
set clock_tree_built 1
read_sdc $::env(POWER_SDC)
set periods {}
foreach clock [all_clocks] {
    lappend periods "[get_name $clock] [get_property $clock period] ps"
}
puts "POWER clocks [join $periods {, }]"

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

# Every signal pin of a cell with a Liberty view must take its activity
# from the file. The timer keeps its own clock activity on the ungated
# clock trees and leaves static pins as unknown, so those pins are written
# out for a comparison with the file.
set pins 0
set origins [dict create]
set others [open $::env(POWER_PINS) w]
puts $others "pin\tdensity\tduty\torigin"
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        lassign [get_property $pin activity] density duty origin
        dict incr origins $origin
        if {$origin ne "saif"} { puts $others "[string map {\\ {}} [get_full_name $pin]]\t$density\t$duty\t$origin" }
    }
}
close $others
puts "POWER pins $pins by origin: $origins"

report_power -digits 6

# Per-instance table in W
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
set totals {0.0 0.0 0.0 0.0}
set count 0
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set power [sta::instance_power $inst $scene]
    puts $table [join [list $name [get_property $inst ref_name] {*}$power] \t]
    set totals [lmap sum $totals part $power {expr {$sum + $part}}]
    incr count
}
close $table
lassign $totals internal switching leakage total
puts [format "POWER instances %d internal %.3f mW switching %.3f mW leakage %.3f mW total %.3f mW" \
          $count [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]

# Setup repair of the routed ECO block by Vt swaps on the failing paths
#
# The new wires add coupling to released nets, and the new loads delay a
# few clock leaves, so a released path can lose a few ps and fall under
# the recovery's setup margin. Such a path gets back the LVT twins of its
# RVT logic cells, which recovery had swapped toward RVT, one path at a
# time. A swap keeps the footprint and the pins, so no cell moves and no
# wire changes. The block is timed by the sign-off constraints of func on
# its own extraction, and the stage stops if hold then misses its margin
# or a failing path has no cell left to swap.

set layout_corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir recover_margins.tcl]
load_stage 11_eco_joined [list $::env(LAYOUT_SDC)]
read_extracted_parasitics 11_eco_joined_func

set reports $results_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set db    [ord::get_db]

proc lvt_twin {master} {
    if {![regexp {^(.*)_ASAP7_75t_R$} [$master getName] -> base] || [regexp {^(SDF|DFF|ICG|TAP|FILL)} $base]} {
        return NULL
    }
    return [$::db findMaster ${base}_ASAP7_75t_L]
}

set swaps {}
for {set round 0} {$round < 20} {incr round} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "eco repair: round %d, worst setup %.1f ps" $round $worst]
    if {$worst >= $setup_margin} {
        break
    }
    set swapped 0
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $setup_margin] {
        foreach point [$path points] {
            set inst [[sta::sta_to_db_pin [$point pin]] getInst]
            if {$inst eq "NULL" || [dict exists $swaps [$inst getName]]} {
                continue
            }
            set twin [lvt_twin [$inst getMaster]]
            if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} {
                continue
            }
            dict set swaps [$inst getName] [list [[$inst getMaster] getName] [$twin getName]]
            $inst swapMaster $twin
            incr swapped
        }
    }
    if {!$swapped} {
        error "setup misses the margin on paths with no RVT logic cell left to swap"
    }
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < $setup_margin} {
    error "setup still misses the margin after 20 rounds: [format %.1f $worst] ps"
}
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$worst_hold < $hold_margin} {
    error "hold misses by [format %.1f $worst_hold] ps after the swaps"
}

set channel [open $reports/eco_swaps.txt w]
dict for {name masters} $swaps {
    puts $channel "$name [join $masters { -> }]"
}
close $channel
puts "eco repair: [dict size $swaps] cells swapped to LVT"

set drc_report $reports/eco_repair_drc.rpt
check_routed_block $drc_report
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    error "the router's check finds violations after the swaps, see $drc_report"
}
save_stage 11_eco_route

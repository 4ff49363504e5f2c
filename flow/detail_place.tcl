# Design repair, detailed placement and the placed reports

source [file join [file dirname [info script]] setup.tcl]
load_stage 5_scan_stitch

# Spare cells of a new base layout, placed FIXED before the others are
# legalized around them
if {[info exists ::env(LAYOUT_SPARES)] && $::env(LAYOUT_SPARES) eq "1"} {
    source [file join $flow_dir spares.tcl]
}

# RAM clock gates
#
# A RAM that takes its clock through a gate of its own gets that gate
# beside its clock pin, just outside the macro's 2 um halo, so that the
# gated net is a short stub. The legalizer below finds the nearest free
# site. Release 1.0's RAMs have no gate and nothing moves.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set block [ord::get_db_block]
set ram_gates_moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    set driver [net_driver [$clock_pin getNet]]
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set gate [$driver getInst]
    set pin_box [$clock_pin getBBox]
    set macro_box [$inst getBBox]
    set gap [expr {round(2.5 * [$block getDbUnitsPerMicron])}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
        set gate_x [expr {[$macro_box xMin] - $gap - [[$gate getMaster] getWidth]}]
    } else {
        set gate_x [expr {[$macro_box xMax] + $gap}]
    }
    $gate setLocation $gate_x $pin_y
    $gate setPlacementStatus PLACED
    incr ram_gates_moved
}
puts "RAM clock gates placed at their macros: $ram_gates_moved"

# The timing-driven placement buffers scan_en, and this cap holds the
# port's own net to 24 loads
set_max_fanout 24 [get_ports scan_en]
estimate_parasitics -placement

# Every switching port gets a buffer of its own, which sign-off asks for
# and which keeps the outside load off the port registers.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
set reports $results_dir/reports
file mkdir $reports
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "hold with ideal clocks"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/placed_setup.rpt
report_checks -path_delay max -sort_by_slack -format end -group_path_count 200 > $reports/placed_endpoints.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/placed_hold.rpt

# Worst setup slack at the flop inputs of each unit
set units {u_capture u_basis}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_lane_[0-9]+} [$inst getName] lane] && $lane ni $units} {
        lappend units $lane
    }
}
lappend units u_int2fp u_solve u_solve.u_fma u_coef_out u_seq u_ring u_cdc
set unit_report [open $reports/placed_units.txt w]
foreach unit $units {
    set worst ""
    set endpoint ""
    foreach pin [get_pins -quiet "$unit.*/D"] {
        set slack [get_property $pin slack_max]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set endpoint [get_full_name $pin]
        }
    }
    if {$worst eq ""} {
        error "no flop inputs found in $unit"
    }
    puts $unit_report [format "%-15s %8.1f  %s" $unit $worst $endpoint]
}
close $unit_report

save_stage 6_detail_place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results_dir/6_detail_place.v

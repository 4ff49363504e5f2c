# Leakage recovery of the 1228.8 MHz grade: toward RVT, then SLVT to LVT

# The release's stage (flow/recover.tcl) swaps toward RVT alone, and stays
# as it is for release 1.0. Here a second pass takes every SLVT cell that
# RVT could not take to LVT, with the same margins and checks. The swaps
# are judged by the sign-off constraints of func, with the scan controls
# held at 0, and shift mode is checked after them by recover_check.tcl.
set layout_corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir recover_margins.tcl]
load_stage 9_detail_route [list $::env(LAYOUT_SDC)]

set reports $results_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set db    [ord::get_db]

# The closed design, as it stands before any swap
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results_dir/9_closed.v
read_extracted_parasitics 9_recover_closed
report_layout_slack "recovery, closed design"

# Snapshot of the placement, for the proof that no cell moved
set placement {}
foreach inst [$block getInsts] {
    dict set placement [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# The twin of a cell in another flavour: R, L or SL
proc twin_name {master_name from_flavours to_flavour} {
    if {![regexp {^(.*)_ASAP7_75t_(L|SL|R)$} $master_name -> base flavour]} {
        return ""
    }
    if {$flavour ni $from_flavours} {
        return ""
    }
    return ${base}_ASAP7_75t_$to_flavour
}

proc same_footprint {from to} {
    if {[$from getWidth] != [$to getWidth] || [$from getHeight] != [$to getHeight]
            || [$from getSite] ne [$to getSite] && [[$from getSite] getName] ne [[$to getSite] getName]} {
        return 0
    }
    set pins {}
    foreach mterm [$from getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set pins [$mterm getName] [lsort $shapes]
    }
    foreach mterm [$to getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set name [$mterm getName]
        if {![dict exists $pins $name] || [dict get $pins $name] ne [lsort $shapes]} {
            return 0
        }
        dict unset pins $name
    }
    return [expr {[dict size $pins] == 0}]
}

# Worst setup slack over a cell's pins and the outputs that drive it
proc worst_setup_around {inst} {
    set worst ""
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend pins "[[$other getInst] getName]/[[$other getMTerm] getName]"
                }
            }
        }
    }
    foreach pin [get_pins $pins] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || ![string is double -strict $slack]} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# One pass: candidates with their twins, most slack first. A swap stays
# only if every pin of the cell and every output that drives it keeps the
# margin at both corners.
set checked_masters {}
proc recovery_pass {title from_flavours to_flavour} {
    global block db setup_margin checked_masters
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set twin_name [twin_name [$master getName] $from_flavours $to_flavour]
        if {$twin_name eq "" || [$inst isFixed]} {
            continue
        }
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} {
            error "no twin $twin_name of [$master getName]"
        }
        set pair "[$master getName] $twin_name"
        if {![dict exists $checked_masters $pair]} {
            if {![same_footprint $master $twin]} {
                error "[$master getName] and $twin_name differ in footprint or pins"
            }
            dict set checked_masters $pair 1
        }
        set slack [worst_setup_around $inst]
        if {$slack eq ""} {
            set slack 1e9
        }
        lappend candidates [list $inst $master $twin $slack]
    }
    set candidates [lsort -real -decreasing -index 3 $candidates]
    puts "recovery, $title: [llength $candidates] candidates"

    set swaps {}
    set refused 0
    foreach candidate $candidates {
        lassign $candidate inst master twin slack
        if {$slack < $setup_margin} {
            incr refused
            continue
        }
        $inst swapMaster $twin
        set after [worst_setup_around $inst]
        if {$after ne "" && $after < $setup_margin} {
            $inst swapMaster $master
            incr refused
        } else {
            dict set swaps [$inst getName] $master
        }
    }
    puts "recovery, $title: [dict size $swaps] cells swapped, $refused kept"
    return $swaps
}

# Whole-design check. Where a swap's effect reached past the pins that
# were looked at, the swaps on the failing paths are taken back, and with
# them the swaps of side loads on the paths' nets, whose new input
# capacitance slows a driver on the path.
proc undo_on_failing_paths {margin swaps_var} {
    upvar $swaps_var swaps
    set undone 0
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
        set touched {}
        foreach point [$path points] {
            set iterm [sta::sta_to_db_pin [$point pin]]
            if {$iterm eq "NULL" || [$iterm getInst] eq "NULL"} {
                continue
            }
            lappend touched [$iterm getInst]
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    lappend touched [$load getInst]
                }
            }
        }
        foreach inst $touched {
            set name [$inst getName]
            if {[dict exists $swaps $name]} {
                $inst swapMaster [dict get $swaps $name]
                dict unset swaps $name
                incr undone
            }
        }
    }
    return $undone
}

# Where no swap lies on a failing path or beside it, the swaps in the
# fan-in cones of the failing endpoints are taken back.
proc undo_in_fanin {margin swaps_var} {
    upvar $swaps_var swaps
    set undone 0
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
        set endpoint [[lindex [$path points] end] pin]
        foreach cell [get_fanin -to $endpoint -flat -only_cells] {
            set name [get_full_name $cell]
            if {[dict exists $swaps $name]} {
                set inst [$::block findInst $name]
                $inst swapMaster [dict get $swaps $name]
                dict unset swaps $name
                incr undone
            }
        }
    }
    return $undone
}

proc settle_setup {title swaps_var} {
    upvar $swaps_var swaps
    for {set round 0} {$round < 10} {incr round} {
        set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
        if {$worst >= $::setup_margin} {
            return
        }
        set undone [undo_on_failing_paths $::setup_margin swaps]
        if {$undone == 0} {
            set undone [undo_in_fanin $::setup_margin swaps]
        }
        puts "recovery, $title: worst setup [format %.1f $worst] ps, $undone swaps taken back"
        if {$undone == 0} {
            report_checks -path_delay max -group_path_count 10 -digits 1 > $::reports/recover_setup_failed.rpt
            error "setup misses the margin on paths without a swap of $title, see $::reports/recover_setup_failed.rpt"
        }
    }
    error "setup still misses the margin after ten rounds of $title"
}

# First pass: LVT and SLVT toward RVT
set to_rvt [recovery_pass "to RVT" {L SL} R]
settle_setup "to RVT" to_rvt
puts "recovery: [dict size $to_rvt] cells swapped to RVT"
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results_dir/9_recover_rvt.v

# Second pass: the SLVT cells that RVT could not take, to LVT
set to_lvt [recovery_pass "SLVT to LVT" {SL} L]
settle_setup "SLVT to LVT" to_lvt
puts "recovery: [dict size $to_lvt] cells swapped from SLVT to LVT"

# Hold at both corners. A swap only lengthens cells, so hold is not
# expected to fail; if it does, the stage stops rather than pad a routed
# block.
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$worst_hold < $hold_margin} {
    report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/recover_hold_failed.rpt
    error "hold misses by [format %.1f $worst_hold] ps after the swaps, see $reports/recover_hold_failed.rpt"
}

# Proof that nothing moved: every cell keeps its place and orientation,
# and only swapped cells changed master. The router's own check must be
# clean on the swapped block.
set moved 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placement $name]} {
        error "cell $name is new"
    }
    lassign [dict get $placement $name] x y orient master
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        incr moved
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr changed
    }
}
if {$moved || [dict size $placement] != [llength [$block getInsts]]} {
    error "$moved cells moved or the cell count changed"
}
set swapped_cells [dict keys [dict merge $to_rvt $to_lvt]]
if {$changed != [llength $swapped_cells]} {
    error "$changed cells changed master, [llength $swapped_cells] cells are recorded as swapped"
}
puts "recovery: $changed cells changed master, none moved"
check_placement
set drc_report $reports/recover_drc.rpt
if {[info commands check_routed_block] eq ""} {
    error "no design-rule check of the router: the tools' settings give check_routed_block"
}
check_routed_block $drc_report
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    error "the router's check finds violations after the swaps, see $drc_report"
}
puts "recovery: the router's check is clean"

report_layout_slack "recovery, after the swaps"
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/recover_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/recover_hold.rpt
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results_dir/9_recover.v

# Saved on the global-route estimate like the stage before, since the
# extraction's annotation is not part of the database
estimate_parasitics -global_routing
save_stage 9_recover

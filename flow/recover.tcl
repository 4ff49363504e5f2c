# Leakage recovery on the routed block: cells swapped toward RVT by slack

# The swaps are judged by the sign-off constraints of func, with the scan
# controls held at 0. The flow's own set leaves them free, which selects
# other conditional arcs: on a recovered trial one path read +5.9 ps there
# and -2.4 ps under func. Shift mode is checked after the swaps by
# flow/recover_check.tcl.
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

# Candidates: every LVT or SLVT standard cell, with its RVT twin
proc rvt_twin {master_name} {
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master_name -> base]} {
        return ""
    }
    return ${base}_ASAP7_75t_R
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

set candidates {}
set checked_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin_name [rvt_twin [$master getName]]
    if {$twin_name eq "" || [$inst isFixed]} {
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "no RVT twin $twin_name of [$master getName]"
    }
    if {![dict exists $checked_masters $twin_name]} {
        if {![same_footprint $master $twin]} {
            error "[$master getName] and $twin_name differ in footprint or pins"
        }
        dict set checked_masters $twin_name 1
    }
    set slack [worst_setup_around $inst]
    if {$slack eq ""} {
        set slack 1e9
    }
    lappend candidates [list $inst $master $twin $slack]
}
set candidates [lsort -real -decreasing -index 3 $candidates]
puts "recovery: [llength $candidates] LVT and SLVT cells, [dict size $checked_masters] masters with the same footprint and pins in RVT"

# Swaps, most slack first. A swap stays only if every pin of the cell and
# every output that drives it keeps the margin at both corners.
set swapped 0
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
        incr swapped
    }
}
puts "recovery: $swapped cells swapped to RVT, $refused kept"

# Whole-design check. Where a swap's effect reached past the pins that
# were looked at, the swaps on the failing paths are taken back.
proc undo_on_failing_paths {margin swaps_var} {
    upvar $swaps_var swaps
    set undone 0
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
        foreach point [$path points] {
            set pin [$point pin]
            set inst [[sta::sta_to_db_pin $pin] getInst]
            if {$inst eq "NULL"} {
                continue
            }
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

set swaps {}
foreach candidate $candidates {
    lassign $candidate inst master twin
    if {[[$inst getMaster] getName] eq [$twin getName]} {
        dict set swaps [$inst getName] $master
    }
}
for {set round 0} {$round < 10} {incr round} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$worst >= $setup_margin} {
        break
    }
    set undone [undo_on_failing_paths $setup_margin swaps]
    puts "recovery: worst setup [format %.1f $worst] ps, $undone swaps taken back"
    if {$undone == 0} {
        error "setup misses the margin on paths without a swap"
    }
}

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
if {$changed != [dict size $swaps]} {
    error "$changed cells changed master, [dict size $swaps] swaps are recorded"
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

# Saved on the global-route estimate like the stage before, since the
# extraction's annotation is not part of the database
estimate_parasitics -global_routing
save_stage 9_recover

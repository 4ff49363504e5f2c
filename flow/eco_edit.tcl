# ECO 1 on the released block: the planned logic carried in, placed in free
# sites, hung on the clock trees, stitched into the chains and routed
#
# Every released cell keeps its place. The plan (scripts/eco_plan.py) names
# the new cells and flops, the nets they join and the released endpoints
# that move to new logic. What the moved endpoints leave without loads is
# removed. The stage then routes the nets whose pins changed.

set layout_corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ECO_START)
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
# Repairs keep to the cells of release 1.0's own stages
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *_SL}

set reports $results_dir/reports
file mkdir $reports
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $::env(ECO_PLAN)

# Timing of the released flops, from release 1.0's own extraction: the
# setup slack of the paths that each flop launches and the hold slack at
# its data input, for the choice of clock leaves further down.
set release_spef [file join [file dirname $::env(ECO_START)] 10_final.spef]
foreach corner $layout_corners {
    read_spef -corner $corner $release_spef
}
set launch_slack {}
set capture_hold {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set setup [get_property [get_pins $name/QN] slack_max]
    set hold [get_property [get_pins $name/D] slack_min]
    dict set launch_slack $name [expr {[string is double -strict $setup] ? $setup : 1e9}]
    dict set capture_hold $name [expr {[string is double -strict $hold] ? $hold : 1e9}]
}

# Released state, for the checks at the end
set released {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    dict set released [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

# Pins of every released net, so that the nets whose pins change are
# found for the reroute however they changed
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Wire shapes of every released net, so that the route can hold them
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]

proc wire_shapes {wire} {
    set shapes {}
    $::shape_iterator begin $wire
    while {[$::shape_iterator next $::shape]} {
        if {[$::shape isVia]} {
            set via [$::shape getTechVia]
            if {$via eq "NULL"} {
                error "wire of [[$wire getNet] getName] has a via that is not the technology's"
            }
            set box [$via getBBox]
            lappend shapes [list via $via [expr {[$::shape xMin] - [$box xMin]}] [expr {[$::shape yMin] - [$box yMin]}]]
        } else {
            lappend shapes [list rect [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]
        }
    }
    return $shapes
}

set released_wires {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set released_wires [$net getName] [wire_shapes [$net getWire]]
    }
}
set released_pins {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    dict set released_pins [$net getName] [net_pins $net]
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "the plan names net $name, which the layout lacks"
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "the plan names cell $name, which the layout lacks"
    }
    return $inst
}

# New nets, cells and flops
foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "net $name stands in the layout already"
    }
    odb::dbNet_create $block $name
}
set new_insts {}
foreach entry [concat $eco_cells $eco_flops] {
    lassign $entry name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name for $name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "cell $name stands in the layout already"
    }
    # Brackets that are part of a register's name are escaped in the
    # database, as the netlist reader does, so that the DEF and the
    # parasitics keep them apart from bus bits.
    lappend new_insts [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
}
foreach entry $eco_connections {
    lassign $entry inst_name pin net_name
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "cell $inst_name has no pin $pin"
    }
    set net [find_net $net_name]
    $iterm connect $net
}

# Released endpoints moved to the new logic
set left_nets {}
foreach entry $eco_reconnections {
    lassign $entry inst_name pin net_name
    set iterm [[find_inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend left_nets $old
    }
    $iterm disconnect
    set net [find_net $net_name]
    $iterm connect $net
}
puts "eco edit: [llength $eco_cells] logic cells and [llength $eco_flops] flops added, [llength $eco_reconnections] endpoints moved"

# Dead logic
#
# A cell whose outputs drive nothing is removed, and its inputs are looked
# at in turn. Flops, RAMs, clock gates and the clock tree are never
# removed here: they have no place in the cones that the endpoints left.
proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
        return 0
    }
    set name [$master getName]
    if {[regexp {^(SDF|DFF|ICG|TAPCELL|FILLER|DECAP)} $name]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                return 0
            }
        }
    }
    return 1
}

set removed_cells {}
set queue $left_nets
while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    if {[catch {$net getName}]} {
        continue
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![removable $driver]} {
        continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    set outputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    lappend removed_cells [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    foreach output $outputs {
        odb::dbNet_destroy $output
    }
    foreach input $inputs {
        lappend queue $input
    }
}
puts "eco edit: [llength $removed_cells] cells without loads removed"
set channel [open $reports/eco_removed.txt w]
foreach entry $removed_cells {
    puts $channel [join $entry]
}
close $channel

# Placement of the new cells
#
# Each new cell starts at the mean of the placed cells it shares nets
# with, clock and scan nets aside, which are not joined yet. Cells that
# only meet other new cells follow them over a few rounds. The legalizer
# then takes them to free sites nearby while every released cell is
# locked.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Mean position of the placed neighbours of a cell over its nets of at
# most max_pins pins; empty if it has none
proc neighbour_mean {inst max_pins} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[llength [$net getITerms]] > $max_pins} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} {
                continue
            }
            set name [$neighbour getName]
            if {[dict exists $::position $name]} {
                lassign [dict get $::position $name] x y
            } elseif {[$neighbour isPlaced]} {
                lassign [centre $neighbour] x y
            } else {
                continue
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {!$count} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set position {}
for {set round 0} {$round < 12} {incr round} {
    foreach inst $new_insts {
        set mean [neighbour_mean $inst 24]
        if {![llength $mean]} {
            set mean [neighbour_mean $inst 100000]
        }
        if {[llength $mean]} {
            dict set position [$inst getName] $mean
        }
    }
}
foreach inst $new_insts {
    set name [$inst getName]
    if {![dict exists $position $name]} {
        error "new cell $name meets no placed cell"
    }
    lassign [dict get $position $name] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

foreach entry $removed_cells {
    dict unset released [lindex $entry 0]
}
dict for {name state} $released {
    [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
dict for {name state} $released {
    [$block findInst $name] setPlacementStatus [lindex $state 3]
}
check_placement

set displacement 0.0
foreach inst $new_insts {
    lassign [centre $inst] x y
    lassign [dict get $position [$inst getName]] target_x target_y
    set displacement [expr {max($displacement, (abs($x - $target_x) + abs($y - $target_y)) / $dbu)}]
}
puts [format "eco placement: %d new cells, largest move from the aim %.1f um" [llength $new_insts] $displacement]

# Clock and scan of the new flops
#
# Each new flop hangs on the nearest leaf of its own clock (a net of the
# tree that clocks flops directly). A leaf takes at most a third more
# sinks (three on a small one), so that no leaf buffer takes much more
# load than the tree was balanced for. With a fifth, the flops of the
# sequencer ran out of near leaves and took leaves up to 100 um away. The load delays the leaf, so its
# flops launch later and capture later: a leaf is taken only if every
# released flop on it launches paths with 20 ps of setup slack and
# captures with 15 ps of hold slack. In the first ECO runs, a fifth more
# sinks delayed a ring_clk leaf by up to 10 ps at SS, and a clk leaf with
# five more cost a path that it launched 0.5 ps. It joins the scan chain right
# after the nearest released flop of that leaf, so the link stays within
# one leaf and needs no hold buffer.
proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc clock_leaves {root} {
    set leaves {}
    set stack [list $root]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lreplace $stack end end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[is_scan_flop $inst] && $pin eq "CLK"} {
                set leaf 1
            } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
                set below [[$inst findITerm Y] getNet]
                if {$below ne "NULL"} {
                    lappend stack $below
                }
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc leaf_driver_centre {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    error "clock net [$net getName] has no driver"
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Next scan input of a chain behind a flop's output, through link and
# hold buffers: the pin that a new flop is put in front of
proc next_scan_pin {flop} {
    set stack [list [[$flop findITerm QN] getNet]]
    set found {}
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lreplace $stack end end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[is_scan_flop $inst] && $pin eq "SI"} {
                lappend found $iterm
            } elseif {[string match scan_out_buffer_* [$inst getName]]} {
                lappend found $iterm
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            set below [[$inst findITerm Y] getNet]
            if {$below ne "NULL"} {
                lappend stack $below
            }
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] scan inputs follow [$flop getName]; expected one"
    }
    return [lindex $found 0]
}

# Chains as release 1.0 stitched them: the chain of every scan flop and
# each chain's length. A new flop joins the chain of its leaf neighbour.
# Every ungated leaf of clk lies on chains 1, 2 and 6, and those near the
# sequencer and the crossing on chains 1 and 6 alone, so the 66 new flops
# of clk cannot be spread over the eight chains without clock wires of
# 170 um to chain 2's leaves. A chain of clk may therefore grow while it
# stays within one flop and a twenty-fifth of the shortest, twice the
# spread that release 1.0's chains were held to; the layout check holds
# the ECO's chains to the same bound.
set flop_chain {}
set chain_length {}
set chain_clock {}
set channel [open [file join [file dirname $::env(ECO_START)] scan_chains.txt]]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> chain clock length]} {
        dict set chain_length $chain $length
        dict set chain_clock $chain $clock
    } elseif {[regexp {^  (\S+) \S+$} $line -> flop]} {
        dict set flop_chain $flop $chain
    }
}
close $channel
if {![dict size $flop_chain]} {
    error "no chains read from release 1.0's chain report"
}

proc chain_has_room {chain} {
    set clock [dict get $::chain_clock $chain]
    set shortest ""
    dict for {other length} $::chain_length {
        if {[dict get $::chain_clock $other] eq $clock && ($shortest eq "" || $length < $shortest)} {
            set shortest $length
        }
    }
    set grown [expr {[dict get $::chain_length $chain] + 1}]
    return [expr {$grown - $shortest <= 1 + $grown / 25}]
}

proc leaf_has_slack {leaf} {
    foreach iterm [$leaf getITerms] {
        set name [[$iterm getInst] getName]
        if {![dict exists $::launch_slack $name]} {
            continue
        }
        if {[dict get $::launch_slack $name] < 20.0 || [dict get $::capture_hold $name] < 15.0} {
            return 0
        }
    }
    return 1
}

# Nearest released scan flop of a leaf, the new flop's chain neighbour
proc leaf_neighbour {leaf here} {
    set neighbour ""
    set neighbour_distance ""
    foreach iterm [$leaf getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![is_scan_flop $inst] || ![dict exists $::flop_chain [$inst getName]]} {
            continue
        }
        set d [distance $here [centre $inst]]
        if {$neighbour eq "" || $d < $neighbour_distance} {
            set neighbour $inst
            set neighbour_distance $d
        }
    }
    return $neighbour
}

set leaves_of {}
set added_on_leaf {}
set leaf_room {}
set channel [open $reports/eco_flops.txt w]
foreach entry $eco_flops {
    lassign $entry name master kind source
    set flop [$block findInst $name]
    if {$kind eq "port"} {
        set root [[$block findBTerm $source] getNet]
    } else {
        set root [[[find_inst $source] findITerm GCLK] getNet]
    }
    if {![dict exists $leaves_of $source]} {
        dict set leaves_of $source [clock_leaves $root]
    }
    set here [centre $flop]
    set best ""
    set best_distance ""
    foreach leaf [dict get $leaves_of $source] {
        set leaf_name [$leaf getName]
        if {![dict exists $leaf_room $leaf_name]} {
            set sinks 0
            foreach iterm [$leaf getITerms] {
                if {[$iterm isInputSignal]} {
                    incr sinks
                }
            }
            dict set leaf_room $leaf_name [expr {max(3, $sinks / 3)}]
        }
        if {[dict exists $added_on_leaf $leaf_name]
                && [dict get $added_on_leaf $leaf_name] >= [dict get $leaf_room $leaf_name]} {
            continue
        }
        if {![leaf_has_slack $leaf]} {
            continue
        }
        set candidate [leaf_neighbour $leaf $here]
        if {$candidate eq "" || ![chain_has_room [dict get $flop_chain [$candidate getName]]]} {
            continue
        }
        set d [distance $here [leaf_driver_centre $leaf]]
        if {$best eq "" || $d < $best_distance} {
            set best $leaf
            set best_distance $d
        }
    }
    if {$best eq ""} {
        set open_leaves 0
        set slack_leaves 0
        foreach leaf [dict get $leaves_of $source] {
            if {[leaf_has_slack $leaf]} { incr slack_leaves }
        }
        error "no clock leaf of $source left for $name ([llength [dict get $leaves_of $source]] leaves, $slack_leaves with slack, chain lengths [dict values $chain_length])"
    }
    dict incr added_on_leaf [$best getName]

    set neighbour [leaf_neighbour $best $here]
    set chain [dict get $flop_chain [$neighbour getName]]
    dict incr chain_length $chain

    [$flop findITerm CLK] connect $best
    set enable [[$neighbour findITerm SE] getNet]
    [$flop findITerm SE] connect $enable
    set next [next_scan_pin $neighbour]
    set link [$next getNet]
    $next disconnect
    [$flop findITerm SI] connect $link
    $next connect [[$flop findITerm QN] getNet]
    puts $channel [format "%s %s chain %d after %s before %s, %.1f um from the leaf buffer" $name [$best getName] \
        $chain [$neighbour getName] [[$next getInst] getName] [expr {$best_distance / $dbu}]]
}
close $channel
puts "eco clock and scan: [llength $eco_flops] flops on [dict size $added_on_leaf] leaves, chain lengths [dict values $chain_length]"

# Electrical repair of the new nets
#
# Buffers go in as new cells, and new cells may be resized, but released
# cells keep their masters. Timing is repaired after the route, on
# extracted wires, because the global-route estimate reads released
# paths worse than sign-off does.
connect_supplies
global_route -end_incremental
estimate_parasitics -global_routing
report_layout_slack "eco, before repair"

global_route -start_incremental
dict for {name state} $released {
    [$block findInst $name] setDoNotTouch 1
}
repair_design
dict for {name state} $released {
    [$block findInst $name] setDoNotTouch 0
}

dict for {name state} $released {
    [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
dict for {name state} $released {
    [$block findInst $name] setPlacementStatus [lindex $state 3]
}
check_placement
connect_supplies

# Reroute of every net whose pins changed, and of the new nets
set rerouted 0
set channel [open $reports/eco_touched.txt w]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $released_pins $name] && [dict get $released_pins $name] eq [net_pins $net]} {
        continue
    }
    puts $channel $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
close $channel
puts "eco route: $rerouted nets to route again"
global_route -end_incremental
estimate_parasitics -global_routing
report_layout_slack "eco, after repair"

# No released cell moved or changed its master
set moved {}
dict for {name state} $released {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "released cell $name is gone"
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $state 0 2]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "[llength $moved] released cells moved: [lrange $moved 0 9]"
}
puts "eco check: no released cell moved"

# Nets that keep exactly their released wires are held by the route
# stage, except signal nets with M1 or M2 metal over a new cell, whose
# pins are reached through those layers.
set grid [expr {2 * $dbu}]
set new_cell_bins {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set margin [expr {$dbu / 10}]
    set cell [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                   [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    for {set bx [expr {[lindex $cell 0] / $grid}]} {$bx <= [lindex $cell 2] / $grid} {incr bx} {
        for {set by [expr {[lindex $cell 1] / $grid}]} {$by <= [lindex $cell 3] / $grid} {incr by} {
            dict lappend new_cell_bins "$bx,$by" $cell
        }
    }
}

proc over_new_cell {shapes} {
    foreach item $shapes {
        if {[lindex $item 0] eq "via"} {
            if {[[lindex $item 1] getName] ne "VIA12"} {
                continue
            }
            set x [lindex $item 2]
            set y [lindex $item 3]
            set box [list $x $y $x $y]
        } else {
            if {[[lindex $item 1] getName] ni {M1 M2}} {
                continue
            }
            set box [lrange $item 2 5]
        }
        lassign $box x0 y0 x1 y1
        for {set bx [expr {$x0 / $::grid}]} {$bx <= $x1 / $::grid} {incr bx} {
            for {set by [expr {$y0 / $::grid}]} {$by <= $y1 / $::grid} {incr by} {
                if {![dict exists $::new_cell_bins "$bx,$by"]} {
                    continue
                }
                foreach cell [dict get $::new_cell_bins "$bx,$by"] {
                    lassign $cell cx0 cy0 cx1 cy1
                    if {$x0 <= $cx1 && $cx0 <= $x1 && $y0 <= $cy1 && $cy0 <= $y1} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

set held 0
set trimmed 0
set freed 0
set channel [open $reports/eco_held.txt w]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set name [$net getName]
    set shapes [wire_shapes [$net getWire]]
    if {![dict exists $released_wires $name] || [dict get $released_wires $name] ne $shapes} {
        incr trimmed
        continue
    }
    if {[$net getSigType] ne "CLOCK" && [over_new_cell $shapes]} {
        incr freed
        continue
    }
    puts $channel $name
    incr held
}
close $channel
puts "eco route: $held nets to hold, $freed free over new cells, $trimmed with wires that the global route cut"

estimate_parasitics -global_routing
save_stage 11_eco_placed

# Scan chains stitched again along the built clock tree
#
# Sourced by the clock tree stage once the trees stand and before any
# timing repair. The first stitch, after global placement, orders flops by
# location before a tree exists, so that consecutive flops of a chain hang
# on different leaf buffers, often on different gated branches, and hold
# repair pads the short QN to SI link against the skew between them.
#
# Here each chain follows the tree instead. The tree of each clock is
# walked from its port, depth first: at every net the scan flops that it
# clocks come first, in a nearest-neighbour walk, and then the branches
# below it, each time the one whose driver stands nearest to the last
# flop taken. The flops of one leaf are thus consecutive, and a link
# leaves its leaf only to a neighbouring leaf, mostly a sibling under the
# same buffer. The order of each clock is then cut into its chains of
# equal length (eight on clk, one on ring_clk), and the chains' heads and
# tails keep their port nets and port buffers. Synchronizer flops are no
# scan flops, so no chain can end on one.
#
# What the first stitch wired between the flops is taken away: the scan
# inputs are disconnected and link buffers without loads are removed.

namespace eval scan_restitch {
    variable dbu
    variable link_buffers 0
}


# Spare flops (spare_*, from flow/spares.tcl) hang on the tree but join no
# chain: their scan inputs stay on the group's tie-low net.
proc scan_restitch::is_scan_flop {inst} {
    return [expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

proc scan_restitch::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_restitch::distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Nearest-neighbour walk over instances from a point; gives the order and
# the point where it ends
proc scan_restitch::walk_nearest {insts from} {
    set left {}
    foreach inst $insts {
        lappend left [list $inst [centre $inst]]
    }
    set order {}
    while {[llength $left]} {
        set best 0
        set best_distance ""
        set index 0
        foreach entry $left {
            set d [distance [lindex $entry 1] $from]
            if {$best_distance eq "" || $d < $best_distance} {
                set best $index
                set best_distance $d
            }
            incr index
        }
        lassign [lindex $left $best] inst from
        lappend order $inst
        set left [lreplace $left $best $best]
    }
    return [list $order $from]
}

# Scan flops below a clock net in tree order, depth first
proc scan_restitch::tree_order {net from} {
    set sinks {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $inst] && $pin eq "CLK"} {
            lappend sinks $inst
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            lappend branches [list $inst [[$inst findITerm GCLK] getNet]]
        } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
            lappend branches [list $inst [[$inst findITerm Y] getNet]]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            error "inverter [$inst getName] in the clock tree: the chains' polarity would not follow it"
        }
    }
    lassign [walk_nearest $sinks $from] order from
    while {[llength $branches]} {
        set best 0
        set best_distance ""
        set index 0
        foreach branch $branches {
            set d [distance [centre [lindex $branch 0]] $from]
            if {$best_distance eq "" || $d < $best_distance} {
                set best $index
                set best_distance $d
            }
            incr index
        }
        set below [lindex [lindex $branches $best] 1]
        set branches [lreplace $branches $best $best]
        if {$below eq "NULL"} {
            continue
        }
        lassign [tree_order $below $from] more from
        lappend order {*}$more
    }
    return [list $order $from]
}

# Net that feeds a chain's first scan input: the port net, or the output of
# the buffer that the flow put on the port
proc scan_restitch::head_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq ""} {
            error "no scan input found behind $port"
        }
        set net $next
    }
    error "no scan input found within 8 cells of $port"
}

proc scan_restitch::output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# Buffers left without loads once the scan inputs are free: the first
# stitch's link buffers and any buffer that placement repair put on a link.
# Only nets that fed scan inputs, and the nets ahead of buffers removed from
# them, are looked at, so that the chains' head nets stay.
proc scan_restitch::remove_idle_buffers {nets} {
    set removed 0
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lreplace $nets end end]
        if {[llength [$net getBTerms]]} {
            continue
        }
        set driver "NULL"
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL" && [lsearch -exact $nets $input] < 0} {
            lappend nets $input
        }
    }
    return $removed
}

# A link longer than 15 um gets a buffer beside the flop that drives it, as
# in the first stitch
proc scan_restitch::link_net {from net to} {
    variable link_buffers
    set limit [expr {15.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {[distance [centre $from] [centre $to]] <= $limit} {
        return $net
    }
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_tree_link_buffer_$link_buffers"]
    set link [odb::dbNet_create $block "scan_tree_link_$link_buffers"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $link
    $buffer setLocation {*}[$from getLocation]
    $buffer setPlacementStatus PLACED
    incr link_buffers
    return $link
}

proc scan_restitch::restitch {report_file} {
    variable link_buffers
    set block [ord::get_db_block]
    set chains_of_clock {clk 8 ring_clk 1}

    # Heads and tails of the chains as they stand
    set heads {}
    set tails {}
    set chain 0
    dict for {clock count} $chains_of_clock {
        for {set part 0} {$part < $count} {incr part} {
            dict set heads $chain [head_net "scan_in\[$chain\]"]
            set tail [$block findInst "scan_out_buffer_$chain"]
            if {$tail eq "NULL"} {
                error "no scan_out_buffer_$chain from the first stitch"
            }
            dict set tails $chain $tail
            incr chain
        }
    }

    # Free every scan input and drop what only the old links used
    set scan_flops 0
    set link_nets {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            set si [$inst findITerm SI]
            set net [$si getNet]
            if {$net ne "NULL" && $net ni [dict values $heads]} {
                dict set link_nets [$net getId] $net
            }
            $si disconnect
            incr scan_flops
        }
    }
    dict for {chain tail} $tails {
        [$tail findITerm A] disconnect
    }
    set removed [remove_idle_buffers [dict values $link_nets]]

    set out [open $report_file w]
    set chain 0
    set placed 0
    set within 0
    set bridging 0
    dict for {clock count} $chains_of_clock {
        set port [$block findBTerm $clock]
        set port_net [$port getNet]
        set box [$port getBBox]
        set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        lassign [tree_order $port_net $start] order
        set total [llength $order]
        for {set part 0} {$part < $count} {incr part} {
            set first [expr {$part * $total / $count}]
            set last  [expr {($part + 1) * $total / $count - 1}]
            set members [lrange $order $first $last]
            set net [dict get $heads $chain]
            set previous ""
            set chain_within 0
            set chain_bridging 0
            foreach inst $members {
                if {$previous ne ""} {
                    set net [link_net $previous $net $inst]
                    if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
                        incr chain_within
                    } else {
                        incr chain_bridging
                    }
                }
                [$inst findITerm SI] connect $net
                set net [output_net $inst]
                set previous $inst
            }
            set tail [dict get $tails $chain]
            [$tail findITerm A] connect $net
            $tail setLocation {*}[$previous getLocation]
            $tail setPlacementStatus PLACED
            puts $out "chain $chain clock $clock length [llength $members] links within a leaf $chain_within, across leaves $chain_bridging"
            foreach inst $members {
                puts $out "  [$inst getName] [[[$inst findITerm CLK] getNet] getName]"
            }
            puts "scan chain $chain on $clock: [llength $members] flops, links within a leaf $chain_within, across leaves $chain_bridging"
            incr placed [llength $members]
            incr within $chain_within
            incr bridging $chain_bridging
            incr chain
        }
    }
    close $out
    if {$placed != $scan_flops} {
        error "the trees reach $placed scan flops of $scan_flops"
    }
    puts "scan restitch: $placed flops, links within a leaf $within, across leaves $bridging, link buffers $link_buffers, idle buffers removed $removed"
}

# Scan stitch: eight chains on clk and one on ring_clk, ordered by location

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_global_place

set db    [ord::get_db]
set block [ord::get_db_block]

# Clock root of a flop, traced back through clock gates, buffers and inverters
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set chains_of_clock {clk 8 ring_clk 1}
set flops {}
foreach clock [dict keys $chains_of_clock] {
    dict set flops $clock {}
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_root $inst]
    if {![dict exists $flops $clock]} {
        error "scan flop [$inst getName] is clocked from '$clock', not clk or ring_clk"
    }
    dict lappend flops $clock $inst
}

# Order along a serpentine of 10 um columns, west to east, so that each
# chain fills a band of neighbouring columns and no link runs far.
set column_width [expr {10.0 * [$block getDbUnitsPerMicron]}]
proc serpentine_key {inst} {
    lassign [$inst getLocation] x y
    set column [expr {int($x / $::column_width)}]
    if {$column % 2} {
        set y [expr {-$y}]
    }
    return [list $column $y $x]
}
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lappend keyed [list {*}[serpentine_key $inst] $inst]
    }
    set ordered {}
    foreach entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer $keyed]]] {
        lappend ordered [lindex $entry 3]
    }
    return $ordered
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties every scan_out low through a buffer or tie cell: those
# drivers are removed and a new port buffer takes the last flop. The buffer
# starts beside that flop, so that the long wire to the pin hangs on the
# buffer and not on the flop's functional output.
proc drive_scan_out {chain last} {
    set from_net [output_net $last]
    set port [$::block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set old [$iterm getInst]
        set inputs {}
        foreach pin [$old getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $old
        foreach input $inputs {
            remove_idle_tie $input
        }
    }
    set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $from_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
}

# A link longer than 15 um gets a buffer beside the flop that drives it, so
# that the wire hangs on the buffer and not on the flop's functional output.
# Such links come where the serpentine turns between columns of unequal
# reach, beside the RAMs.
set link_limit [expr {15.0 * [$block getDbUnitsPerMicron]}]
set link_buffers 0
proc link_net {from net to} {
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) <= $::link_limit} {
        return $net
    }
    set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_R] "scan_link_buffer_$::link_buffers"]
    set link [odb::dbNet_create $::block "scan_link_$::link_buffers"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $link
    $buffer setLocation $x0 $y0
    $buffer setPlacementStatus PLACED
    incr ::link_buffers
    return $link
}

proc remove_idle_tie {net} {
    set loads 0
    set tie ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[regexp {^TIE(LO|HI)} [[[$iterm getInst] getMaster] getName]]} {
                set tie [$iterm getInst]
            }
        } else {
            incr loads
        }
    }
    if {$loads == 0 && $tie ne "" && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

set chain_report [open $results_dir/scan_chains_placed.txt w]
set chain 0
dict for {clock count} $chains_of_clock {
    set ordered [serpentine [dict get $flops $clock]]
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last  [expr {($part + 1) * $total / $count - 1}]
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set members [lrange $ordered $first $last]
        set previous ""
        foreach inst $members {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            if {$previous ne ""} {
                set net [link_net $previous $net $inst]
            }
            $scan_input connect $net
            set net [output_net $inst]
            set previous $inst
        }
        drive_scan_out $chain [lindex $members end]
        puts $chain_report "chain $chain clock $clock length [llength $members]"
        foreach inst $members {
            puts $chain_report "  [$inst getName]"
        }
        puts "scan chain $chain on $clock: [llength $members] flops"
        incr chain
    }
}
close $chain_report
puts "scan links buffered: $link_buffers"

save_stage 5_scan_stitch

# Clock tree report of a routed stage: insertion delay, skew and levels
#
# One corner and one mode a session, so that no corner's delays leak into
# another's. The stage's extracted SPEF is read, the mode's sign-off
# constraints are applied, and every register and RAM clock pin is traced
# back to its clock port through the tree's buffers and the clock gates.
#
# For each clock the report gives the number of sinks, the late arrival
# at their clock pins (minimum, mean and maximum, with the derate of the
# constraints), the skew as the spread of those arrivals, the levels of
# buffers and gates from the port, and the path to the five latest sinks
# with each stage's arrival and the wire between its cells.
#
# Environment: LAYOUT_RESULTS, CLOCK_STAGE (default 10_final), CLOCK_CORNER
# (SS or FF), CLOCK_MODE (func or shift), CLOCK_SDC (the mode's file).

set stage  [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "10_final"}]
set corner $::env(CLOCK_CORNER)
set mode   $::env(CLOCK_MODE)
set layout_corners [list $corner]
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage $stage [list $::env(CLOCK_SDC)]
set spef $results_dir/$stage.spef
if {![file exists $spef]} {
    error "no extracted SPEF $spef for stage $stage"
}
read_spef $spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_sink_master {master} {
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]}]
}

proc clock_pin_of {inst} {
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A RAM's pin stands on its edge, far from the macro's centre
proc pin_xy {iterm} {
    if {![[[$iterm getInst] getMaster] isBlock]} {
        return [iterm_xy $iterm]
    }
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc late_arrival {pin_name} {
    set value [get_property [get_pins $pin_name] arrival_max_rise]
    if {$value eq "" || ![string is double -strict $value]} {
        error "no arrival at $pin_name"
    }
    return $value
}

# Path of a clock pin back to its port: a list of driving cells, root
# first, and the port's name. A cell that is neither a buffer, an inverter
# nor a clock gate ends the trace with an error, since the tree should
# hold nothing else.
proc trace_to_port {iterm} {
    set stages {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            error "clock pin [[$iterm getInst] getName] is on no net"
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [list [[lindex $bterms 0] getName] [lreverse $stages]]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        lappend stages $driver
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock path of [[$iterm getInst] getName] passes $master [$inst getName]"
        }
    }
    error "clock path of [[$iterm getInst] getName] is deeper than 64 cells"
}

set report_file $results_dir/reports/clock_tree_${corner}_${mode}.txt
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out "Clock tree of $stage at $corner in $mode, arrivals in ps (late, derated)"

# Sinks by clock
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_sink_master $master]} {
        continue
    }
    set iterm [clock_pin_of $inst]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "sink [$inst getName] has no clock pin on a net"
    }
    lassign [trace_to_port $iterm] port stages
    set kind [expr {[$master isBlock] ? "ram" : "register"}]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set arrival [late_arrival $pin_name]
    set buffers 0
    set gates 0
    foreach driver $stages {
        if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
            incr gates
        } else {
            incr buffers
        }
    }
    dict lappend sinks $port [list $kind $pin_name $arrival $buffers $gates $iterm $stages]
}

proc stats {values} {
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

foreach port [lsort [dict keys $sinks]] {
    set entries [dict get $sinks $port]
    set all {}
    set level_count {}
    foreach kind {register ram} {
        set arrivals {}
        foreach entry $entries {
            if {[lindex $entry 0] eq $kind} {
                lappend arrivals [lindex $entry 2]
            }
        }
        if {![llength $arrivals]} {
            continue
        }
        lassign [stats $arrivals] low mean high
        set line [format "%-8s %-8s sinks %5d  insertion min %6.1f mean %6.1f max %6.1f  skew %5.1f" \
            $port $kind [llength $arrivals] $low $mean $high [expr {$high - $low}]]
        puts $out $line
        puts "clock $corner $mode $line"
        lappend all {*}$arrivals
    }
    lassign [stats $all] low mean high
    set line [format "%-8s %-8s sinks %5d  insertion min %6.1f mean %6.1f max %6.1f  skew %5.1f" \
        $port all [llength $all] $low $mean $high [expr {$high - $low}]]
    puts $out $line
    puts "clock $corner $mode $line"

    # Levels from the port: buffers and inverters, and clock gates
    foreach entry $entries {
        dict incr level_count "[lindex $entry 3] buffers, [lindex $entry 4] gates"
    }
    puts $out "  levels of the sinks of $port:"
    foreach key [lsort [dict keys $level_count]] {
        puts $out [format "    %-22s %5d sinks" $key [dict get $level_count $key]]
    }

    # Root and the longest way from it, cell to cell
    set root_driver [lindex [lindex [lindex $entries 0] 6] 0]
    lassign [iterm_xy $root_driver] root_x root_y
    set longest 0.0
    set longest_pin ""
    foreach entry $entries {
        lassign $entry kind pin_name arrival buffers gates iterm stages
        set previous ""
        set length 0.0
        foreach driver [concat $stages [list $iterm]] {
            set xy [iterm_xy $driver]
            if {$previous ne ""} {
                set length [expr {$length + (abs([lindex $xy 0] - [lindex $previous 0]) \
                    + abs([lindex $xy 1] - [lindex $previous 1])) / double($::dbu)}]
            }
            set previous $xy
        }
        if {$length > $longest} {
            set longest $length
            set longest_pin $pin_name
        }
    }
    puts $out [format "  root %s at (%.1f, %.1f) um, longest way from it %.1f um to %s" \
        [[$root_driver getInst] getName] [expr {$root_x / double($::dbu)}] [expr {$root_y / double($::dbu)}] \
        $longest $longest_pin]

    # Clock gates: the driver's level from the port, what else it drives,
    # the input wire and the distance to the gate's own sinks
    set gate_sinks {}
    set free_arrivals {}
    foreach entry $entries {
        set gated 0
        foreach driver [lindex $entry 6] {
            if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
                dict lappend gate_sinks [[$driver getInst] getName] [list [lindex $entry 5] [lindex $entry 2]]
                set gated 1
            }
        }
        if {!$gated} {
            lappend free_arrivals [lindex $entry 2]
        }
    }
    foreach gate_name [lsort [dict keys $gate_sinks]] {
        set gate [$block findInst $gate_name]
        lassign [trace_to_port [$gate findITerm CLK]] gate_port gate_stages
        set driver [lindex $gate_stages end]
        set registers 0
        foreach load [[$driver getNet] getITerms] {
            if {![$load isOutputSignal] && [is_sink_master [[$load getInst] getMaster]]} {
                incr registers
            }
        }
        lassign [iterm_xy $driver] driver_x driver_y
        lassign [iterm_xy [$gate findITerm CLK]] gate_x gate_y
        set sum_x 0.0
        set sum_y 0.0
        set gated [dict get $gate_sinks $gate_name]
        set arrivals {}
        foreach sink $gated {
            lassign $sink iterm arrival
            lassign [pin_xy $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend arrivals $arrival
        }
        set centre_x [expr {$sum_x / [llength $gated]}]
        set centre_y [expr {$sum_y / [llength $gated]}]
        lassign [stats $arrivals] low mean high
        puts $out [format "  gate %-36s sinks %4d  driver level %d %-30s with %d registers  input %5.1f um  to sink centre %5.1f um  at %6.1f  sinks %6.1f to %6.1f" \
            $gate_name [llength $gated] [llength $gate_stages] [[$driver getInst] getName] $registers \
            [expr {(abs($gate_x - $driver_x) + abs($gate_y - $driver_y)) / double($::dbu)}] \
            [expr {(abs($gate_x - $centre_x) + abs($gate_y - $centre_y)) / double($::dbu)}] \
            [late_arrival "$gate_name/CLK"] $low $high]
    }
    if {[llength $free_arrivals]} {
        lassign [stats $free_arrivals] low mean high
        puts $out [format "  no gate: sinks %4d at %6.1f to %6.1f" [llength $free_arrivals] $low $high]
    }

    # The five latest sinks, stage by stage
    set latest [lrange [lsort -real -decreasing -index 2 $entries] 0 4]
    foreach entry $latest {
        lassign $entry kind pin_name arrival buffers gates iterm stages
        puts $out [format "  latest: %s at %.1f" $pin_name $arrival]
        set previous ""
        set wire_total 0.0
        foreach driver [concat $stages [list $iterm]] {
            set inst [$driver getInst]
            lassign [iterm_xy $driver] x y
            set wire 0.0
            if {$previous ne ""} {
                lassign $previous px py
                set wire [expr {(abs($x - $px) + abs($y - $py)) / double($::dbu)}]
                set wire_total [expr {$wire_total + $wire}]
            }
            set name "[$inst getName]/[[$driver getMTerm] getName]"
            puts $out [format "    %-52s %-22s (%6.1f, %6.1f) um  %6.1f um  at %6.1f" $name \
                [[$inst getMaster] getName] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] \
                $wire [late_arrival $name]]
            set previous [list $x $y]
        }
        puts $out [format "    cell to cell distance along the path %.1f um" $wire_total]
    }
}
# RAM paths: the write side into each RAM's inputs and the read side from
# its outputs, worst setup and hold, beside the pin's lead on the registers
proc worst_slack_of {paths} {
    if {![llength $paths]} {
        return "none"
    }
    return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

set register_mean [lindex [stats [lmap entry [dict get $sinks clk] {
    expr {[lindex $entry 0] eq "register" ? [lindex $entry 2] : [continue]}
}]] 1]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend inputs "$name/[[$iterm getMTerm] getName]"
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs "$name/[[$iterm getMTerm] getName]"
        }
    }
    set arrival [late_arrival "$name/clk"]
    puts $out [format "RAM %s: clock pin at %.1f, %.1f ahead of the register mean; write side setup %s hold %s; read side setup %s hold %s" \
        $name $arrival [expr {$register_mean - $arrival}] \
        [worst_slack_of [find_timing_paths -to [get_pins $inputs] -path_delay max]] \
        [worst_slack_of [find_timing_paths -to [get_pins $inputs] -path_delay min]] \
        [worst_slack_of [find_timing_paths -through [get_pins $outputs] -path_delay max]] \
        [worst_slack_of [find_timing_paths -through [get_pins $outputs] -path_delay min]]]
}
close $out
puts "clock report written to $report_file"

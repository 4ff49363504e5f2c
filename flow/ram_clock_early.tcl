# RAM clocks ahead of the registers, sourced by flow/cts.tcl once the tree
# is built and timed
#
# Every RAM input needs about 50 ps of hold, while the write paths into the
# RAMs keep over 500 ps of setup. Each RAM gate therefore moves up its
# trunk toward the root, one net at a time, until its clock pin arrives
# early by what the worst hold at that RAM's inputs lacks at FF against
# the stage's hold margin, or until it hangs on the root's net. A trunk
# buffer left without loads goes.

# Trim buffers, slowest first, and the least overshoot worth trimming (ps)
set ram_trim_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set ram_trim_least 5.0

proc ram_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "RAM clocks: no rising arrival of clk at $pin"
    }
    return $late
}

proc ram_input_hold {macro corner} {
    set worst ""
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        set paths [find_timing_paths -to [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"] \
            -path_delay min -corner $corner]
        if {![llength $paths]} {
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "RAM clocks: no timed input at [$macro getName]"
    }
    return $worst
}

proc ram_clocks_early {hold_margin} {
    set block [ord::get_db_block]
    set root_net [$block findNet clk_trunk]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach macro $macros {
        set clock_pin "[$macro getName]/clk"
        set gate_driver [trunk_driver [[$macro findITerm clk] getNet]]
        while {$gate_driver ne "" && ![string match ICG* [[[$gate_driver getInst] getMaster] getName]]} {
            set gate_driver [trunk_driver [[[$gate_driver getInst] findITerm A] getNet]]
        }
        if {$gate_driver eq ""} {
            error "RAM clocks: [$macro getName] has no clock gate"
        }
        set gate [$gate_driver getInst]
        set gate_clock [$gate findITerm CLK]
        set need [expr {$hold_margin - [ram_input_hold $macro FF]}]
        set before [ram_arrival $clock_pin FF]
        set arrival $before

        # One trunk net up at a time, until the pin is early enough or the
        # gate hangs on the root's net
        set removed 0
        while {$before - $arrival < $need && [$gate_clock getNet] ne $root_net} {
            set old_net [$gate_clock getNet]
            set driver [trunk_driver $old_net]
            if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                error "RAM clocks: the trunk above [$gate getName] holds [[$driver getInst] getName]"
            }
            $gate_clock disconnect
            $gate_clock connect [[[$driver getInst] findITerm A] getNet]
            while {![llength [trunk_loads $old_net]]} {
                set buffer [[trunk_driver $old_net] getInst]
                set input_net [[$buffer findITerm A] getNet]
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $old_net
                incr removed
                set old_net $input_net
            }
            estimate_parasitics -placement
            set arrival [ram_arrival $clock_pin FF]
        }

        # The last step up can overshoot by a whole trunk stage. One buffer
        # ahead of the gate takes some of it back: the slowest that still
        # leaves the pin early enough.
        set trim "none"
        if {$before - $arrival - $need > $::ram_trim_least} {
            set gate_box [$gate getBBox]
            set place [list [expr {[$gate_box xMin] / double($::dbu)}] [expr {[$gate_box yMin] / double($::dbu)}]]
            foreach master $::ram_trim_buffers {
                set trunk_net [$gate_clock getNet]
                set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins [iterm_name $gate_clock]] \
                    -location $place -buffer_name clk_ram_trim -net_name clk_ram_trim]
                estimate_parasitics -placement
                set trimmed [ram_arrival $clock_pin FF]
                if {$before - $trimmed >= $need} {
                    set trim $master
                    set arrival $trimmed
                    break
                }
                set trim_net [$gate_clock getNet]
                $gate_clock disconnect
                $gate_clock connect $trunk_net
                # the inserted cell is looked up again, as the database's own
                odb::dbInst_destroy [[ord::get_db_block] findInst [$buffer getName]]
                odb::dbNet_destroy $trim_net
                estimate_parasitics -placement
            }
        }
        puts [format "RAM clocks: %s gate on %s, trim %s, hold lacked %.1f ps at FF, pin %.1f -> %.1f ps at FF, %d buffers removed" \
            [$macro getName] [[$gate_clock getNet] getName] $trim $need $before $arrival $removed]
    }
}

# Clock trees of clk and ring_clk, then timing repair at SS and FF

set layout_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
load_stage 6_detail_place

# Clock wires are estimated on M5, where the trunks are routed. The
# platform's clock value assumes thinner layers and about doubles the
# estimated insertion delay.
set_wire_rc -clock -layer M5

# Trees, of RVT buffers only as the plan asks of the clock network. BUFx4
# is left out: where the builder took it, in the trunk ahead of the clock
# gates, each one cost 45 to 60 ps at SS, and the gated branches set the
# insertion delay of the whole tree. A BUFx16f root drives the long wire
# from the port. These took the mean insertion delay of clk at SS from 295
# to 282 ps (record clock_tree_scan_order). A sharper slew aim at the
# leaves (40 ps, 24 sinks a leaf) took it to 279 ps but added some 450 hold
# buffers, so the leaves keep the tools' settings.
set clock_buffers {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
#
# A release may size the leaf clusters from its own sink density
# (LAYOUT_CLOCK_CLUSTERING: sinks a leaf, largest span in um and, where
# given, the buffer that drives a leaf).
set clustering {}
if {[info exists ::env(LAYOUT_CLOCK_CLUSTERING)]} {
    lassign $::env(LAYOUT_CLOCK_CLUSTERING) cluster_size cluster_span cluster_buffer
    set clustering [list -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_span]
    if {$cluster_buffer ne ""} {
        lappend clustering -sink_clustering_buffer $cluster_buffer
    }
}
# A level with a planned trunk gives its root's place (LAYOUT_CLOCK_ROOT)
if {[info exists ::env(LAYOUT_CLOCK_ROOT)]} {
    source [file join $flow_dir clock_trunk.tcl]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_R {*}$clock_tree_options {*}$clustering
report_cts -out_file $results_dir/reports/cts.rpt

# The builder balances the free branch against the gates on its estimate,
# which reads the long trunk wires to the gates faster than they route. A
# level that measured the difference on its routed trees gives the free
# branch a weaker buffer once the tree is built (LAYOUT_CLOCK_FREE_BUFFER).
if {[info exists ::env(LAYOUT_CLOCK_FREE_BUFFER)]} {
    unset_dont_touch [get_cells [$branch getName]]
    $branch swapMaster [[ord::get_db] findMaster $::env(LAYOUT_CLOCK_FREE_BUFFER)]
    set_dont_touch [get_cells [$branch getName]]
    puts "clock trunk: [$branch getName] now $::env(LAYOUT_CLOCK_FREE_BUFFER)"
}

# RAM clock gates
#
# Behind its gate a RAM pin takes the gate's delay and a buffer of the
# gated net on top of the tree's, so it would arrive some 25 ps after the
# registers that feed it, and its inputs would need hold buffers for that.
# Each RAM gate therefore moves one level up the tree, from its net to the
# net that feeds that net's buffer. A buffer left without loads goes.
proc is_ram_gate {inst} {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return 0
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        return 0
    }
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
            return 1
        }
        # one buffer between the gate and its macro
        set next [[$load findITerm Y] getNet]
        if {$next ne "NULL"} {
            foreach far [$next getITerms] {
                if {[[[$far getInst] getMaster] isBlock]} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc raise_ram_gates {} {
    set raised 0
    set removed 0
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_ram_gate $inst]} {
            lappend gates $inst
        }
    }
    foreach inst $gates {
        set clock_pin [$inst findITerm CLK]
        set net [$clock_pin getNet]
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set buffer [$driver getInst]
        $clock_pin disconnect
        $clock_pin connect [[$buffer findITerm A] getNet]
        incr raised
        if {[llength [$net getITerms]] == 1} {
            [$buffer findITerm A] disconnect
            $driver disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            incr removed
        }
    }
    puts "RAM clock gates raised: $raised, buffers removed: $removed"
}

# A release may leave its RAM gates where the builder put them
# (LAYOUT_RAM_GATE_RAISE=0), once the measured arrivals show the raise
# makes the RAM pins early.
if {![info exists ::env(LAYOUT_RAM_GATE_RAISE)] || $::env(LAYOUT_RAM_GATE_RAISE)} {
    raise_ram_gates
} else {
    puts "RAM clock gates left on their own nets"
}

# Scan chains again, now along the trees, ahead of every repair
source [file join $flow_dir scan_restitch.tcl]
scan_restitch::restitch $results_dir/scan_chains.txt

# RAM clocks
#
# The tree builder hangs each RAM on a leaf buffer of its own within the
# register tree and balances it with the registers, so the RAMs need no
# tree apart. Their arrivals are reported beside the registers'.
proc report_ram_clocks {file} {
    set out [open $file w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set net [[$inst findITerm clk] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]
            }
        }
        puts $out "[$inst getName] on [$net getName] from $driver"
        foreach corner $::layout_corners {
            with_output_to_variable arrival \
                [list report_arrival -scene $corner -digits 1 [$inst getName]/clk]
            puts $out "  $corner [lindex [split [string trim $arrival] \n] 0]"
        }
    }
    close $out
}

# Port budgets follow the tree
set clock_tree_built 1
read_constraints
estimate_parasitics -placement

# The hold margin of this stage's repair, 8 ps unless the level measured
# its own (LAYOUT_CTS_HOLD_MARGIN_PS)
set hold_margin 8
if {[info exists ::env(LAYOUT_CTS_HOLD_MARGIN_PS)]} {
    set hold_margin $::env(LAYOUT_CTS_HOLD_MARGIN_PS)
}
if {[info exists ::env(LAYOUT_CLOCK_ROOT)]} {
    source [file join $flow_dir ram_clock_early.tcl]
    ram_clocks_early $hold_margin
}

set reports $results_dir/reports
file mkdir $reports
report_layout_clocks "clock tree"
report_ram_clocks $reports/cts_rams.txt
report_layout_slack "clock tree, before repair"

# Repair at both corners
#
# Every RAM input needs about 50 ps of hold at each corner.
#
# The hold margin is the measured gap between this stage's estimate and
# sign-off. On the layout signed off at b7f23e3, the endpoints within 20 ps
# of hold at FF had up to 7.5 ps less hold at sign-off than this stage's
# placement estimate gave them (1,278 endpoints, mean +1.3 ps; record
# clock_tree_scan_order, measured with flow/endpoint_slack.tcl and
# scripts/slack_gap.py). The margin is that gap rounded up.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_layout_slack "clock tree, after repair"
report_layout_clocks "clock tree after repair"
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/cts_hold.rpt

save_stage 7_cts

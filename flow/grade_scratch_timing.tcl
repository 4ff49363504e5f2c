# Release 1.1's routed block timed at the grade's period, with Vt swaps tried in the session

# Nothing is saved to a database here: the swaps live in this session
# alone, and every report goes to GRADE_SCRATCH_DIR.
set layout_corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_thread_count 4

set scratch_dir [file normalize $::env(GRADE_SCRATCH_DIR)]
if {[string first [file normalize $results_dir] $scratch_dir] == 0} {
    error "the scratch folder $scratch_dir lies in the layout folder $results_dir"
}
file mkdir $scratch_dir
set repository [file normalize [file join $flow_dir ..]]
set block_stage 12_eco_final

# Release 1.1's final database and its extraction
#
# The stage's DEF, written with the database, must carry release 1.1's
# recorded digest. The SPEF was written by the same session after the
# database, so it can be no older.
set release_digest ""
set channel [open [file join $repository eco release_1_1.sha256]]
foreach line [split [read $channel] \n] {
    if {[lindex $line 1] eq "eco1/final/babbitt_dpd.def"} {
        set release_digest [lindex $line 0]
    }
}
close $channel
set stage_digest [lindex [exec sha256sum $results_dir/$block_stage.def] 0]
if {$release_digest eq "" || $stage_digest ne $release_digest} {
    error "$results_dir/$block_stage.def is not release 1.1's final DEF"
}
set spef $results_dir/$block_stage.spef
if {[file mtime $spef] < [file mtime $results_dir/$block_stage.odb]} {
    error "$spef is older than the database, so it is not this stage's extraction"
}

load_stage $block_stage [list [file join $repository constraints func.sdc]]
foreach corner $layout_corners {
    read_spef -corner $corner $spef
}
set period [get_property [get_clocks clk] period]
if {abs($period - 813.8) > 0.01} {
    error "clk has a period of $period ps, not the grade's 813.8 ps (CORE_PERIOD_PS)"
}

set block [ord::get_db_block]
set db    [ord::get_db]

# Drivers that the SPEF leaves out, pins or input ports, must drive nothing
set unannotated $scratch_dir/unannotated_drivers.txt
report_parasitic_annotation -report_unannotated > $unannotated
set channel [open $unannotated]
set lines [split [read $channel] \n]
close $channel
set dangling 0
foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    if {[llength [get_pins -quiet $name]]} {
        set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    } else {
        set net [[$block findBTerm $name] getNet]
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "driver $name has loads but no parasitics in $spef"
    }
    incr dangling
}
puts "scratch timing: $dangling drivers without parasitics, each without a load"

# Timing figures: setup at SS, hold at FF
proc failing_ends {delay scene} {
    set ends {}
    foreach end [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_property $end slack] < 0} {
            lappend ends $end
        }
    }
    return $ends
}

proc worst_slack {delay scene} {
    set worst ""
    foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc timing_figures {} {
    set tns 0.0
    set setup_ends [failing_ends max SS]
    foreach end $setup_ends {
        set tns [expr {$tns + [get_property $end slack]}]
    }
    return [dict create setup_wns [worst_slack max SS] setup_tns $tns setup_failing [llength $setup_ends] \
        hold_wns [worst_slack min FF] hold_failing [llength [failing_ends min FF]]]
}

# Cones: the register group of an endpoint, with the lane left open
proc cone_of {pin} {
    if {[get_property $pin is_port]} {
        return ports
    }
    set name [get_full_name [get_property $pin instance]]
    regsub {\$.*$} $name {} name
    regsub -all {\[[0-9]+\]} $name {} name
    regsub {^u_lane_[0-9]+\.} $name {u_lane_N.} name
    return $name
}

proc report_cones {step} {
    set folder $::scratch_dir/$step
    file delete -force $folder/paths
    file mkdir $folder/paths
    set cones {}
    foreach end [failing_ends max SS] {
        set pin   [get_property $end endpoint]
        set cone  [cone_of $pin]
        set slack [get_property $end slack]
        if {![dict exists $cones $cone]} {
            dict set cones $cone [list 0 $slack $end]
        }
        lassign [dict get $cones $cone] count worst worst_end
        if {$slack < $worst} {
            set worst $slack
            set worst_end $end
        }
        dict set cones $cone [list [incr count] $worst $worst_end]
    }
    set rows {}
    dict for {cone figures} $cones {
        lappend rows [list $cone {*}$figures]
    }
    set rows [lsort -real -index 2 $rows]
    set channel [open $folder/cones.txt w]
    puts $channel [format "%-40s %8s %10s  %s" cone failing "worst ps" "worst path"]
    foreach row $rows {
        lassign $row cone count worst end
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        puts $channel [format "%-40s %8d %10.1f  %s -> %s" $cone $count $worst $start $finish]
        report_checks -path_delay max -scenes SS -to [get_property $end endpoint] -format full_clock_expanded \
            -fields {fanout capacitance slew} -digits 1 > $folder/paths/$cone.rpt
    }
    close $channel
    return [llength $rows]
}

# Vt mix and SS leakage by the project's own count, on a netlist of the
# session without taps and fill
set physical_masters {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}
set lib_dir $platform_dir/lib/NLDM
set vt_arguments {}
foreach vt {RVT LVT SLVT} {
    lappend vt_arguments --liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group [list INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120] {
        lappend vt_arguments --liberty $lib_dir/asap7sc7p5t_$group.lib.gz
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64} {
    lappend vt_arguments --liberty $lib_dir/$macro.lib --macro $macro
}

proc vt_mix {step} {
    set netlist $::scratch_dir/$step/netlist.v
    write_verilog -remove_cells $::physical_masters $netlist
    catch {exec python3 [file join $::repository scripts check_vt.py] $netlist {*}$::vt_arguments} output
    set channel [open $::scratch_dir/$step/vt_mix.txt w]
    puts $channel $output
    close $channel
    if {![regexp {check-vt: (pass|FAIL), RVT ([0-9.]+)%, LVT ([0-9.]+)%, SLVT ([0-9.]+)% of ([0-9]+) cells, SS leakage ([0-9.]+) uW} \
            $output -> verdict rvt lvt slvt cells leakage]} {
        error "the Vt count of $step did not run, see $::scratch_dir/$step/vt_mix.txt"
    }
    return [dict create rvt $rvt lvt $lvt slvt $slvt cells $cells leakage $leakage verdict $verdict]
}

# Twins: same cell in another flavour, with the same size, site and pin
# shapes on every layer, checked once for each pair of masters
proc pin_shapes {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [list [$mterm getName] [lsort $shapes]]
    }
    return [lsort -index 0 $pins]
}

set checked_pairs {}
proc twin_of {master flavour} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base]} {
        error "[$master getName] is not a kit cell with a Vt flavour"
    }
    set twin [$::db findMaster ${base}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "no twin ${base}_ASAP7_75t_$flavour of [$master getName]"
    }
    set pair "[$master getName] [$twin getName]"
    if {![dict exists $::checked_pairs $pair]} {
        if {[$master getWidth] != [$twin getWidth] || [$master getHeight] != [$twin getHeight]
                || [[$master getSite] getName] ne [[$twin getSite] getName]
                || [pin_shapes $master] ne [pin_shapes $twin]} {
            error "$pair differ in footprint or pins"
        }
        dict set ::checked_pairs $pair 1
    }
    return $twin
}

set released_masters {}
proc swap_to {insts flavour} {
    foreach inst $insts {
        set master [$inst getMaster]
        if {![dict exists $::released_masters [$inst getName]]} {
            dict set ::released_masters [$inst getName] $master
        }
        $inst swapMaster [twin_of $master $flavour]
    }
}

# Logic cells of the given flavours on the worst path of every failing
# setup endpoint at SS: no flops, latches or clock gates, and no cell on a
# clock net
proc path_cells {flavours} {
    set seen {}
    set cells {}
    foreach end [failing_ends max SS] {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [[sta::sta_to_db_pin $pin] getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[dict exists $seen $name] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]
                    || $flavour ni $flavours || [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)} $master]} {
                continue
            }
            dict set seen $name 1
            set on_clock 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                    set on_clock 1
                }
            }
            if {!$on_clock} {
                dict lappend cells $flavour $inst
            }
        }
    }
    return $cells
}

# Swaps in rounds: each round takes the paths that still fail, since a
# faster worst path lets another path to the same endpoint become worst.
# A cell moves one flavour faster a round (RVT to LVT, LVT to SLVT), and
# the rounds end when no failing path holds a cell of the given flavours.
proc swap_paths {step flavours} {
    for {set round 1} {$round <= 20} {incr round} {
        set cells [path_cells $flavours]
        if {![dict size $cells]} {
            puts "scratch timing: $step ends after [expr {$round - 1}] rounds, no failing path holds a cell of [join $flavours { or }]"
            return
        }
        set moves {}
        dict for {flavour insts} $cells {
            set faster [dict get {R L L SL} $flavour]
            swap_to $insts $faster
            lappend moves "[llength $insts] $flavour to $faster"
        }
        set figures [timing_figures]
        puts [format "scratch timing: %s round %d, %s, setup %.1f ps, TNS %.1f ps, %d failing" \
            $step $round [join $moves {, }] [dict get $figures setup_wns] \
            [dict get $figures setup_tns] [dict get $figures setup_failing]]
    }
    set left 0
    dict for {flavour insts} [path_cells $flavours] {
        incr left [llength $insts]
    }
    puts "scratch timing: $step stops after 20 rounds with $left cells of [join $flavours { or }] still on failing paths"
}

# One row of the step table, with its cone list. A step's swaps are the
# cells whose master differs from the step before.
set steps {}
set recorded_masters {}
proc record_step {step} {
    file mkdir $::scratch_dir/$step
    set swapped 0
    set changed 0
    dict for {name master} $::released_masters {
        set now [[[$::block findInst $name] getMaster] getName]
        set before [$master getName]
        if {[dict exists $::recorded_masters $name]} {
            set before [dict get $::recorded_masters $name]
        }
        if {$now ne $before} {
            incr swapped
        }
        if {$now ne [$master getName]} {
            incr changed
        }
        dict set ::recorded_masters $name $now
    }
    set figures [timing_figures]
    set cones [report_cones $step]
    set mix [vt_mix $step]
    report_checks -path_delay max -scenes SS -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 > $::scratch_dir/$step/setup_SS.rpt
    report_checks -path_delay min -scenes FF -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 > $::scratch_dir/$step/hold_FF.rpt
    set row [dict merge $figures $mix [dict create swapped $swapped cones $cones changed $changed]]
    dict set ::steps $step $row
    puts [format "scratch timing: %s, setup SS %.1f ps, TNS %.1f ps, %d failing in %d cones; hold FF %.1f ps, %d failing; %d swapped, %d off release; RVT %s%%, LVT %s%%, SLVT %s%% of %s cells, SS leakage %s uW, Vt count %s" \
        $step [dict get $row setup_wns] [dict get $row setup_tns] [dict get $row setup_failing] $cones \
        [dict get $row hold_wns] [dict get $row hold_failing] $swapped [dict get $row changed] \
        [dict get $row rvt] [dict get $row lvt] [dict get $row slvt] [dict get $row cells] [dict get $row leakage] \
        [dict get $row verdict]]
}

# Lane accumulators, products and partial products
#
# The database keeps the brackets of a bit index escaped.
set lane_registers {acc_re acc_im product_re product_im rr_low rr_high ii_low ii_high ri_low ri_high ir_low ir_high}
set lane_flops {}
set lane_groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(u_lane_[0-9]+)\.u_lane\.([a-z_]+)\\?\[[0-9]+\\?\]\$} [$inst getName] -> lane register]
            && $register in $lane_registers} {
        if {![string match SDFH*_ASAP7_75t_R [[$inst getMaster] getName]]} {
            error "[$inst getName] is a [[$inst getMaster] getName], not an RVT scan flop"
        }
        lappend lane_flops $inst
        dict incr lane_groups "$lane $register"
    }
}
set lanes [llength [lsort -unique [lmap group [dict keys $lane_groups] {lindex $group 0}]]]
if {!$lanes || [dict size $lane_groups] != $lanes * [llength $lane_registers]} {
    error "found [dict size $lane_groups] lane registers in $lanes lanes, not [llength $lane_registers] in each"
}
puts "scratch timing: [llength $lane_flops] flops of [join $lane_registers {, }] in $lanes lanes"

# Release 1.1 as built
puts "release 1.1 at 813.8 ps, both corners"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
record_step base
set base [dict get $steps base]

# Branch from the base: faster lane flops alone, then the logic swaps
# behind them
swap_to $lane_flops L
record_step branch_flops_lvt
swap_to $lane_flops SL
record_step branch_flops_slvt
swap_paths branch_logic_lvt {R}
record_step branch_logic_lvt
swap_paths branch_logic_slvt {R L}
record_step branch_logic_slvt

# Back to the base. The released masters must give the base's figures
# again, which also shows that a swap keeps the nets' parasitics.
dict for {name master} $released_masters {
    [$block findInst $name] swapMaster $master
}
set released_masters {}
set recorded_masters {}
set again [timing_figures]
foreach key {setup_wns setup_tns hold_wns} {
    if {abs([dict get $again $key] - [dict get $base $key]) > 0.01} {
        error "$key reads [dict get $again $key] after the branch went back, [dict get $base $key] at the base"
    }
}
if {[dict get $again setup_failing] != [dict get $base setup_failing]} {
    error "[dict get $again setup_failing] failing endpoints after the branch went back, [dict get $base setup_failing] at the base"
}
puts "scratch timing: base figures again after the branch went back"

# Logic to LVT, then to SLVT, then the lane flops, each on the one before
swap_paths logic_lvt {R}
record_step logic_lvt
swap_paths logic_slvt {R L}
record_step logic_slvt
swap_to $lane_flops L
record_step flops_lvt
swap_to $lane_flops SL
record_step flops_slvt

# Step table
set channel [open $scratch_dir/steps.txt w]
set header [format "%-16s %9s %11s %8s %7s %8s %8s %8s %6s %6s %6s %8s" \
    step "WNS ps" "TNS ps" failing cones "hold ps" swapped changed RVT% LVT% SLVT% "leak uW"]
puts $channel $header
puts $header
dict for {step row} $steps {
    set line [format "%-16s %9.1f %11.1f %8d %7d %8.1f %8d %8d %6s %6s %6s %8s" $step \
        [dict get $row setup_wns] [dict get $row setup_tns] [dict get $row setup_failing] [dict get $row cones] \
        [dict get $row hold_wns] [dict get $row swapped] [dict get $row changed] \
        [dict get $row rvt] [dict get $row lvt] [dict get $row slvt] [dict get $row leakage]]
    puts $channel $line
    puts $line
}
close $channel

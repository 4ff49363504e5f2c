# Libraries and run settings for every layout stage

set platform_dir $::env(PLATFORM_DIR)
set results_dir  $::env(LAYOUT_RESULTS)
set flow_dir     [file dirname [info script]]
# A release with an outline of its own names its settings in LAYOUT_OUTLINE
set outline_file [file join $flow_dir outline.tcl]
if {[info exists ::env(LAYOUT_OUTLINE)]} {
    set outline_file $::env(LAYOUT_OUTLINE)
}
source $outline_file

# RAM masters of the level
set layout_macros {fakeram_256x64 fakeram_256x128 fakeram7_128x64}
if {[info exists ::env(LAYOUT_MACROS)]} {
    set layout_macros $::env(LAYOUT_MACROS)
}

set_thread_count 8

# Options of the router in use, which tools/ gives
set clock_tree_options {}
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} {
    source $::env(LAYOUT_TOOL_SETTINGS)
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $layout_macros {
    read_lef $platform_dir/lef/$macro.lef
}

# Corners
#
# Placement is judged at SS alone. From the clock tree on, a stage sets
# layout_corners to {SS FF} before it sources this file, so that setup and
# hold are repaired at both corners in one session. The RAMs have one
# typical view, which serves every corner under the derate of the SDC.
if {![info exists layout_corners]} {
    set layout_corners {SS}
}
if {[llength $layout_corners] > 1} {
    define_corners {*}$layout_corners
}
set lib_dir $platform_dir/lib/NLDM
foreach corner $layout_corners {
    set corner_option {}
    if {[llength $layout_corners] > 1} {
        set corner_option [list -corner $corner]
    }
    foreach vt {RVT LVT SLVT} {
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro $layout_macros {
        read_liberty {*}$corner_option $lib_dir/$macro.lib
    }
}

# Functional constraints with the scan controls left free, unless a stage
# names its own
proc read_constraints {{sdc_files {}}} {
    if {![llength $sdc_files]} {
        set sdc_files [list $::env(LAYOUT_SDC) [file join $::flow_dir scan_controls.sdc]]
    }
    foreach sdc_file $sdc_files {
        read_sdc $sdc_file
    }
}

proc load_stage {name {sdc_files {}}} {
    read_db $::results_dir/$name.odb
    read_constraints $sdc_files
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    # Repairs stay with plain RVT and LVT cells: scan flops and clock
    # gates are placed by hand, and SLVT is kept for the timing closure.
    # The 1228.8 MHz grade lets repair take SLVT (LAYOUT_REPAIR_SLVT).
    set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
    if {![info exists ::env(LAYOUT_REPAIR_SLVT)] || !$::env(LAYOUT_REPAIR_SLVT)} {
        lappend dont_use *_SL
    }
    set_dont_use $dont_use
}

# Cells added after the grid (scan flops, buffers) need their supply pins
# tied again before every save.
proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

# Stage checks
#
# Every stage stops on an endpoint that no constraint times, a RAM that is
# off the die, off the M4 track pitch or on another one, and a supply pin
# left off its net. The manufacturing grid is one database unit here, so
# the track pitch is the grid that can be missed.

proc check_endpoints {stage} {
    set report $::results_dir/$stage.unconstrained.txt
    check_setup -verbose -unconstrained_endpoints > $report
    if {[file size $report] > 0} {
        error "unconstrained endpoints after $stage, see $report"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box  [$inst getBBox]
        if {![$inst isPlaced]} {
            error "macro $name is not placed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
                || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "macro $name is not inside the die"
        }
        if {[$box yMin] % $pitch} {
            error "macro $name is off the M4 track pitch, so its pins miss the tracks"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                error "macros $name and $other_name overlap"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc check_supplies {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            }
        }
    }
}

# Parasitics of the routed wires, by the platform's extraction rules. The
# timer gets them through a SPEF read once for each corner, so that the
# fast corner is not timed on the slow corner's annotation.
proc read_extracted_parasitics {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    set spef $::results_dir/$name.spef
    write_spef $spef
    foreach corner $::layout_corners {
        read_spef -corner $corner $spef
    }
}

# Slack and clock reports of the stages from the clock tree on
proc report_layout_slack {title} {
    puts "$title"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
}

proc report_layout_clocks {title} {
    foreach corner $::layout_corners {
        puts "$title, $corner"
        report_clock_latency -corner $corner -digits 1
        report_clock_skew -corner $corner -digits 1
    }
}

proc save_stage {name} {
    connect_supplies
    check_macros
    check_supplies
    check_endpoints $name
    write_db  $::results_dir/$name.odb
    write_def $::results_dir/$name.def
}

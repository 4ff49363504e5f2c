# Timing of an ECO stage in one sign-off mode, at SS and FF
#
# The whole block is timed, not only the paths that the ECO touched,
# because the reroute also moves neighbouring wires. A mode misses when
# setup or hold falls under the recovery's margins, and the stage then
# stops.

set layout_corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir recover_margins.tcl]
set stage $::env(ECO_STAGE)
set mode  $::env(ECO_MODE)
load_stage $stage [list $::env(ECO_SDC)]
read_extracted_parasitics ${stage}_$mode

puts "eco block $stage, $mode"
foreach corner $layout_corners {
    foreach delay {max min} {
        puts "$corner $delay"
        report_checks -path_delay $delay -corner $corner -group_path_count 1 -format slack_only -digits 1
    }
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
set reports $results_dir/reports
file mkdir $reports
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/${stage}_${mode}_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/${stage}_${mode}_hold.rpt

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup < $setup_margin || $hold < $hold_margin} {
    error "$mode after the ECO: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, under the margins of $setup_margin and $hold_margin ps"
}
puts "eco block $stage, $mode: setup and hold keep their margins"

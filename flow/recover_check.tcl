# Timing of the recovered block in one sign-off mode, at SS and FF
#
# A mode misses when setup falls under the recovery's setup margin or hold
# under its hold margin, and the stage then stops.

set layout_corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir recover_margins.tcl]
set mode $::env(RECOVER_MODE)
load_stage 9_recover [list $::env(RECOVER_SDC)]
read_extracted_parasitics 9_recover_$mode

puts "recovered block, $mode"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
set reports $results_dir/reports
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/recover_${mode}_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/recover_${mode}_hold.rpt

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup < $setup_margin || $hold < $hold_margin} {
    error "$mode after recovery: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, under the margins of $setup_margin and $hold_margin ps"
}
puts "recovered block, $mode: setup and hold keep their margins"

# Global route, with timing repaired on the routed estimates

set layout_corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage 7_cts

set reports $results_dir/reports
file mkdir $reports

# Routing
#
# A quarter of every layer is kept back for the detailed router, as the
# platform does. The route must end without overflow: an overflowed route
# stops the stage rather than being accepted.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_layout_slack "global route, before repair"

# Repair
#
# The route is updated for the cells that repair adds or moves.
global_route -start_incremental
repair_design
repair_timing -setup
# The hold margin is the measured gap between the global-route estimate and
# sign-off: on the layout signed off at b7f23e3, the endpoints within 20 ps
# of hold at FF had up to 6.8 ps less hold at sign-off than this estimate
# (893 endpoints, 1% of them beyond 5.3 ps; record clock_tree_scan_order).
# Setup needs no margin here: sign-off found at least 4.2 ps more setup
# slack than this estimate on every endpoint within 60 ps. A level that
# measured its own gap gives it in LAYOUT_GRT_HOLD_MARGIN_PS.
set hold_margin 7
if {[info exists ::env(LAYOUT_GRT_HOLD_MARGIN_PS)]} {
    set hold_margin $::env(LAYOUT_GRT_HOLD_MARGIN_PS)
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_design_area
report_layout_slack "global route, after repair"
report_layout_clocks "clock tree at global route"
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/global_route_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/global_route_hold.rpt

save_stage 8_global_route

# Fill, supplies and the hand-off files of the routed block

set layout_corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage 9_recover

set reports $results_dir/reports
file mkdir $reports

# Fill every row, taps kept. A gap takes fillers of its neighbours'
# threshold flavour, so all three are offered. Plain fillers only: decap
# cells placed after routing can come too close to the wires.
set fillers {}
foreach flavour {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement
connect_supplies

# Hand-off files, written before any extraction, which would drop the
# router's patches from the database. Until then the stage checks time the
# design on the global routes.
estimate_parasitics -global_routing
set final_dir $::env(LAYOUT_FINAL)
file mkdir $final_dir
write_def $final_dir/babbitt_dpd.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $final_dir/babbitt_dpd.v
save_stage 10_final

# Timing of the final layout on extracted wires
read_extracted_parasitics 10_final
report_design_area
report_layout_slack "final, extracted"
report_layout_clocks "clock tree, final"
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/final_hold.rpt

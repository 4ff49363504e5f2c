# Fill, supplies and the hand-off files of the ECO's block

set layout_corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage 11_eco_route

set reports $results_dir/reports
file mkdir $reports

# Fill as in the released block's final stage
set fillers {}
foreach flavour {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement
connect_supplies

# Hand-off files ahead of extraction, which drops the router's patches
set final_dir $::env(LAYOUT_FINAL)
file mkdir $final_dir
write_def $final_dir/babbitt_dpd.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $final_dir/babbitt_dpd.v
save_stage 12_eco_final

# The router's own check of the filled block
set drc_report $reports/eco_final_drc.rpt
check_routed_block $drc_report
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    error "the filled block has routing violations, see $drc_report"
}

# Timing on extracted wires, with the flow's own constraint set
read_extracted_parasitics 12_eco_final
report_design_area
report_layout_slack "eco final, extracted"
report_layout_clocks "clock tree, eco final"

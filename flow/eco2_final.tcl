# Hand-off files of ECO 2's block
#
# The fill, taps and every cell are release 1.2's, so this stage only
# writes the files and checks the whole block once more.

set layout_corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage 11_eco_joined

set reports $results_dir/reports
file mkdir $reports

set final_dir $::env(LAYOUT_FINAL)
file mkdir $final_dir
set fillers {}
foreach flavour {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_def $final_dir/babbitt_dpd.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $final_dir/babbitt_dpd.v
save_stage 12_eco2_final

# The router's own check of the whole block
set drc_report $reports/eco2_final_drc.rpt
check_routed_block $drc_report
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    error "the ECO's block has routing violations, see $drc_report"
}
puts "eco2 final: no routing violation"

read_extracted_parasitics 12_eco2_final
report_design_area
report_layout_slack "eco2 final, extracted"
report_layout_clocks "clock tree, eco2 final"

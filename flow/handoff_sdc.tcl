# Constraints of one mode on the routed block, read and timed at both corners

# The mode's SDC finds its port reference pins through a procedure of
# the sign-off installation. Written out from the extracted layout, those
# pins become plain names and the file stands alone. The same script reads the written
# file back, and its slack must equal that of the source.
set layout_corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(HANDOFF_THREADS)

read_db $results_dir/$::env(HANDOFF_STAGE).odb
source $platform_dir/setRC.tcl
foreach corner $layout_corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
}
set sdc_file $::env(HANDOFF_MODE_SDC)
read_sdc $sdc_file
check_endpoints handoff_[file rootname [file tail $sdc_file]]

puts "constraints $sdc_file"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

if {[info exists ::env(HANDOFF_OUT)]} {
    write_sdc -digits 4 $::env(HANDOFF_OUT)
}

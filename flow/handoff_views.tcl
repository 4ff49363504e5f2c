# Timing view and parasitics of the routed block at one corner

# One corner a session, because with two loaded the fast view takes the
# slow corner's clock-to-output and hides hold misses at the chip level.
set corner $::env(HANDOFF_CORNER)
set layout_corners [list $corner]
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(HANDOFF_THREADS)

read_db $results_dir/$::env(HANDOFF_STAGE).odb
source $platform_dir/setRC.tcl

# Parasitics
#
# The kit has one set of extraction rules, so both corners get the same
# resistance and capacitance and only the cell delays differ.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
read_spef $::env(HANDOFF_SPEF)

# The constraints are read after the parasitics, so that the port budgets
# count from the mean clock arrival of the extracted tree.
read_sdc $::env(HANDOFF_SDC)
check_endpoints handoff_[string tolower $corner]

puts "view $corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_latency -digits 1

set view [string tolower $corner]
write_timing_model -library_name babbitt_dpd_$view -cell_name babbitt_dpd $::env(HANDOFF_LIB)

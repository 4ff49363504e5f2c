# Abstract of the routed block, every layer in use blocked over the die

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(HANDOFF_THREADS)
read_db $results_dir/$::env(HANDOFF_STAGE).odb
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_RAW_LEF)

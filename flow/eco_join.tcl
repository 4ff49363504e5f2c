# The ECO's routed block from the spliced DEF: the held nets' released
# wires with the routed nets' new ones, checked whole

set layout_corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
if {[info exists ::env(ECO_TOOL_SETTINGS)]} {
    source $::env(ECO_TOOL_SETTINGS)
}
read_def $::env(ECO_SPLICED_DEF)
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $results_dir/reports
file mkdir $reports

# Opens and the rules over the whole block, held nets included. Both
# checks come with the router's settings.
foreach command {count_wiring_faults check_routed_block} {
    if {[info commands $command] eq ""} {
        error "no $command: the tools' settings give it"
    }
}
set faults [count_wiring_faults]
if {$faults} {
    error "the spliced wiring has $faults opens or dead ends"
}
set drc_report $reports/eco_join_drc.rpt
check_routed_block $drc_report
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    error "the router's check finds violations on the spliced block, see $drc_report"
}
puts "eco join: no open and no violation on the whole block"

save_stage 11_eco_joined

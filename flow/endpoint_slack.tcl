# Endpoint slacks of a saved stage, one corner and one mode a session
#
# Writes the setup and hold slack of the worst endpoints, one line each,
# for comparing the flow's view of a layout with another extraction of
# the same layout (scripts/slack_gap.py). The wires are those of the
# stage's own extracted SPEF, or of the SPEF named in SLACK_SPEF, such as
# the one that sign-off wrote for the same database.
#
# Environment: LAYOUT_RESULTS, SLACK_STAGE, SLACK_CORNER (SS or FF),
# SLACK_SDC (the mode's sign-off file), SLACK_SPEF (optional), SLACK_OUT
# (prefix of the two reports), SLACK_COUNT (endpoints, default 4000).

set stage  $::env(SLACK_STAGE)
set corner $::env(SLACK_CORNER)
set layout_corners [list $corner]
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage $stage [list $::env(SLACK_SDC)]
if {[info exists ::env(SLACK_SPEF)] && $::env(SLACK_SPEF) eq "placement"} {
    # The estimate of the clock tree stage, on placement alone
    estimate_parasitics -placement
} elseif {[info exists ::env(SLACK_SPEF)] && $::env(SLACK_SPEF) eq "global_route"} {
    # The stage's own estimate on its global routes, as its repair saw them
    estimate_parasitics -global_routing
} elseif {[info exists ::env(SLACK_SPEF)] && $::env(SLACK_SPEF) ne ""} {
    set spef $::env(SLACK_SPEF)
} else {
    set spef $results_dir/$stage.spef
}
if {[info exists spef]} {
    if {![file exists $spef]} {
        error "no SPEF $spef"
    }
    read_spef $spef
}
set count [expr {[info exists ::env(SLACK_COUNT)] ? $::env(SLACK_COUNT) : 4000}]
report_checks -path_delay max -format end -group_path_count $count -digits 2 > $::env(SLACK_OUT).setup.rpt
report_checks -path_delay min -format end -group_path_count $count -digits 2 > $::env(SLACK_OUT).hold.rpt
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# Route of the ECO's changed nets with every other net held as it is
#
# The router moves neighbouring wires, clock trunks among them, to make
# way for the nets it routes. This session therefore starts from the edit
# stage's DEF, turns every net on the hold list into a special net whose
# wires are special wires, which the router keeps as they are, and routes
# the rest. The held nets' wiring in the DEF that it writes is of no use:
# the splice takes only the routed nets from it, into the edit stage's DEF.

set layout_corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
read_def $results_dir/11_eco_placed.def
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $results_dir/reports
file mkdir $reports
set block [ord::get_db_block]

set channel [open $reports/eco_held.txt]
set hold_list [split [string trim [read $channel]] "\n"]
close $channel

set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach name $hold_list {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "net $name of the hold list has no wires in the edit stage's DEF"
    }
    set wire [$net getWire]
    set copy [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                error "net $name has a via that is not the technology's"
            }
            set box [$via getBBox]
            odb::dbSBox_create $copy $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco route: $held nets held"

set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose -congestion_report_file $reports/eco_congestion.rpt
set drc_report $reports/eco_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    error "the route leaves violations, see $drc_report"
}
puts "routing violations: none"
write_def $results_dir/11_eco_routed_nets.def

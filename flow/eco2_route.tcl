# Route of ECO 2's nets on M1 to M5, with every other wire held
#
# A scratch session on the trimmed DEF. Held nets become special nets with
# their wires as special wires, which the router keeps. A net that gains
# pins keeps its wires as a routed net, so that the router only adds the
# branch to its new pins. The merge takes the routed nets and the branches
# from the DEF that this session writes.

set layout_corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
read_def $::env(ECO2_TRIMMED_DEF)
read_constraints
source $platform_dir/setRC.tcl

set reports $results_dir/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_lines {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    return [lsearch -all -inline -not -exact $lines ""]
}
set take [read_lines $reports/eco2_take.txt]
set gained {}
foreach line [concat [read_lines $reports/eco2_append.txt] [read_lines $reports/eco2_trim.txt]] {
    dict lappend gained [lindex $line 0] [lrange $line 1 end]
}

# Released wires as special wires of their own net
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc hold_wires {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return
    }
    set copy [odb::dbSWire_create $net ROUTED]
    $::shape_iterator begin $wire
    while {[$::shape_iterator next $::shape]} {
        if {[$::shape isVia]} {
            set via [$::shape getTechVia]
            if {$via eq "NULL"} {
                error "net [$net getName] has a via that is not the technology's"
            }
            set box [$via getBBox]
            odb::dbSBox_create $copy $via [expr {[$::shape xMin] - [$box xMin]}] [expr {[$::shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $copy [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}

set held 0
set branches 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[lsearch -exact $take $name] >= 0} {
        if {[$net getWire] ne "NULL"} {
            error "net $name to route whole still has wires"
        }
        continue
    }
    if {[dict exists $gained $name]} {
        # Released wires stay regular wires of the net, and the router
        # adds the branch to the new pins, or a patch where a trimmed stub
        # leaves too little metal. The merge keeps only what is added and
        # stops if a released wire is gone.
        incr branches
        continue
    }
    hold_wires $net
    $net setSpecial
    incr held
}
puts "eco2 route: $held nets held, $branches branches, [llength $take] nets routed whole"

# M1 to M5 only, so that M6 and up and their vias stay as released
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -verbose -congestion_report_file $reports/eco2_congestion.rpt
set drc_report $reports/eco2_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 -bottom_routing_layer M2 -top_routing_layer M5
write_def $results_dir/11_eco2_routed_nets.def
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    error "the route leaves violations, see $drc_report"
}
puts "routing violations: none"

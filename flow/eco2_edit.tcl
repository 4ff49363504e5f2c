# ECO 2 on release 1.2's routed block: the plan's spares connected
#
# No cell moves or changes master. The used spares lose their ties and
# dont_touch, two released read bits and the chain neighbours change one
# input each, and two spare flops move to ring_clk. The stage writes the
# edited DEF with the nets sorted by how the route treats them.

set layout_corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

read_def $::env(ECO2_START_DEF)
source $::env(ECO2_PLAN)

set reports $results_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# Released state, for the checks at the end
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] \
        [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "PIN [$bterm getName]"
    }
    return [lsort $pins]
}
set before {}
foreach item [concat $eco2_disconnect $eco2_connect] {
    set inst [$block findInst [lindex $item 0]]
    if {$inst eq "NULL"} {
        error "eco2 edit: no instance [lindex $item 0]"
    }
    set iterm [$inst findITerm [lindex $item 1]]
    if {$iterm eq "NULL"} {
        error "eco2 edit: no pin [lindex $item 0]/[lindex $item 1]"
    }
    set nets [list [$iterm getNet]]
    if {[llength $item] == 3} {
        lappend nets [$block findNet [lindex $item 2]]
    }
    foreach net $nets {
        if {$net ne "NULL" && ![dict exists $before [$net getName]]} {
            dict set before [$net getName] [net_pins $net]
        }
    }
}

# New nets, then the pins
foreach name $eco2_new_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco2 edit: net $name exists already"
    }
    odb::dbNet_create $block $name
}
foreach item $eco2_disconnect {
    lassign $item inst_name pin
    [[$block findInst $inst_name] findITerm $pin] disconnect
}
foreach item $eco2_connect {
    lassign $item inst_name pin net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "eco2 edit: no net $net_name"
    }
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}
foreach name $eco2_used {
    [$block findInst $name] setDoNotTouch 0
}

# Clock leaves that take a spare flop keep their use
foreach item $eco2_moved_clocks {
    lassign $item spare from to
    if {[[$block findNet $to] getSigType] ne "CLOCK"} {
        error "eco2 edit: $to is not a clock net"
    }
}

# Nets by their treatment in the route: new and freed nets are routed
# whole, a released net that gains pins keeps its wires and gets a branch,
# and one that loses a pin has the stub to it trimmed.
set take [lsort -unique [concat $eco2_new_nets $eco2_freed]]
set append {}
set trim {}
foreach name [dict keys $before] {
    if {[lsearch -exact $take $name] >= 0} {
        continue
    }
    set net [$block findNet $name]
    set now [net_pins $net]
    set old [dict get $before $name]
    foreach pin $old {
        if {[lsearch -exact $now $pin] < 0} {
            lappend trim "$name $pin"
        }
    }
    set gained {}
    foreach pin $now {
        if {[lsearch -exact $old $pin] < 0} {
            lappend gained $pin
        }
    }
    if {[llength $gained]} {
        lappend append [list $name $gained]
    }
}
foreach name $eco2_freed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco2 edit: no net $name to free"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Nothing moved, nothing changed master
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name]} {
        error "eco2 edit: instance $name is new"
    }
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
    if {$now ne [dict get $released $name]} {
        error "eco2 edit: instance $name moved or changed ($now against [dict get $released $name])"
    }
}
if {[dict size $released] != [llength [$block getInsts]]} {
    error "eco2 edit: instances were removed"
}

set channel [open $reports/eco2_take.txt w]
puts $channel [join $take "\n"]
close $channel
set channel [open $reports/eco2_append.txt w]
foreach item $append {
    lassign $item name gained
    foreach pin $gained {
        puts $channel "$name $pin"
    }
}
close $channel
set channel [open $reports/eco2_trim.txt w]
puts $channel [join $trim "\n"]
close $channel
puts "eco2 edit: [llength $eco2_used] spares used, [llength $take] nets to route whole,\
    [llength $append] to branch, [llength $trim] stubs to trim"

write_def $results_dir/11_eco2_edited.def

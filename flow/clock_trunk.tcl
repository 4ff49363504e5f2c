# Root, free branch and clock gates of a planned clk tree, sourced by
# flow/cts.tcl ahead of the tree builder
#
# The root buffer stands at the place the level gives (LAYOUT_CLOCK_ROOT,
# microns), next to the clk pin. It drives the clock gates and one branch
# buffer, which takes every register that no gate feeds. Both cells are
# fixed and kept, and so is the wire from the port, so the builder builds
# below them: the trunk from the root to the gates and the branch, and the
# leaves behind them. The gates are then sinks of the trunk alone and
# never share a leaf with registers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc trunk_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc trunk_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set clock_net [$block findNet clk]
if {$clock_net eq "NULL" || [trunk_driver $clock_net] ne ""} {
    error "clock trunk: no net clk driven from its port"
}
set gate_pins {}
set free_pins {}
foreach iterm [trunk_loads $clock_net] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gate_pins $iterm
    } else {
        lappend free_pins $iterm
    }
}
if {![llength $gate_pins] || ![llength $free_pins]} {
    error "clock trunk: clk feeds [llength $gate_pins] gates and [llength $free_pins] other sinks"
}

# Register gates to their sinks' centre
#
# A gate is moved to the mean place of the cells it clocks, so that its
# gated net fans out from the middle of its registers. RAM gates stay
# beside their macro's clock pin, where detailed placement put them.
foreach iterm $gate_pins {
    set gate [$iterm getInst]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set to_macro 0
    foreach load [trunk_loads [[$gate findITerm GCLK] getNet]] {
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} {
            set to_macro 1
        }
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$to_macro || !$count} {
        continue
    }
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    $gate setLocation [expr {round($sum_x / $count - $width / 2.0)}] [expr {round($sum_y / $count - $height / 2.0)}]
    $gate setPlacementStatus PLACED
    puts [format "clock trunk: gate %s to (%.1f, %.1f) um, centre of %d sinks" [$gate getName] \
        [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] $count]
}
detailed_placement

# Root and free branch
#
# The branch buffer also stands at the centre of its sinks. Its input wire
# from the root is then as long as the gates' are, and the builder's
# estimate of those wires, which reads short against the routed ones, errs
# on every branch alike.
lassign $::env(LAYOUT_CLOCK_ROOT) root_x root_y
set free_names {}
set sum_x 0.0
set sum_y 0.0
foreach iterm $free_pins {
    lappend free_names [iterm_name $iterm]
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set free_x [expr {$sum_x / [llength $free_pins] / $dbu}]
set free_y [expr {$sum_y / [llength $free_pins] / $dbu}]
set root [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -net clk -location [list $root_x $root_y] \
    -buffer_name clk_root -net_name clk_trunk]
set branch [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -load_pins [get_pins $free_names] \
    -location [list $free_x $free_y] -buffer_name clk_free -net_name clk_free]
detailed_placement
foreach inst [list $root $branch] {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
    set box [$inst getBBox]
    puts [format "clock trunk: %s %s at (%.2f, %.2f) um" [$inst getName] [[$inst getMaster] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set_dont_touch [get_nets clk]
puts "clock trunk: root drives [llength $gate_pins] gates and the branch, the branch [llength $free_pins] sinks"

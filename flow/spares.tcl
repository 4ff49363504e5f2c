# Spare cells for metal-only changes, placed fixed on a grid over the core

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Cells of a group, in their order along the row
set spare_group {
    nand2_0 NAND2x1_ASAP7_75t_R
    nand2_1 NAND2x1_ASAP7_75t_R
    nor2_0  NOR2x1_ASAP7_75t_R
    nor2_1  NOR2x1_ASAP7_75t_R
    tielo   TIELOx1_ASAP7_75t_R
    inv_0   INVx1_ASAP7_75t_R
    inv_1   INVx1_ASAP7_75t_R
    buf_0   BUFx2_ASAP7_75t_R
    aoi22_0 AOI22x1_ASAP7_75t_R
    sdfh_0  SDFHx1_ASAP7_75t_R
}
set group_width 0
dict for {kind master_name} $spare_group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    incr group_width [$master getWidth]
}

# Grid
#
# The pitch of the outline settings (30 um for release 1.x) leaves no
# point of the core much further than that (Manhattan) from a group. Points in the notch are dropped, and a point
# on a RAM or its keep-out takes the nearest free row within the search
# radius.
set search_radius [expr {round(12.0 * $dbu)}]
if {[info exists spare_search_radius]} {
    set search_radius [expr {round($spare_search_radius * $dbu)}]
}
set macro_keepout [expr {round(2.0 * $dbu)}]
set core [$block getCoreArea]
set columns [expr {max(1, round(double([$core dx]) / ($spare_pitch * $dbu)))}]
set grid_rows [expr {max(1, round(double([$core dy]) / ($spare_pitch * $dbu)))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $grid_rows}]

# Occupied stretches of each row, by the row's lower edge: taps and any
# other fixed cell one row tall. Macros, with their keep-out, and
# placement blockages are tested as boxes.
set occupied {}
set keepouts {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend keepouts [list [expr {[$box xMin] - $macro_keepout}] [expr {[$box yMin] - $macro_keepout}] \
            [expr {[$box xMax] + $macro_keepout}] [expr {[$box yMax] + $macro_keepout}]]
    } else {
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# A group keeps two sites from fixed cells and row ends, so that it
# leaves no gap of one site, which the placer can't fill.
proc group_start_in_row {row want_x} {
    set box   [$row getBBox]
    set site  [[$row getSite] getWidth]
    set clear [expr {2 * $site}]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set blocked {}
    foreach keepout $::keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$ky0 < $y1 && $y0 < $ky1} {
            lappend blocked [list $kx0 $kx1]
        }
    }
    if {[dict exists $::occupied $y0]} {
        lappend blocked {*}[dict get $::occupied $y0]
    }
    lappend blocked [list -1000000000 [expr {[$box xMin] - $clear}]] [list [expr {[$box xMax] + $clear}] 1000000000]
    set best ""
    set free_from -1000000000
    foreach span [lsort -integer -index 0 $blocked] {
        lassign $span bx0 bx1
        set lo [expr {$free_from + $clear}]
        set hi [expr {$bx0 - $clear - $::group_width}]
        if {$hi >= $lo} {
            set x [expr {min(max($want_x, $lo), $hi)}]
            set x [expr {[$box xMin] + int(ceil(double($x - [$box xMin]) / $site)) * $site}]
            if {$x > $hi} {
                set x [expr {$x - $site}]
            }
            if {$x >= $lo && ($best eq "" || abs($x - $want_x) < abs($best - $want_x))} {
                set best $x
            }
        }
        set free_from [expr {max($free_from, $bx1)}]
    }
    return $best
}

proc spare_location {centre_x centre_y} {
    set want_x [expr {round($centre_x - $::group_width / 2.0)}]
    set best ""
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
        if {$dy > $::search_radius} {
            continue
        }
        set x [group_start_in_row $row $want_x]
        if {$x eq ""} {
            continue
        }
        set cost [expr {abs($x - $want_x) + $dy}]
        if {$cost <= $::search_radius && ($best eq "" || $cost < [lindex $best 0])} {
            set best [list $cost $row $x]
        }
    }
    return $best
}

# Groups
set clock_net [[$block findBTerm clk] getNet]
set notch_x_dbu [expr {round($notch_x * $dbu)}]
set notch_y_dbu [expr {round($notch_y * $dbu)}]
set groups 0
set flops {}
set gates {}
set tie_nets {}
set spare_area 0
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    for {set column 0} {$column < $columns} {incr column} {
        set centre_x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
        set centre_y [expr {round([$core yMin] + ($grid_row + 0.5) * $step_y)}]
        if {$centre_x > $notch_x_dbu && $centre_y > $notch_y_dbu} {
            continue
        }
        set found [spare_location $centre_x $centre_y]
        if {$found eq ""} {
            puts "spares: no free row within [expr {$search_radius / $dbu}] um of grid point $grid_row $column"
            continue
        }
        lassign $found cost row x
        set y [[$row getBBox] yMin]
        set prefix "spare_${grid_row}_${column}"
        set tie_net [odb::dbNet_create $block "${prefix}_tie_low"]
        lappend tie_nets [$tie_net getName]
        # FIRM is written as FIXED in the DEF
        set members {}
        dict for {kind master_name} $spare_group {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master "${prefix}_$kind"]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
            incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
            lappend members $inst
            if {[string match TIE* $master_name]} {
                [$inst findITerm L] connect $tie_net
                lappend gates [$inst getName]
            } elseif {[string match SDF* $master_name]} {
                lappend flops [$inst getName]
            } else {
                lappend gates [$inst getName]
            }
        }
        foreach inst $members {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $tie_net
                }
            }
            set box [$inst getBBox]
            dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
        }
        incr groups
    }
}
if {!$groups} {
    error "spares: no group placed"
}

# Spare flops on ring_clk
#
# A release may put the spare flops of the groups nearest the ring node on
# ring_clk (LAYOUT_SPARE_RING_GROUPS). A metal-only change can then take
# a ring_clk register there without moving a clock pin across trees.
set ring_groups 0
if {[info exists ::env(LAYOUT_SPARE_RING_GROUPS)]} {
    set ring_groups $::env(LAYOUT_SPARE_RING_GROUPS)
}
if {$ring_groups > 0} {
    set ring_x 0.0
    set ring_y 0.0
    set ring_cells 0
    foreach inst [$block getInsts] {
        if {[string match u_ring.* [$inst getName]] && [$inst isPlaced]} {
            set box [$inst getBBox]
            set ring_x [expr {$ring_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set ring_y [expr {$ring_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr ring_cells
        }
    }
    if {!$ring_cells} {
        error "spares: no placed cell of u_ring to find the ring node by"
    }
    set ring_x [expr {$ring_x / $ring_cells}]
    set ring_y [expr {$ring_y / $ring_cells}]
    set by_distance {}
    foreach name $flops {
        set box [[$block findInst $name] getBBox]
        lappend by_distance [list [expr {abs([$box xMin] - $ring_x) + abs([$box yMin] - $ring_y)}] $name]
    }
    set ring_clock_net [[$block findBTerm ring_clk] getNet]
    set ring_flops {}
    foreach entry [lrange [lsort -real -index 0 $by_distance] 0 [expr {$ring_groups - 1}]] {
        set name [lindex $entry 1]
        set clock_pin [[$block findInst $name] findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $ring_clock_net
        lappend ring_flops $name
    }
    puts [format "spares: ring node at (%.1f %.1f) um, flops on ring_clk: %s" \
        [expr {$ring_x / $dbu}] [expr {$ring_y / $dbu}] [lsort $ring_flops]]
}

# The gates and tie nets are dont_touch, so that repair neither sizes nor
# buffers them. The flops are left free, because the tree builder must
# move their clock pins onto leaves of the clk tree and stops with
# ODB-0370 on a dont_touch one. A metal-only change that takes a spare
# must first lift dont_touch from it and from its tie net, since the
# database refuses to disconnect either.
set_dont_touch [concat $gates $tie_nets]

puts [format "spares: %d groups on a %d x %d grid of %.1f x %.1f um, %d gates and tie cells, %d flops, %.1f um^2" \
    $groups $grid_rows $columns [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] \
    [llength $gates] [llength $flops] [expr {double($spare_area) / $dbu / $dbu}]]

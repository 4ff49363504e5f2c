# Floorplan: L-shaped core, macros, pins and taps

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(LAYOUT_NETLIST)
link_design babbitt_dpd
read_constraints

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# Plain reset multiplexers
#
# Synthesis may build the test multiplexer of a reset synchronizer with
# its consensus term, OA222 (t' + r)(t + q)(r + q) or AO222 tr + t'q + rq,
# which reads the reset port once more. The port then reaches the domain
# past the synchronizer flops, and sign-off's crossing check fails on it.
# A release that sets LAYOUT_PLAIN_RESET_MUX takes the term out, since it
# is redundant, and puts the two-term cell of the same family in its place.
# The equivalence check proves the result.
proc inverted_pair {first second} {
    foreach {net other} [list $first $second $second $first] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
                if {[[[$iterm getInst] findITerm A] getNet] eq $other} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc plain_reset_muxes {} {
    set replaced 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![string match u_rst_sync_* $name] || ![regexp {^(OA|AO)222x2_ASAP7_75t_(R|L|SL)$} $master -> family vt]} {
            continue
        }
        set nets {}
        foreach pin {A1 A2 B1 B2 C1 C2 Y} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set a [list [dict get $nets A1] [dict get $nets A2]]
        set b [list [dict get $nets B1] [dict get $nets B2]]
        set c [list [dict get $nets C1] [dict get $nets C2]]
        set consensus 0
        foreach {a_select a_data} [concat $a [lreverse $a]] {
            foreach {b_select b_data} [concat $b [lreverse $b]] {
                if {[inverted_pair $a_select $b_select]
                        && ([list $a_data $b_data] eq $c || [list $b_data $a_data] eq $c)} {
                    set consensus 1
                }
            }
        }
        if {!$consensus} {
            error "$name: $master is no multiplexer with its consensus term"
        }
        odb::dbInst_destroy $inst
        set plain [odb::dbInst_create $::block [[ord::get_db] findMaster ${family}22x2_ASAP7_75t_$vt] $name]
        foreach pin {A1 A2 B1 B2 Y} {
            [$plain findITerm $pin] connect [dict get $nets $pin]
        }
        puts "floorplan: $name $master without its consensus term, now ${family}22x2_ASAP7_75t_$vt"
        incr replaced
    }
    return $replaced
}

if {[info exists ::env(LAYOUT_PLAIN_RESET_MUX)] && $::env(LAYOUT_PLAIN_RESET_MUX)} {
    puts "floorplan: [plain_reset_muxes] reset multiplexers made plain"
}

# Die and rows

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# The rows end on whole sites, a little inside the asked core
set core_box   [$block getCoreArea]
set core_right [expr {double([$core_box xMax]) / $dbu}]
set core_top   [expr {double([$core_box yMax]) / $dbu}]

# Rows above the notch line stop one margin short of the notch, so that the
# notch edges get the same pin band as the die edges.
set row_limit_x [to_dbu [expr {$notch_x - $core_margin}]]
set row_limit_y [to_dbu [expr {$notch_y - $core_margin}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $row_limit_y || [$box xMax] <= $row_limit_x} {
        continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set x0     [$box xMin]
    set y0     [$box yMin]
    set pitch  [$row getSpacing]
    set sites  [expr {($row_limit_x - $x0) / $pitch}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x0 $y0 $orient HORIZONTAL $sites $pitch
}

# Notch keep-outs
#
# The routing blockages stand 0.072 um inside the notch, because the pins on
# the notch edges touch that edge and a blockage counts as wide metal, which
# needs that spacing.

odb::dbBlockage_create $block [to_dbu $notch_x] [to_dbu $notch_y] \
    [to_dbu $die_width] [to_dbu $die_height]
set notch_gap 0.072
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [string match M* [$layer getName]]} {
        odb::dbObstruction_create $block $layer \
            [to_dbu [expr {$notch_x + $notch_gap}]] [to_dbu [expr {$notch_y + $notch_gap}]] \
            [to_dbu $die_width] [to_dbu $die_height]
    }
}

# Macros
#
# The capture pairs face each other across their pin channel. Sorted by
# name the capture RAMs are u, v, x and y: u and v go east beside the basis
# generator, x and y go just west of the notch line under the lanes, which
# take the error x - y.

proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort $found]
}

set ram_width     16.72
if {![info exists capture_master]} {
    set capture_master fakeram_256x64
}
set capture  [macros_of $capture_master]
set workspace [macros_of fakeram_256x128]
set coef_ram [macros_of fakeram7_128x64]
if {[llength $workspace] != 1 || [llength $coef_ram] != 1} {
    error "expected one workspace and one coefficient RAM"
}
set south_y     [expr {ceil($core_margin / 0.048) * 0.048}]

if {$capture_master eq "fakeram_256x64"} {
    if {[llength $capture] != 4} {
        error "expected four capture RAMs"
    }
    set pair_width  [expr {2 * $ram_width + $channel_width}]
    set east_pair_x [expr {$core_right - $pair_width}]
    set west_pair_x [expr {$notch_x - 2.0 - $pair_width}]
    foreach {left right} $capture x [list $east_pair_x $west_pair_x] {
        place_macro -macro_name $left -location [list $x $south_y] -orientation MY
        place_macro -macro_name $right \
            -location [list [expr {$x + $ram_width + $channel_width}] $south_y] -orientation R0
    }
} else {
    # One wide capture RAM in the west arm, its pins east and on the site grid
    if {[llength $capture] != 1} {
        error "expected one $capture_master"
    }
    set master [[$block findInst [lindex $capture 0]] getMaster]
    set capture_width [expr {double([$master getWidth]) / $dbu}]
    set site_width 0.054
    set capture_x [expr {floor(($notch_x - $capture_pin_gap - $capture_width) / $site_width) * $site_width}]
    place_macro -macro_name [lindex $capture 0] -location [list $capture_x $south_y] -orientation MY
}

# Workspace and coefficient RAMs stack on the west edge with their pins
# facing east into the solve unit. Every RAM stands on the 0.048 um M4
# pitch, so that its pins sit on tracks.
set coef_height 21.6
set coef_y [expr {floor(($core_top - $coef_height) / 0.048) * 0.048}]
place_macro -macro_name [lindex $coef_ram 0] -location [list $core_margin $coef_y] -orientation MY
set workspace_height 84.0
set workspace_y [expr {$coef_y - 3.984 - $workspace_height}]
place_macro -macro_name [lindex $workspace 0] -location [list $core_margin $workspace_y] -orientation MY

# Taps, with a 2 um keep-out around every macro

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2.0 -halo_width_y 2.0

# Pins on the notch edges
#
# These edges lie inside the die, so the pins are set one by one on the
# track grid, each touching the notch edge from the core side.

# Pins are as long as the least metal area allows, like those of place_pins
set pin_length 0.084
proc place_edge_pins {pins layer edge start end} {
    set count [llength $pins]
    set step [expr {($end - $start) / max($count - 1, 1)}]
    set track_layer [$::tech findLayer $layer]
    set grid [[$::block findTrackGrid $track_layer] getGridX]
    if {$edge eq "notch_west"} {
        set grid [[$::block findTrackGrid $track_layer] getGridY]
    }
    set index 0
    foreach pin $pins {
        set wanted [expr {round(($start + $index * $step) * $::dbu)}]
        set track [lindex $grid 0]
        foreach position $grid {
            if {abs($position - $wanted) < abs($track - $wanted)} {
                set track $position
            }
        }
        set along [expr {double($track) / $::dbu}]
        set half  [expr {$::pin_length / 2.0}]
        if {$edge eq "notch_south"} {
            place_pin -pin_name $pin -layer $layer \
                -location [list $along [expr {$::notch_y - $half}]] \
                -pin_size [list 0.024 $::pin_length]
        } else {
            place_pin -pin_name $pin -layer $layer \
                -location [list [expr {$::notch_x - $half}] $along] \
                -pin_size [list $::pin_length 0.024]
        }
        incr index
    }
}

proc port_bits {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# Clock and reset enter at the inner corner. The capture bus follows east,
# streams x and y first because their RAMs stand west of the notch line.
proc bus_bits {port first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$port\[$bit\]"
    }
    return $names
}
set capture_pins [concat {clk rst_n cap_valid cap_start} \
    [bus_bits cap_data 0 31] [bus_bits cap_data 96 127] \
    [bus_bits cap_data 32 63] [bus_bits cap_data 64 95]]
place_edge_pins $capture_pins M5 notch_south [expr {$notch_x + 1.5}] [expr {$core_right - 2.0}]

set coef_pins [concat {coef_ready coef_valid} [port_bits coef_branch*] \
    [port_bits coef_index*] [port_bits coef_data*]]
place_edge_pins $coef_pins M4 notch_west [expr {$notch_y + 2.0}] [expr {$core_top - 2.0}]

# Pins on the die edges
#
# The pin placer chooses tracks by the netlist, so a speed grade would get
# other positions. A grade names release 1.0's floorplan in LAYOUT_PIN_DEF
# instead, and every pin is set where it lies there, since the chip's wires
# to the block must not move.

set ring_input_pins [concat {ring_clk ring_rst_n ring_in_valid} [port_bits ring_in_data*]]
set ring_output_pins [concat {ring_out_valid} [port_bits ring_out_data*]]
set scan_pins [concat {scan_en test_mode} [port_bits scan_in*] [port_bits scan_out*]]

proc place_pins_as {def_file names} {
    set channel [open $def_file]
    set text [read $channel]
    close $channel
    set pattern {- (\S+) \+ NET \S+ [^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;}
    set placed {}
    foreach {match name layer x0 y0 x1 y1 x y orient} [regexp -all -inline -- $pattern $text] {
        if {$name ni $names} {
            continue
        }
        if {$orient ne "N"} {
            error "pin $name of $def_file has orientation $orient"
        }
        set centre_x [expr {($x + ($x0 + $x1) / 2.0) / $::dbu}]
        set centre_y [expr {($y + ($y0 + $y1) / 2.0) / $::dbu}]
        set width    [expr {double($x1 - $x0) / $::dbu}]
        set height   [expr {double($y1 - $y0) / $::dbu}]
        place_pin -pin_name $name -layer $layer -location [list $centre_x $centre_y] -pin_size [list $width $height]
        lappend placed $name
    }
    foreach name $names {
        if {$name ni $placed} {
            error "$def_file does not place pin $name"
        }
    }
    return [llength $placed]
}

if {[info exists ::env(LAYOUT_PIN_DEF)]} {
    set placed [place_pins_as $::env(LAYOUT_PIN_DEF) [concat $ring_input_pins $ring_output_pins $scan_pins]]
    puts "floorplan: $placed die-edge pins placed as in $::env(LAYOUT_PIN_DEF)"
} else {
    set_io_pin_constraint -pin_names $ring_input_pins -region left:2-30
    set_io_pin_constraint -pin_names $ring_output_pins -region bottom:2-14
    set_io_pin_constraint -pin_names $scan_pins -region bottom:16-40
    place_pins -hor_layers M4 -ver_layers M5 -exclude top:* -exclude right:*
}

save_stage 1_floorplan

# Power grid: rails, M5/M6 mesh, M7 landing straps, M8/M9 over the L only

source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 strap offset
#
# The M5 straps come in VDD and VSS pairs 0.192 um apart every 5.4 um. The
# offset is the one that keeps the pairs furthest from the pin edges of the
# RAMs, because a strap over a pin column takes the vias off the RAM's
# supply pins there and crowds the pin access. The vertical notch edge
# counts as one more edge: a pair across it is cut by the notch blockage,
# and the M6 straps then run into the notch to reach the cut strap.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set pin_edges {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
        lappend pin_edges [expr {double([$box xMin]) / $dbu}]
    } else {
        lappend pin_edges [expr {double([$box xMax]) / $dbu}]
    }
}
lappend pin_edges $notch_x
set m5_pitch 5.4
set m5_offset 0.3
set best_clearance -1.0
for {set step 0} {$step < 112} {incr step} {
    set offset [expr {0.3 + 0.048 * $step}]
    set clearance $m5_pitch
    foreach edge $pin_edges {
        set along [expr {fmod($edge - $core_x - $offset + 10 * $m5_pitch, $m5_pitch)}]
        if {$along <= 0.252 || $along >= $m5_pitch - 0.06} {
            set distance 0.0
        } else {
            set distance [expr {min($along - 0.252, $m5_pitch - 0.06 - $along)}]
        }
        set clearance [expr {min($clearance, $distance)}]
    }
    if {$clearance > $best_clearance + 1e-6} {
        set best_clearance $clearance
        set m5_offset $offset
    }
}
puts [format "M5 strap offset %.3f um, %.2f um clear of the RAM pin edges and the notch" $m5_offset $best_clearance]

# Core grid
#
# The block's supply pins are its M9 straps, where the chip grid lands.
# Straps stop at the notch blockages, so nothing of the grid enters the
# actuator's quarter.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
# At a 21.6 um pitch the coefficient RAM in the northwest corner saw one
# M8 strap and dropped 2.0%; at 10.8 um every RAM sees two or more. Straps
# wider than 1 um that run side by side over 1.8 um need 1 um of space.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break the V6 and V8 cut spacing of the kit's rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# RAMs: the M5 straps of the core grid cross their M4 supply pins
define_pdn_grid -name rams -voltage_domains CORE -macro \
    -cells $layout_macros -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid rams -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn

# laypnr commands of the ECO stages, sourced by them after flow/setup.tcl

# laypnr's own trace of the wiring for opens and dead ends by metal
# alone, for the ECO's spliced layout; gives the fault count
proc count_wiring_faults {} {
    return [check_wiring]
}

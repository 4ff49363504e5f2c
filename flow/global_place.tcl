# Global placement, timing driven at the slow corner

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_scan_swap

# Cells take about 60% of the free rows; the target leaves the placer room
# to spread the basis bus without packing the lanes.
global_placement -timing_driven -density $placement_density

save_stage 4_global_place

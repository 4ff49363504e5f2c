# Block outline, shared by the floorplan and its check (microns)

set die_width  196.0
set die_height 159.0

# The actuator takes the northeast quarter
set notch_x 98.0
set notch_y 79.5

# Band between the die or notch edge and the rows, for the pins
set core_margin 1.08

# Pin channel between the two RAMs of a capture pair
set channel_width 12.0

# Cells and macros over the L-shaped core, after the scan swap
set utilization_target 0.52
set utilization_tolerance 0.03

# Placed design, with repair buffers and taps
set utilization_placed_max 0.62

# Target density of the global placement
set placement_density 0.70

# Pitch of the spare-cell grid
set spare_pitch 30.0

set signal_layers M2-M7
set clock_layers  M4-M7

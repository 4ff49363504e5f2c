# Block outline of release 3.1: release 3.0's slot with one wide capture RAM (microns)

# Release 1.x's die scaled by 0.894 each way, rounded down
set die_width  175.3
set die_height 142.2

# The actuator takes the northeast quarter
set notch_x 87.65
set notch_y 71.1

# Band between the die or notch edge and the rows, for the pins
set core_margin 1.08

# Least channel between the workspace's pin edge and the capture RAM's
# back: release 3.0's pair channel, which holds pin cells, hold buffers
# and a spare group
set channel_width 8.64

# One wide capture RAM on the south edge, pins east. Its pin edge stands
# this far west of the notch line, so that the rows between join the two
# arms of the L and face every one of its pins.
set capture_master fakeram7_256x256
set capture_pin_gap 20.0

# Cells and macros over the L-shaped core, after the scan swap. The slot
# fixes the outline, so these follow from the cell area.
set utilization_target 0.67
set utilization_tolerance 0.03

# Placed design, with repair buffers and taps
set utilization_placed_max 0.72

# Target density of the global placement
set placement_density 0.72

# Pitch of the spare-cell grid, scaled with the outline. A grid point on
# the wide RAM lies up to 19 um from the nearest free row.
set spare_pitch 26.8
set spare_search_radius 20.0

set signal_layers M2-M7
set clock_layers  M4-M7

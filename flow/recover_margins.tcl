# Margins of leakage recovery, at every pin of a swapped cell and of its drivers
#
# On the closed block at d2a2594, timed by the sign-off constraints of func
# on sign-off's own extraction, the setup slack at SS of every endpoint
# within 80 ps lay 2.0 to 13.6 ps above the flow's extraction's (273
# endpoints; 1.1 to 12.7 ps on the layout of b7f23e3; record
# leakage_recovery), so the gap alone asks for no setup margin. The stage
# keeps 5 ps all the same, because a chip that times the block flat reads
# its paths a few ps worse than the block does alone. Hold at FF was up to
# 1.9 ps worse at sign-off than on the flow's extraction, so hold must keep
# 2 ps after the swaps. On the recovered block the setup gap ran from -1.5
# to +15.3 ps over 1,209 endpoints within 80 ps, inside the 5 ps kept.
set setup_margin 5.0
set hold_margin 2.0

# A layout built afresh measures its own gap and may set its margins in
# the environment (release 1.2: record lp_closure).
if {[info exists ::env(LAYOUT_SETUP_MARGIN_PS)]} {
    set setup_margin $::env(LAYOUT_SETUP_MARGIN_PS)
}
if {[info exists ::env(LAYOUT_HOLD_MARGIN_PS)]} {
    set hold_margin $::env(LAYOUT_HOLD_MARGIN_PS)
}

# Release 1.3's final block is the start, and ECO 4 changes wires and vias
# on M1 to M5 alone. make eco4-frozen-check compares the except list, which
# is empty, with the plan's moved clock pins.

[frozen]
start = "$start/final/babbitt_dpd.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "ECO 4 is a metal-only change: every cell, fill and tap stays in place with its master, M6 to M9 with their vias stay as released, and no clock pin moves."

# Bounds of the ECO. Cells are neither added, removed, moved nor resized.
# Nets rerouted: the ECO's block at its first route changed 43 nets (22
# new nets, the tie nets of the four spare groups in use, and 17 released
# nets that gained a branch or lost a stub, three of them routed whole);
# the bound leaves about a tenth for a repair.

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 48

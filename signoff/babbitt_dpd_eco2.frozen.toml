# Release 1.2's final block is the start, and ECO 2 changes wires and vias
# on M1 to M5 alone. make eco2-frozen-check compares the except list with
# the plan's moved clock pins.

[frozen]
start = "$build/lp/final/babbitt_dpd.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "ECO 2 is a metal-only change: every cell, fill and tap stays in place with its master, and M6 to M9 with their vias stay as released. Two spare flops leave their clk leaves for ring_clk leaves, because the COEF_WAIT word and the ring's register are clocked by ring_clk."
except = [
    "spare_1_0_sdfh_0",
    "spare_2_0_sdfh_0",
]

# Bounds of the ECO. Cells are neither added, removed, moved nor resized.
# Nets rerouted: the run of record eco2 changed 55 nets (new
# nets, the spares' tie nets and the released nets that gained a branch or
# lost a stub); the bound leaves about a tenth for a repair.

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
max = 61

# Sign-off configuration of ECO 1 on release 1.0, interface version 2

include = ["signoff/babbitt_dpd.limits.toml", "signoff/babbitt_dpd_eco1.frozen.toml"]
design = "$build/eco1/design.json"

# The build folder of the run to judge: -D build=build/NAME for a make
# run with BUILD=build/NAME
[vars]
build = "build"

[files]
synth = "$build/eco1/synth/babbitt_dpd.v"
def = "$build/eco1/final/babbitt_dpd.def"
gds = "$build/eco1/final/babbitt_dpd.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The project's own RAM models, as in release 1.0

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# Asynchronous inputs

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset port enters its domain through reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "with test_mode high reset_sync passes its port straight to the domain, as scan needs"

# Handshakes between clk and ring_clk

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.cmd_request", "u_cdc.status_request", "u_cdc.u_sync_cmd_request.q", "u_cdc.u_sync_status_request.q"]
reason = "four-phase requests and their acknowledges, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.cmd_hold", "u_cdc.status_hold"]
reason = "held words, taken on the rising edge of the synchronized request and stable until its acknowledge falls"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops; the chains are stitched after the first global placement, again along the clock trees once they are built, and the ECO's flops join them beside their leaf neighbours"

# Release 1.0's block is the start. The [frozen] table, with the flops
# that the ECO adds and the cells it removes, is in the included file.
#
# Bounds of the ECO, from the run of record eco1: 583 cells added (the
# plan's 448 logic cells and 132 flops, and 3 buffers of the electrical
# repair), 129 removed, none moved or resized, and 1,233 nets rerouted
# (the nets whose pins changed, and the nets with M1 or M2 metal over a
# new cell that the router was free to move). Added cells, removed cells
# and rerouted nets may each grow by about a tenth, for a repair after the
# route that adds buffers. A released cell may never move, and may change
# its master only by the setup repair's Vt swaps, which swapped 13 cells
# in a trial run with leaves of a fifth more sinks; 20 bounds them.

[[goal]]
figure = "cells_added"
max = 650

[[goal]]
figure = "cells_removed"
max = 140

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 1360

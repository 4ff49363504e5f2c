# Sign-off configuration of ECO 3 on release 3.2, a metal-only change
# released as 3.3: the pivot check accepts biased exponents 2 to 251

include = ["signoff/babbitt_dpd_wide_cts.limits.toml", "signoff/babbitt_dpd_eco3.frozen.toml"]
design = "$build/design.json"

# The ECO's build folder, and release 3.2's, whose final block is the start
[vars]
build = "build/eco3"
start = "build/wide_cts"

[files]
synth = "$build/synth/babbitt_dpd.v"
def = "$build/final/babbitt_dpd.def"
gds = "$build/final/babbitt_dpd.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The project's own RAM models, from the ECO's sources

[[macro]]
name = "fakeram7_256x256"
model = ["$build/src/rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["$build/src/rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["$build/src/rtl/macros/fakeram7_128x64.sv"]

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
reason = "scan flops replace the plain flops; the chains are stitched after the first global placement and again along the clock trees once they are built"

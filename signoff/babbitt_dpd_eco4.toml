# Sign-off configuration of ECO 4 on release 1.3, a metal-only change
# released as 1.4: the pivot check accepts biased exponents 2 to 251. It
# replaces release 1.3 and keeps release 1.3's limits, which are release
# 1.2's.

include = ["signoff/babbitt_dpd_lp.limits.toml", "signoff/babbitt_dpd_eco4.frozen.toml"]
design = "$build/design.json"

# The ECO's build folder, and release 1.3's, whose final block is the start
[vars]
build = "build/eco4"
start = "build/eco2"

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

# The spare flops that hold COEF_WAIT keep their spare names, so they are
# added here by instance name beside the held words they join.
[[crossing]]
scheme = "qualified"
from = ["u_cdc.cmd_hold", "u_cdc.status_hold", "spare_1_1_sdfh_0"]
reason = "held words, taken on the rising edge of the synchronized request and stable until its acknowledge falls; spare_1_1_sdfh_0 is the status word's bit 77 (COEF_WAIT), a used spare that keeps its spare name"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops; the chains are stitched after the first global placement and again along the clock trees once they are built, and the used spare flops join them beside their leaf neighbours"

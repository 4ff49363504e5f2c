# Sign-off configuration of release 2.1, the 1228.8 MHz speed grade with
# the pivot check accepting biased exponents 2 to 251: release 1.1's RTL
# with eco/grade_pivot.patch laid out afresh at a core period of 813.8 ps.
# It replaces release 2.0 and keeps release 2.0's limits.

include = "signoff/babbitt_dpd_1229mhz.limits.toml"
design = "$build/design.json"

# The level's own build folder. A partial run on the placement alone
# gives -D def_file=layout/6_detail_place.def.
[vars]
build = "build/grade_pivot"
def_file = "final/babbitt_dpd.def"

[files]
synth = "$build/synth/babbitt_dpd.v"
def = "$build/$def_file"
gds = "$build/final/babbitt_dpd.gds"

# Modes, with the grade's core period for the shared constraints

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "813.8" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "813.8" }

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
reason = "scan flops replace the plain flops; the chains are stitched after the first global placement and again along the clock trees once they are built"

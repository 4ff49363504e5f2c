# Babbitt-DPD sign-off limits of release 3.2, release 3.1's block with its
# clock tree and hold repair planned again, from the specification. They are
# release 3.1's limits.

kind = "block"
kit = "asap7"
# Planned ceiling: twice the planned count of about 44,000 synthesized cells
# at three lanes, because synthesis settings alone move the count by half
cells = 88000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis. The wide capture macro draws what the four
# capture RAMs of 4 mW each drew, since it holds their bits and is accessed
# in the same cycles.
[power]
macro_mw = { fakeram7_256x256 = 16.0, fakeram_256x128 = 5.0, fakeram7_128x64 = 3.0 }

[timing]
max_delay_ns = 1.0

# Clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Functional ports

[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan shift

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Update time for three lanes: ceil(153/3) x 512 + 16,000 cycles
[[goal]]
figure = "bench_update_cycles"
max = 42112

# Outline of the compact slot: 175.3 x 142.2 um die, northeast quarter
# notched, 80% of the 196 x 159 um die of the releases before
[[goal]]
figure = "die_area_um2"
max = 24931

# Power at TT on the workload, as for the power-recovered releases
[[goal]]
figure = "power_mw"
max = 50.0

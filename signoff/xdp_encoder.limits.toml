# xdp_encoder: the specification's limits (locked)

kind = "block"
kit  = "asap7"

# Planned size is about 48,000 instances; the setting is twice that, as a ceiling
cells = 96000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# IR analysis at the slow corner, with the SRAM powers of the specification
[power]
corner = "SS"

[power.macro_mw]
fakeram7_256x256 = 6.0
fakeram7_64x256  = 2.0
fakeram_32x46    = 0.5

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.9375
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "fw_clk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift: every clock port at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["scan"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------- ports, functional mode
[[timing.port]]
name      = "wr_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "pt_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "pr_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 1.3]
output_ns = [0.0, 1.3]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ---------------------------------------------------------------- ports, scan shift
[[timing.port]]
name      = "*"
modes     = ["scan"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ---------------------------------------------------------------- clocks, resets and test pins
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ---------------------------------------------------------------- throughput
# sustained workload, weight-4 columns: one block every two cycles
[[goal]]
figure = "bench_cycles_per_block"
max    = 2.0

# ---------------------------------------------------------------- outline
# 46% starting utilization of the frozen netlist: die 430.92 x 215.46 um
[[goal]]
figure = "die_area_um2"
max    = 92900

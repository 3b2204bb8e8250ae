# ============================================================================
# xdp_encoder_rev2.toml
# Sign-off configuration of the revision 2 ECO
# ============================================================================

include = ["signoff/xdp_encoder.limits.toml", "signoff/xdp_encoder.power.toml"]
name    = "xdp_encoder-rev2"
design  = "eco/rev2/design.json"

# The netlist of the patched RTL, and the ECO on the routed database of
# release 1.0
[files]
synth = "build/rev2/synth/xdp_encoder.v"
def   = "build/rev2/final/xdp_encoder.def"
gds   = "build/rev2/final/xdp_encoder.gds"

# ---------------------------------------------------------------- frozen
[frozen]
start  = "build/xdp_encoder/final/xdp_encoder.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 changes the register block by a functional ECO on the routed database of release 1.0"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/scan.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_32x46"

# The kit ships only an empty stub of this macro
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and their ports are stitched in the layout; the RTL ties scan_out low"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the clk flops to the fw_clk flops"

[[allow]]
what   = "constant_output"
names  = ["axi_awlen", "axi_arlen"]
reason = "every AXI4 burst is 16 beats, so the burst length is fixed at 15"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "byte offset inside a 32-bit register, which the register map ignores"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "fw_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into the first stage of its synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "fw_rst_n"]
modes  = ["scan"]
reason = "in scan mode the tester drives the resets straight through the bypass cells of the synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_cdc.request_level", "u_reg_cdc.core_ack", "u_reg_cdc.core_busy", "u_reg_cdc.core_drain", "u_reg_cdc.core_irq_level"]
reason = "levels of the four-phase register handshake, the interrupt and the core-in-reset flag, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_cdc.core_we", "u_reg_cdc.core_addr", "u_reg_cdc.core_wdata"]
reason = "request fields held by the firmware side while the request is up; the core takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.rdata"]
to     = ["u_reg_cdc.reg_rdata"]
reason = "read data held by the core while the acknowledge is up; the firmware side loads it only after the synchronized acknowledge"

# ---------------------------------------------------------------- ECO targets
# No start cell moves. Setup keeps within 5 ps of release 1.0's sign-off
# figure (+42.2 ps) and hold at least at release 1.0's first signed-off
# figure (+9.2 ps). Bounds on cells added and removed and on nets rerouted
# follow from the first frozen run of the ECO database.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "setup_slack_ns"
min    = 0.0372

[[goal]]
figure = "hold_slack_ns"
min    = 0.0092

# ============================================================================
# xdp_encoder.toml
# Sign-off configuration of the flat block
# ============================================================================

include = ["signoff/xdp_encoder.limits.toml", "signoff/xdp_encoder.power.toml"]
design  = "design.json"

[files]
synth = "build/xdp_encoder/synth/xdp_encoder.v"
def   = "build/xdp_encoder/final/xdp_encoder.def"
gds   = "build/xdp_encoder/final/xdp_encoder.gds"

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

# ---------------------------------------------------------------- hand-off views
# The views that integration reads directly, committed by make commit-views
[[rebuilt]]
committed = "views/xdp_encoder.lef"
built     = "build/xdp_encoder/views/xdp_encoder.lef"

[[rebuilt]]
committed = "views/xdp_encoder_*.lib"
built     = "build/xdp_encoder/views/xdp_encoder_*.lib"

[[rebuilt]]
committed = "views/xdp_encoder.pins"
built     = "build/xdp_encoder/views/xdp_encoder.pins"

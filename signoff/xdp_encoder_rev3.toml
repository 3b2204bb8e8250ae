# ============================================================================
# xdp_encoder_rev3.toml
# Sign-off configuration of the revision 3 ECO
# ============================================================================

include = ["signoff/xdp_encoder.limits.toml", "signoff/xdp_encoder.power.toml"]
name    = "xdp_encoder-rev3"
design  = "eco/rev3/design.json"

# The netlist of the patched RTL, and the ECO on the routed database of
# release 1.1
[files]
synth = "build/rev3/synth/xdp_encoder.v"
def   = "build/rev3/final/xdp_encoder.def"
gds   = "build/rev3/final/xdp_encoder.gds"

# ---------------------------------------------------------------- frozen
[frozen]
start  = "build/rev2/final/xdp_encoder.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the repair changes ingress, dispatch and the register block by a functional ECO on the routed database of release 1.1; except lists what the ECO adds to the clock tree (the 112 flops that hold each slot's mask at REFILL and the leaf buffers that drive them) and the cells of the old logic that its sweep removes"
except = [
  "u_regs.g_slot*.refill_mask_q*",
  "rev3_clock_*",
  # begin removed cells: written by eco/frozen_except.py from the ECO's patch.rpt
  "_060976_",
  "_064685_",
  "_073594_",
  "_073595_",
  "_073597_",
  "_073599_",
  "_073600_",
  "_073601_",
  "_073602_",
  "_073603_",
  "_073604_",
  "_073608_",
  "_073609_",
  "_073610_",
  "_073611_",
  "_073613_",
  "_073614_",
  "_073615_",
  "_073616_",
  "_073617_",
  "_073618_",
  "_073619_",
  "_073620_",
  "_073637_",
  "_073638_",
  "_073640_",
  "_073641_",
  "_073679_",
  "_073680_",
  "_073682_",
  "_073684_",
  "_073685_",
  "_073687_",
  "_073691_",
  "_073694_",
  "_073695_",
  "_073696_",
  "_073697_",
  "_073698_",
  "_073700_",
  "_073702_",
  "_073705_",
  "_073706_",
  "_073707_",
  "_073708_",
  "_073709_",
  "_073710_",
  "_073711_",
  "_073712_",
  "_073713_",
  "_073714_",
  "_073715_",
  "_073716_",
  "_073717_",
  "_073718_",
  "_073719_",
  "_073720_",
  "_073721_",
  "_088552_",
  "_088709_",
  "_094248_",
  "_094250_",
  "_094251_",
  "_094252_",
  "_094253_",
  "_094273_",
  "_094339_",
  "_094340_",
  "_094341_",
  "_094342_",
  "_094383_",
  "_094390_",
  "_094391_",
  "_094392_",
  "_094393_",
  "_094394_",
  "_094395_",
  "_094396_",
  "_094454_",
  "_098339_",
  "_098340_",
  "_098341_",
  "_098342_",
  "_098343_",
  "_098344_",
  "_098345_",
  "_098346_",
  "_098363_",
  "_098364_",
  "_098365_",
  "_098366_",
  "_098367_",
  "_098368_",
  "_098369_",
  "_098370_",
  "_098371_",
  "_098372_",
  "_098373_",
  "_098374_",
  "_098375_",
  "_098376_",
  "_098377_",
  "_098378_",
  "_098379_",
  "_098380_",
  "_098381_",
  "_098382_",
  "_098383_",
  "_098384_",
  "_098385_",
  "_098386_",
  "_098387_",
  "_098388_",
  "_098389_",
  "_098390_",
  "_098391_",
  "_098392_",
  "_098393_",
  "_098394_",
  "_098395_",
  "_098396_",
  "_098397_",
  "_098398_",
  "_098399_",
  "_098400_",
  "_098401_",
  "_098402_",
  "_098403_",
  "_098404_",
  "_098405_",
  "_098406_",
  "_098407_",
  "_098408_",
  "_098409_",
  "_098410_",
  "_098411_",
  "_098412_",
  "_098413_",
  "_098414_",
  "_098415_",
  "_098416_",
  "_098417_",
  "_098418_",
  "_098419_",
  "_098420_",
  "_098421_",
  "_098422_",
  "_098423_",
  "_098424_",
  "_098425_",
  "_098426_",
  "_098427_",
  "_098428_",
  "_098429_",
  "_098430_",
  "_098431_",
  "_098432_",
  "_098433_",
  "_098434_",
  "_098435_",
  "_098436_",
  "_098437_",
  "_098438_",
  "_098439_",
  "_098440_",
  "_098441_",
  "_098442_",
  "_098443_",
  "_098444_",
  "_098445_",
  "_098446_",
  "_098447_",
  "_098448_",
  "_098449_",
  "_098450_",
  "_098451_",
  "_098452_",
  "_098453_",
  "_098454_",
  "_098455_",
  "_098456_",
  "_098457_",
  "_098458_",
  "_098459_",
  "_098460_",
  "_098461_",
  "_098462_",
  "_098463_",
  "_098464_",
  "_098465_",
  "_098466_",
  "_098467_",
  "_098468_",
  "_098469_",
  "_098470_",
  "_098471_",
  "_098472_",
  "_098473_",
  "_098474_",
  "_098475_",
  "_098476_",
  "_098477_",
  "_098478_",
  "_098479_",
  "_098480_",
  "_098481_",
  "_098482_",
  "_098483_",
  "_098484_",
  "_098485_",
  "_098486_",
  "_098487_",
  "_098488_",
  "_098492_",
  "_098493_",
  "_098536_",
  "rebuffer14385",
  "rebuffer15776",
  "rebuffer5512",
  "rebuffer6554",
  "rebuffer6555",
  "rebuffer68",
  "rebuffer69",
  "rebuffer7015",
  "rebuffer73",
  "rebuffer80",
  "rebuffer88",
  "rebuffer94",
  # end removed cells
]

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
# The views of the repaired release that changed, committed by make
# rev3-commit-views, and release 1.0's pin order, which the ECOs keep
[[rebuilt]]
committed = "views/rev3/xdp_encoder.lef"
built     = "build/rev3/views/xdp_encoder.lef"

[[rebuilt]]
committed = "views/rev3/xdp_encoder_*.lib"
built     = "build/rev3/views/xdp_encoder_*.lib"

[[rebuilt]]
committed = "views/xdp_encoder.pins"
built     = "build/rev3/views/xdp_encoder.pins"

# ---------------------------------------------------------------- ECO targets
# No start cell moves. The repair puts a term into release 1.0's issue
# path (the dropped entries of a failed refill and the bank spacing), whose
# margin it takes, so setup is held at the block's limit. Hold keeps at
# least release 1.0's first signed-off figure (+9.2 ps). The bounds on
# cells added and removed and on nets rerouted follow from the patch
# (record of the revision 3 ECO): 1,222 cells of the patch (112 flops, 667
# gates and inverters, 322 taps, 112 delay cells on the new flops' scan
# outputs, 9 leaf buffers), with room for 78 cells of repair; the 228 gates
# of the old logic that the sweep removes, and no other; twice the 1,649
# nets whose pins the first routed patch changed.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 1300

[[goal]]
figure = "cells_removed"
max    = 228

[[goal]]
figure = "nets_rerouted"
max    = 3298

[[goal]]
figure = "setup_slack_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_ns"
min    = 0.0092

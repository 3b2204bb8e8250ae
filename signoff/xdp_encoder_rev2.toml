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
reason = "release 1.1 changes the register block by a functional ECO on the routed database of release 1.0; except lists what the ECO adds to the clock tree (the six new flops of the patch and the 102 spare flops, whose clock pins are tied low) and the cells of the old read mux that its sweep removes"
except = [
  "u_pending.level*",
  "u_regs.pending_peak*",
  "spare_c*_flop",
  # begin removed cells: written by eco/frozen_except.py from the ECO's patch.rpt
  "_060608_",
  "_060609_",
  "_060973_",
  "_060974_",
  "_060975_",
  "_065489_",
  "_067116_",
  "_077032_",
  "_077033_",
  "_077034_",
  "_077035_",
  "_077036_",
  "_077037_",
  "_077038_",
  "_077039_",
  "_077040_",
  "_077041_",
  "_077042_",
  "_077043_",
  "_077044_",
  "_077045_",
  "_077046_",
  "_077047_",
  "_077048_",
  "_077049_",
  "_077050_",
  "_087781_",
  "_087789_",
  "_087792_",
  "_087793_",
  "_087794_",
  "_087795_",
  "_087796_",
  "_087797_",
  "_087798_",
  "_087799_",
  "_087800_",
  "_087801_",
  "_087802_",
  "_087803_",
  "_087804_",
  "_087805_",
  "_087806_",
  "_087807_",
  "_087808_",
  "_087809_",
  "_087810_",
  "_087811_",
  "_087812_",
  "_087813_",
  "_087814_",
  "_087815_",
  "_087816_",
  "_087817_",
  "_087818_",
  "_087819_",
  "_087820_",
  "_087821_",
  "_087822_",
  "_087823_",
  "_087824_",
  "_087825_",
  "_087826_",
  "_087827_",
  "_087828_",
  "_087829_",
  "_087830_",
  "_087831_",
  "_087832_",
  "_087833_",
  "_087834_",
  "_087835_",
  "_087836_",
  "_087837_",
  "_087838_",
  "_087839_",
  "_087840_",
  "_087841_",
  "_087842_",
  "_087843_",
  "_087844_",
  "_087845_",
  "_087846_",
  "_087847_",
  "_087848_",
  "_087849_",
  "_087850_",
  "_087851_",
  "_087852_",
  "_087853_",
  "_087859_",
  "_087860_",
  "_087861_",
  "_087862_",
  "_087863_",
  "_087864_",
  "_087865_",
  "_087866_",
  "_087867_",
  "_087868_",
  "_087869_",
  "_087870_",
  "_087871_",
  "_087872_",
  "_087873_",
  "_087874_",
  "_087875_",
  "_087876_",
  "_087877_",
  "_087878_",
  "_087879_",
  "_087880_",
  "_087881_",
  "_087882_",
  "_087883_",
  "_087884_",
  "_087885_",
  "_087886_",
  "_087887_",
  "_087888_",
  "_087889_",
  "_087890_",
  "_087891_",
  "_087892_",
  "_087893_",
  "_087894_",
  "_087895_",
  "_087896_",
  "_087897_",
  "_087898_",
  "_087899_",
  "_087900_",
  "_087901_",
  "_087902_",
  "_087903_",
  "_087904_",
  "_087905_",
  "_087906_",
  "_087907_",
  "_087908_",
  "_087909_",
  "_087910_",
  "_087911_",
  "_087912_",
  "_087913_",
  "_087914_",
  "_087915_",
  "_087916_",
  "_087917_",
  "_087919_",
  "_087920_",
  "_087921_",
  "_087924_",
  "_088345_",
  "_088358_",
  "_088359_",
  "_088360_",
  "_088361_",
  "_088362_",
  "_088363_",
  "_088364_",
  "_088365_",
  "_088368_",
  "_088537_",
  "_088538_",
  "_088539_",
  "_088540_",
  "_088541_",
  "_088542_",
  "_088543_",
  "_088544_",
  "_088545_",
  "_088546_",
  "_088547_",
  "_088548_",
  "_088549_",
  "_088553_",
  "_088554_",
  "_088860_",
  "_088871_",
  "_088872_",
  "_088873_",
  "_088874_",
  "_088875_",
  "_088876_",
  "_088877_",
  "_088878_",
  "_088879_",
  "_088880_",
  "_088881_",
  "_088882_",
  "_089057_",
  "_089058_",
  "_090306_",
  "_090307_",
  "_094231_",
  "_094232_",
  "_094233_",
  "_094234_",
  "_094235_",
  "_094236_",
  "_094237_",
  "_094238_",
  "_094239_",
  "_094240_",
  "_094241_",
  "_094242_",
  "_094243_",
  "_094244_",
  "_094245_",
  "_094246_",
  "_094247_",
  "_094315_",
  "_094316_",
  "_094317_",
  "_094318_",
  "_094319_",
  "_094320_",
  "_094321_",
  "_094322_",
  "_094323_",
  "_094324_",
  "_094325_",
  "_094326_",
  "_094327_",
  "_094328_",
  "_094329_",
  "_094330_",
  "_094331_",
  "_094332_",
  "_094333_",
  "_094347_",
  "_094352_",
  "_094353_",
  "_094370_",
  "_094372_",
  "_094384_",
  "_094385_",
  "_094386_",
  "_094387_",
  "_094388_",
  "_094389_",
  "_094397_",
  "_094401_",
  "_094590_",
  "_094591_",
  "_095757_",
  "_096278_",
  "_096279_",
  "_096280_",
  "_096281_",
  "_096282_",
  "_096494_",
  "_096495_",
  "_097901_",
  "_097902_",
  "_097903_",
  "_097974_",
  "_098125_",
  "_098126_",
  "_098127_",
  "_098128_",
  "_098129_",
  "_098130_",
  "_098607_",
  "load_slew12791",
  "rebuffer11221",
  "rebuffer11344",
  "rebuffer11423",
  "rebuffer11509",
  "rebuffer11510",
  "rebuffer13651",
  "rebuffer35",
  "rebuffer3640",
  "rebuffer3642",
  "rebuffer3643",
  "rebuffer3644",
  "rebuffer3645",
  "rebuffer4376",
  "rebuffer5507",
  "rebuffer6265",
  "rebuffer6266",
  "rebuffer6489",
  "rebuffer6490",
  "rebuffer6491",
  "rebuffer6492",
  "rebuffer6782",
  "rebuffer6958",
  "rebuffer6959",
  "rebuffer6976",
  "rebuffer6977",
  "rebuffer6978",
  "rebuffer6979",
  "rebuffer6982",
  "rebuffer6983",
  "rebuffer6984",
  "rebuffer6985",
  "rebuffer6986",
  "rebuffer6987",
  "rebuffer6988",
  "rebuffer6999",
  "rebuffer7000",
  "rebuffer7001",
  "rebuffer888",
  "rebuffer901",
  "rebuffer932",
  "rebuffer9396",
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
# The views of release 1.1 that changed, committed by make rev2-commit-views,
# and release 1.0's pin order, which the ECO keeps
[[rebuilt]]
committed = "views/rev2/xdp_encoder.lef"
built     = "build/rev2/views/xdp_encoder.lef"

[[rebuilt]]
committed = "views/rev2/xdp_encoder_*.lib"
built     = "build/rev2/views/xdp_encoder_*.lib"

[[rebuilt]]
committed = "views/xdp_encoder.pins"
built     = "build/rev2/views/xdp_encoder.pins"

# ---------------------------------------------------------------- ECO targets
# No start cell moves. Setup keeps within 5 ps of release 1.0's sign-off
# figure (+42.2 ps) and hold at least at release 1.0's first signed-off
# figure (+9.2 ps). The bounds on cells added and removed and on nets
# rerouted follow from the patch and the spares (record of the revision 2
# ECO): 802 cells of the patch (6 flops, 415 gates, 381 taps), 6 delay
# cells on the new flops' scan outputs and 918 spare cells, with room for
# 74 cells of repair; the 307 gates of the old read
# mux that the sweep removes, and no other; the 1,291 nets whose pins the
# patch changes, and as many again that the router rewires beside them.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 1800

[[goal]]
figure = "cells_removed"
max    = 307

[[goal]]
figure = "nets_rerouted"
max    = 2582

[[goal]]
figure = "setup_slack_ns"
min    = 0.0372

[[goal]]
figure = "hold_slack_ns"
min    = 0.0092

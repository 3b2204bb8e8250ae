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

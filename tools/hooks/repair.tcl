# ============================================================================
# repair.tcl
# laypnr settings ahead of clock tree and repair
# ============================================================================

# laypnr buffers nets against crosstalk even without a sign-off aim. No limit
# of the block asks for it, and it costs thousands of buffers, so it is off.
set_signoff_parts -noise_cures 0

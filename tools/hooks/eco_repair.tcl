# ============================================================================
# eco_repair.tcl
# laypnr repair options on a routed database
# ============================================================================

# laypnr's setup repair may move cells along late paths and place a crowded
# die again, and its hold repair pads ends that already meet their margin
# (656 hold buffers over the whole block in a trial of revision 2). On a
# routed database whose start cells must stay, both are turned off.
set ::eco_setup_options {-skip_cell_moves -skip_placing_again}
set ::eco_hold_options  {-hold_missed_only}

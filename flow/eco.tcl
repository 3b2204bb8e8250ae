# ============================================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clocks.tcl
load_stage route {slow fast}
dont_use_cells
run_hook repair

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set dir [stage_dir eco]

# ---------------------------------------------------------------- hold repair on extracted wires
# Only hold is repaired here. Setup met on the core paths after routing, and
# the paths that still miss are the scan crossings into the firmware
# domain, on which setup repair resized thousands of cells in vain. The
# wires are extracted after the incremental session is opened, so that the
# repair reads them and not estimates.
set eco_hold_margin 5.0

remove_fillers
global_route -start_incremental -allow_congestion
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
  # Sign-off's own extraction of the routed stage, one file a corner
  read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
  read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
} else {
  extract_wires $dir
}

# The memories' taps on extracted wires, then hold in the scan mode and in
# the functional mode. The scan constraints go first, into the session's
# first mode, which set_mode then gives to the functional ones.
read_constraints 1 $::env(SCAN_SDC_FILES)
trim_macro_taps $tap_masters $tap_first_masters $tap_tolerance $tap_max_slew $dir/macro_trim.rpt
repair_timing -hold -hold_margin $eco_hold_margin
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $dir/hold_scan.rpt
report_worst_slack -min >> $dir/hold_scan.rpt
set_mode func
read_constraints 1
repair_timing -hold -hold_margin $eco_hold_margin

# Hold buffers can be left driving more than their Liberty limit (run 25: a
# hold buffer at 23.7 fF against 23.0 at the fast corner), so the electrical
# limits are repaired after them, and hold once more.
repair_design
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental

# ---------------------------------------------------------------- route the changes
# Wires of untouched nets stay. Only the nets of new and moved cells are
# routed again.
detailed_route -output_drc $dir/drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer -verbose 1
check_antennas -report_file $dir/antenna.rpt

filler_placement $fill_masters
global_connect
check_placement -verbose -report_file_name $dir/check_placement.rpt

save_stage eco
write_verilog -remove_cells [concat $fill_masters $tap_master] $dir/$design_name.v

# ---------------------------------------------------------------- routed timing
extract_wires $dir
write_timing_reports $dir

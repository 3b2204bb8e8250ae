# ============================================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage route {slow fast}
read_constraints 1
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

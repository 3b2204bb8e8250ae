# ============================================================================
# groute.tcl
# Global route and timing repair on routed wires
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage cts {slow fast}
read_constraints 1
dont_use_cells
run_hook repair

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_wire_rc -clock -layer $clock_estimate_layer
set dir [stage_dir groute]

# ---------------------------------------------------------------- global route
# Overflow is accepted here so that the congestion map can be read. The
# route stage refuses a map that still has any.
global_route -allow_congestion -verbose \
  -congestion_report_file $dir/congestion.rpt \
  -guide_file $dir/$design_name.guide

# ---------------------------------------------------------------- repair on routed wires
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $groute_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose -report_file_name $dir/check_placement.rpt

# ---------------------------------------------------------------- timing on routes
estimate_parasitics -global_routing
write_timing_reports $dir
set summary [open $dir/summary.rpt a]
puts $summary [format "overflow %d tracks" [congestion_overflow $dir/congestion.rpt]]
close $summary

save_stage groute

# ============================================================================
# groute.tcl
# Global route for congestion and wire parasitics
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage place
read_constraints
dont_use_cells

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set dir [stage_dir groute]

# ---------------------------------------------------------------- global route
# Overflow is accepted here so that the congestion map can be read. Detailed
# routing is not run from this stage.
global_route -allow_congestion -verbose \
  -congestion_report_file $dir/congestion.rpt \
  -guide_file $dir/$design_name.guide

# ---------------------------------------------------------------- timing on routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $dir/setup.rpt
report_checks -path_delay max -group_path_count 200 -slack_max 0 -format end > $dir/endpoints.rpt
report_worst_slack -max > $dir/summary.rpt
report_tns >> $dir/summary.rpt
report_worst_slack -min >> $dir/summary.rpt
report_checks -path_delay max -group_path_count 1 -format end >> $dir/summary.rpt

save_stage groute

# ============================================================================
# route.tcl
# Detailed route, fill and the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage groute {slow fast}
read_constraints 1
dont_use_cells

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set dir [stage_dir route]

# ---------------------------------------------------------------- V7 enclosure
# The grid builder gives its V7 arrays no M7 enclosure (the kit's via rule
# asks for none): the array's own M7 ends flush with its first and last
# cut. With the 0.8 um M8 mesh the arrays hold up to ten cuts, and sign-off's
# DRC on layout run 30 flagged end cuts of 21 arrays in its sample of
# windows (V7.M7.EN.1, 11 nm on two opposite sides). Each array gets an M7
# pad of its own width that runs 11 nm past both end cuts. The pads are
# added here and not with the grid, because any change of the grid's
# database draws the placement anew (run 31: 62 tracks of overflow).
foreach net [list $supply_power $supply_ground] {
  puts "route: [pad_via_arrays $net M7 $v7_enclosure] M7 pads under the V7 arrays of $net"
}

# ---------------------------------------------------------------- global route
# The guides are made again from the repaired placement. Detailed routing
# starts only from a map without overflow, unless a run names the overflow
# it accepts in ROUTE_OVERFLOW_ALLOWED.
global_route -allow_congestion -congestion_report_file $dir/congestion.rpt \
  -guide_file $dir/$design_name.guide
set overflow [congestion_overflow $dir/congestion.rpt]
set allowed  [expr {[info exists ::env(ROUTE_OVERFLOW_ALLOWED)] ? $::env(ROUTE_OVERFLOW_ALLOWED) : 0}]
if {$overflow > $allowed} {
  error "route: global route leaves $overflow tracks of overflow, see $dir/congestion.rpt"
}
puts "route: global route leaves $overflow tracks of overflow, $allowed accepted"

# ---------------------------------------------------------------- detailed route
detailed_route -output_drc $dir/drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer -verbose 1

# ASAP7 has no antenna rules, so this check can find nothing. It is kept so
# that the report exists for every layout.
check_antennas -report_file $dir/antenna.rpt

# ---------------------------------------------------------------- fill
# Every row is filled and the taps stay where they are
filler_placement $fill_masters
global_connect
check_placement -verbose -report_file_name $dir/check_placement.rpt

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage route
write_verilog -remove_cells [concat $fill_masters $tap_master] $dir/$design_name.v

# ---------------------------------------------------------------- routed timing
extract_wires $dir
write_timing_reports $dir

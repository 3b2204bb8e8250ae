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
# Sign-off's extraction read the fast corner's hold 1.5 ps below the flow's
# in run 33 (+8.2 against +9.7 ps on the skid registers of the pass-through
# stage), so the repair aims above the +9.2 ps of the signed-off run 32.
set eco_hold_margin 12.0
set eco_port_buffer BUFx4f_ASAP7_75t_L
set eco_setup_margin 10.0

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

# Clock buffers over the slew target on the routed wires (run 26: one at
# 81 ps above the spill engine's AXI4 address registers, which arrived
# 47 ps after the mean of clk) get the next size up, before the memory
# taps are trimmed against the registers' arrivals.
upsize_slow_clock_buffers $clock_buffers $clock_max_slew $dir/clock_upsize.rpt
trim_macro_taps $tap_masters $tap_first_masters $tap_tolerance $tap_max_slew $dir/macro_trim.rpt
repair_timing -hold -hold_margin $eco_hold_margin
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $dir/hold_scan.rpt
report_worst_slack -min >> $dir/hold_scan.rpt
set_mode func
read_constraints 1
repair_timing -hold -hold_margin $eco_hold_margin

# ---------------------------------------------------------------- port buffers
# Every port that switches must meet a buffer, so that its load and drive
# are known to the next level. Remapping and repair before this stage leave
# some port nets on logic: in run 26 sign-off's electrical check found 50
# ports on logic gates. Each such port gets a buffer of its own beside its
# pin, strong enough to drive the wire into the core: an input's
# buffer drives all of the port net's loads, and an output's buffer takes
# the old driver and drives the port. Hold buffers count as buffers; the
# clock ports have the root buffers of their trees.
proc is_buffer {iterm} {
  set name [[[$iterm getInst] getMaster] getName]
  return [expr {[string match BUF* $name] || [string match HB* $name]}]
}

proc buffer_bare_ports {master report_file} {
  set block [ord::get_db_block]
  set report [open $report_file w]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [get_clocks -quiet $name] ne ""} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![is_buffer $iterm]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set box [$bterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set buffer [insert_buffer -buffer_cell $master -net [get_nets -of_objects [get_ports $name]] \
      -location [list $x $y] -buffer_name port_buffer -net_name port_net]
    puts $report "$name [$bterm getIoType] [get_full_name $buffer]"
    incr count
  }
  close $report
  puts "eco: $count ports given a buffer"
}

buffer_bare_ports $eco_port_buffer $dir/port_buffers.rpt

# The port buffers add delay to the port paths, some of which carry hold
# buffers from earlier stages. Setup is repaired once more here, without
# taking buffers out, so that the hold buffers stay.
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal

# Hold buffers can be left driving more than their Liberty limit (run 25: a
# hold buffer at 23.7 fF against 23.0 at the fast corner; run 33: three at
# up to 0.329 ns of slew against 0.32 at the slow corner by sign-off's
# extraction), so the electrical limits are repaired after them with a
# margin, and again after the last hold repair, whose new buffers the
# first pass has not seen.
set eco_slew_margin 10
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -hold -hold_margin $eco_hold_margin
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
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

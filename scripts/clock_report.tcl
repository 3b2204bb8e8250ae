# ============================================================================
# clock_report.tcl
# Clock arrivals at port registers and memories
# ============================================================================

source flow/setup.tcl
source flow/clocks.tcl

set stage [expr {[info exists env(CLOCK_STAGE)] ? $env(CLOCK_STAGE) : "cts"}]
set out   [expr {[info exists env(CLOCK_REPORT)] ? $env(CLOCK_REPORT) : "$build_dir/$stage/clock.rpt"}]

load_stage $stage {slow fast}
read_constraints 1
set_wire_rc -clock -layer $clock_estimate_layer
switch -- $stage {
  cts     { estimate_parasitics -placement }
  groute  { estimate_parasitics -global_routing }
  default {
    # The timer sees an extraction only once it is read back
    extract_wires [stage_dir checks/clock_$stage]
  }
}

set corners  {slow fast}
set failures 0
set report   [open $out w]

proc line {format args} {
  puts $::report [format $format {*}$args]
}

proc result {good} {
  if {!$good} {
    incr ::failures
    return FAIL
  }
  return ok
}

# ---------------------------------------------------------------- port registers
# Registers that a data port reaches or that reach one. Each must lie within
# 5% of the period or 30 ps of the mean arrival over all registers of its
# clock, whichever is wider, at every corner.
set port_patterns {wr_* pt_* pr_* axi_* reg_*}
set port_ends {}
foreach pattern $port_patterns {
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells]
  }
  foreach cell $cells {
    set name [get_full_name $cell]
    if {$name ne ""} {
      dict set port_ends $name 1
    }
  }
}

line "%-7s %-5s %-15s %6s %9s %9s %9s %9s %7s  %s" clock corner registers count \
  "min(ps)" "mean(ps)" "max(ps)" "off(ps)" limit result
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set period [get_property [get_clocks $clock] period]
  set limit  [expr {max(0.05 * $period, 30.0)}]
  set sinks  [register_sinks $clock]
  foreach corner $corners {
    set all {}
    set ports {}
    foreach sink $sinks {
      set pin [lindex $sink 0]
      set arrival [clock_arrival $pin $clock $corner]
      lappend all $arrival
      if {[dict exists $port_ends [get_full_name [$pin instance]]]} {
        lappend ports $arrival
      }
    }
    set mean [mean $all]
    line "%-7s %-5s %-15s %6d %9.1f %9.1f %9.1f %9s %7s  %s" $clock $corner all [llength $all] \
      [tcl::mathfunc::min {*}$all] $mean [tcl::mathfunc::max {*}$all] - - -
    if {[llength $ports] == 0} {
      line "%-7s %-5s %-15s %6d %9s %9s %9s %9s %7s  %s" $clock $corner "on port paths" 0 - - - - - -
      continue
    }
    set low  [tcl::mathfunc::min {*}$ports]
    set high [tcl::mathfunc::max {*}$ports]
    set off  [expr {max($high - $mean, $mean - $low)}]
    line "%-7s %-5s %-15s %6d %9.1f %9.1f %9.1f %9.1f %7.1f  %s" $clock $corner "on port paths" \
      [llength $ports] $low [mean $ports] $high $off $limit [result [expr {$off <= $limit}]]
  }
}

# ---------------------------------------------------------------- memories
# Each memory's clock must arrive within 20 ps of the mean arrival of the
# registers around its clock pin, at every corner.
set macro_limit 20.0
puts $report ""
line "%-44s %-5s %6s %9s %9s %7s %7s  %s" memory corner near "mean(ps)" "macro(ps)" gap limit result
foreach entry [macro_clock_pins] {
  lassign $entry inst iterm
  set name [$inst getName]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    line "%-44s %-5s %6s %9s %9s %7s %7.1f  %s" $name - - - - - $macro_limit [result 0]
    continue
  }
  set pin [sta_pin $iterm]
  set clock ""
  foreach candidate [lmap clock [all_clocks] {get_name $clock}] {
    if {![catch {clock_arrival $pin $candidate slow}]} {
      set clock $candidate
    }
  }
  if {$clock eq ""} {
    line "%-44s %-5s %6s %9s %9s %7s %7.1f  %s" $name - - - - - $macro_limit [result 0]
    continue
  }
  lassign [iterm_point $iterm] x y
  set near [sinks_near [register_sinks $clock] $x $y $macro_radius $macro_neighbours]
  foreach corner $corners {
    set mean [mean [lmap sink $near {clock_arrival [lindex $sink 0] $clock $corner}]]
    set arrival [clock_arrival $pin $clock $corner]
    set gap [expr {$arrival - $mean}]
    line "%-44s %-5s %6d %9.1f %9.1f %7.1f %7.1f  %s" $name $corner [llength $near] $mean $arrival \
      $gap $macro_limit [result [expr {abs($gap) <= $macro_limit}]]
  }
}
close $report

set file [open $out]
puts -nonewline [read $file]
close $file
if {$failures > 0} {
  puts "clock_report: $failures checks fail, $out"
  exit 1
}
puts "clock_report: pass, $out"

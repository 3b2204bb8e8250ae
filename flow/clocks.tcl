# ============================================================================
# clocks.tcl
# Clock arrivals, register neighbourhoods and macro clock taps
# ============================================================================

# ---------------------------------------------------------------- arrivals
# Rising-edge arrival at a clock pin, midway between early and late, in ps
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clocks: no arrival of $clock at [get_full_name $pin] ($corner)"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ---------------------------------------------------------------- sinks
proc iterm_point {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Clock pins of the registers (no macros, no clock gates) of one clock, as
# {sta_pin iterm x y} entries
proc register_sinks {clock} {
  set block [ord::get_db_block]
  set sinks {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend sinks [list $pin $iterm {*}[iterm_point $iterm]]
  }
  return $sinks
}

# Registers within radius of a point. The radius doubles until at least
# count registers are found.
proc sinks_near {sinks x y radius count} {
  while {1} {
    set near {}
    foreach sink $sinks {
      lassign $sink pin iterm sink_x sink_y
      if {hypot($sink_x - $x, $sink_y - $y) <= $radius} {
        lappend near $sink
      }
    }
    if {[llength $near] >= $count || [llength $near] == [llength $sinks]} {
      return $near
    }
    set radius [expr {2 * $radius}]
  }
}

# Macro clock pins as {instance iterm clock}
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [list $inst [$inst findITerm $::macro_clock_pin]]
    }
  }
  return $pins
}

proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "clocks: no timing pin $name"
  }
  return $pin
}

# A net of the tree that reaches the clock port through buffers alone, and
# that port's own clock if one is named. A memory must never be fed from
# behind a clock gate.
proc ungated {net buffers {clock ""}} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {$clock eq "" || [[lindex [$net getBTerms] 0] getName] eq $clock}]
    }
    set driver [net_driver_iterm $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $buffers} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Buffers between the clock port and a net of the ungated tree
proc clock_depth {net} {
  set depth 0
  while {[llength [$net getBTerms]] == 0} {
    set net [[[[net_driver_iterm $net] getInst] findITerm A] getNet]
    incr depth
  }
  return $depth
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

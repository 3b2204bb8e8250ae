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

# ---------------------------------------------------------------- slew
# Buffers of the clock trees (on nets of the clock type; data buffers share
# their sizes) whose output slew at the slow corner exceeds max_slew (ps)
# get the next larger size of the list, until they meet it or are the
# largest. The list is ordered from small to large.
proc upsize_slow_clock_buffers {masters max_slew report_file} {
  set report [open $report_file w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    set at [lsearch -exact $masters $name]
    if {$at < 0 || [[$inst findITerm Y] getNet] eq "NULL"
        || [[[$inst findITerm Y] getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set pin [sta_pin [$inst findITerm Y]]
    set before [pin_slew $pin slow]
    set slew $before
    while {$slew > $max_slew && $at < [llength $masters] - 1} {
      incr at
      $inst swapMaster [find_master [lindex $masters $at]]
      set slew [pin_slew $pin slow]
    }
    if {[[$inst getMaster] getName] ne $name} {
      puts $report [format "%-32s %-22s %7.1f ps  %-22s %7.1f ps" [$inst getName] $name $before \
        [[$inst getMaster] getName] $slew]
      incr count
    }
  }
  close $report
  puts "clocks: $count clock buffers upsized for slew"
}

# ---------------------------------------------------------------- tap trim
# On the routed design, each memory's tap buffer is given the size and
# flavour that bring the memory's clock nearest the mean arrival of the
# registers around its pin, at both corners, with extracted wires. A swap
# keeps the tap's pins and wires, so the wires read are the routed ones.
# Where the registers around a memory sit behind clock gates, the best size
# is still early by more than the tolerance: a second buffer then goes
# between the tap and the memory, and both sizes are chosen together. Only
# the short net to the memory pin changes, so the register leaf that feeds
# the tap keeps its extracted wires. A choice whose clock slew at the
# memory pin or between the two buffers exceeds max_slew (ps, slow corner)
# is passed by. The registers' arrivals don't depend on the tap.
proc pin_slew {pin corner} {
  with_output_to_variable text [list report_slews -scene $corner -digits 3 $pin]
  set values {}
  foreach {- value} [regexp -all -inline {[:\s](-?[0-9]+\.[0-9]+)} $text] {
    lappend values $value
  }
  if {[llength $values] == 0} {
    error "clocks: no slew at [get_full_name $pin] ($corner)"
  }
  return [tcl::mathfunc::max {*}$values]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "clocks: no cell $name"
  }
  return $master
}

# Gaps at both corners and the worst slew of the tap's output nets, for the
# memory pin given, as {slow fast slew}
proc tap_result {pin clock target slew_pins} {
  set result {}
  foreach corner {slow fast} {
    lappend result [expr {[clock_arrival $pin $clock $corner] - [dict get $target $corner]}]
  }
  lappend result [tcl::mathfunc::max {*}[lmap slew_pin $slew_pins {pin_slew $slew_pin slow}]]
  return $result
}

proc tap_worse {a b} {
  lassign $a a_slow a_fast
  lassign $b b_slow b_fast
  return [expr {max(abs($a_slow), abs($a_fast)) > max(abs($b_slow), abs($b_fast)) + 0.5}]
}

proc trim_macro_taps {tap_masters first_masters tolerance max_slew report_file {refeed 0}} {
  set block [ord::get_db_block]
  set report [open $report_file w]
  puts $report [format "%-44s %-5s %8s %8s  %-42s %8s %8s %8s" macro clock \
    "was slow" "was fast" "first > tap" "slow" "fast" "slew"]
  set sinks_by_clock {}
  foreach entry [macro_clock_pins] {
    lassign $entry inst iterm
    set net [$iterm getNet]
    if {$net eq "NULL" || [set driver [net_driver_iterm $net]] eq ""} {
      error "clocks: [$inst getName] has no clock tap"
    }
    set tap [$driver getInst]
    set pin [sta_pin $iterm]
    set clock ""
    foreach candidate [lmap clock [all_clocks] {get_name $clock}] {
      if {![catch {clock_arrival $pin $candidate slow}]} {
        set clock $candidate
      }
    }
    if {$clock eq ""} {
      error "clocks: no clock reaches [$inst getName]"
    }
    if {![dict exists $sinks_by_clock $clock]} {
      dict set sinks_by_clock $clock [register_sinks $clock]
    }
    lassign [iterm_point $iterm] x y
    set near [sinks_near [dict get $sinks_by_clock $clock] $x $y $::macro_radius $::macro_neighbours]
    set target {}
    foreach corner {slow fast} {
      dict set target $corner [mean [lmap sink $near {clock_arrival [lindex $sink 0] $clock $corner}]]
    }

    # One buffer: sizes of the tap
    set original [$tap getMaster]
    set was [tap_result $pin $clock $target [list $pin]]
    set best [list {*}$was "" $original]
    if {[lindex $was 2] > $max_slew} {
      # Any size within the slew limit is better
      set best [list 1e9 1e9 [lindex $was 2] "" $original]
    }
    foreach name $tap_masters {
      $tap swapMaster [find_master $name]
      set result [tap_result $pin $clock $target [list $pin]]
      if {[lindex $result 2] <= $max_slew && [tap_worse $best $result]} {
        set best [list {*}$result "" [$tap getMaster]]
      }
    }
    lassign $best slow fast

    # Before routing, a tap that stays late by more than the tolerance may
    # move one level up the tree, onto the input net of the buffer that
    # feeds it, with the wires estimated again.
    if {$refeed && min($slow, $fast) > $tolerance} {
      set feed [[$tap findITerm A] getNet]
      set upper [net_driver_iterm $feed]
      if {$upper ne "" && [[[$upper getInst] getMaster] getName] in $::clock_buffers} {
        set upper_net [[[$upper getInst] findITerm A] getNet]
        set kept [$tap getMaster]
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect $upper_net
        estimate_parasitics -placement
        set moved 0
        foreach name $tap_masters {
          $tap swapMaster [find_master $name]
          set result [tap_result $pin $clock $target [list $pin]]
          if {[lindex $result 2] <= $max_slew && [tap_worse $best $result]} {
            set best [list {*}$result "" [$tap getMaster]]
            set moved 1
          }
        }
        if {!$moved} {
          [$tap findITerm A] disconnect
          [$tap findITerm A] connect $feed
          $tap swapMaster $kept
          estimate_parasitics -placement
        }
      }
      lassign $best slow fast
    }

    # Two buffers, where one leaves the memory early
    if {max(abs($slow), abs($fast)) > $tolerance && $slow < 0 && $fast < 0} {
      set second [odb::dbInst_create $block [find_master [lindex $tap_masters 0]] [$tap getName]_second]
      set second_net [odb::dbNet_create $block [$net getName]_second]
      $second_net setSigType CLOCK
      $second setLocation {*}[$tap getLocation]
      $second setPlacementStatus PLACED
      $iterm disconnect
      [$second findITerm A] connect $net
      [$second findITerm Y] connect $second_net
      $iterm connect $second_net
      set slew_pins [list $pin [get_pins [$second getName]/A]]
      foreach first $first_masters {
        $tap swapMaster [find_master $first]
        foreach name $tap_masters {
          $second swapMaster [find_master $name]
          set result [tap_result $pin $clock $target $slew_pins]
          if {[lindex $result 2] <= $max_slew && [tap_worse $best $result]} {
            set best [list {*}$result [$tap getMaster] [$second getMaster]]
          }
        }
      }
      if {[lindex $best 3] eq ""} {
        # The second buffer gained nothing
        $iterm disconnect
        odb::dbInst_destroy $second
        odb::dbNet_destroy $second_net
        $iterm connect $net
      } else {
        $second swapMaster [lindex $best 4]
        $tap swapMaster [lindex $best 3]
      }
    }
    lassign $best slow fast slew first last
    if {$first eq ""} {
      $tap swapMaster $last
      set chain [$last getName]
    } else {
      set chain "[$first getName] > [$last getName]"
    }
    # A routed net whose ends changed is routed again
    if {$first ne "" || $last ne $original} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts $report [format "%-44s %-5s %8.1f %8.1f  %-42s %8.1f %8.1f %8.1f" [$inst getName] $clock \
      [lindex $was 0] [lindex $was 1] $chain $slow $fast $slew]
  }
  close $report
}

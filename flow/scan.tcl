# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ============================================================================

# ---------------------------------------------------------------- netlist queries
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_flop {inst} {
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] eq "CLK"} {
      return [expr {[$master getType] eq "CORE" && ![string match ICG* [$master getName]]}]
    }
  }
  return 0
}

proc is_single_input {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      if {![is_single_input $inst]} {
        return ""
      }
      set iterm [input_iterm $inst]
    }
  }
  return ""
}

# Flops on the D side of a pin, through buffers and inverters only
proc source_flops {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return [list $inst]
    }
    if {![is_single_input $inst]} {
      return {}
    }
    set net [[input_iterm $inst] getNet]
  }
  return {}
}

# Reset synchronizer flops: the flops reached from a reset port through
# buffers, inverters and the synchronizer's own stages.
proc reset_sync_flops {} {
  set block [ord::get_db_block]
  set found {}
  foreach port $::reset_ports {
    set nets [list [[$block findBTerm $port] getNet]]
    for {set stage 0} {$stage <= $::reset_sync_stages && [llength $nets] > 0} {incr stage} {
      set next {}
      while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
            if {$stage < $::reset_sync_stages && $inst ni $found} {
              lappend found $inst
              lappend next [[$inst findITerm QN] getNet]
            }
          } elseif {[is_single_input $inst] && ![is_flop $inst]} {
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend nets [$out getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return $found
}

# ---------------------------------------------------------------- flop swap
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set keep [reset_sync_flops]
  if {[llength $keep] != [llength $::reset_ports] * $::reset_sync_stages} {
    error "scan: found [llength $keep] reset synchronizer flops, expected\
      [expr {[llength $::reset_ports] * $::reset_sync_stages}]"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    if {![is_flop $inst] || $inst in $keep} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> base suffix]
        || ![dict exists $::scan_twins $base]} {
      if {[string match DLL* $master] || [string match DHL* $master]} {
        error "scan: latch [$inst getName] ($master) has no scan twin"
      }
      error "scan: flop [$inst getName] ($master) has no scan twin"
    }
    set twin [$db findMaster [dict get $::scan_twins $base]$suffix]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped, [llength $keep] synchronizer flops kept"
  return $swapped
}

# ---------------------------------------------------------------- chain order
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# First stages of synchronizers: a flop fed straight from a flop of another
# clock. A chain must not end on one.
proc is_first_stage {inst domains} {
  set own [dict get $domains $inst]
  foreach source [source_flops [$inst findITerm D]] {
    if {[dict exists $domains $source] && [dict get $domains $source] ne $own} {
      return 1
    }
  }
  return 0
}

proc end_off_first_stage {segment domains} {
  for {set index [expr {[llength $segment] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $segment $index]
    if {![is_first_stage $inst $domains]} {
      return [concat [lreplace $segment $index $index] [list $inst]]
    }
  }
  error "scan: every flop of a chain end is a synchronizer's first stage"
}

# Loop through one region: up its west half, down its east half.
proc loop_order {flops} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set points {}
  foreach inst $flops {
    lappend points [list $inst {*}[center $inst]]
  }
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set west [lsort -integer -index 2 [lrange $points 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $points $half end]]
  set order {}
  foreach point [concat $west $east] {
    lappend order [lindex $point 0]
  }
  return $order
}

# Columns by x, then rows by y, each cut to the lengths asked for
proc region_split {flops sizes columns} {
  set points {}
  foreach inst $flops {
    lappend points [list $inst {*}[center $inst]]
  }
  set points [lsort -integer -index 1 $points]
  set rows [expr {[llength $sizes] / $columns}]
  set regions {}
  set start 0
  for {set column 0} {$column < $columns} {incr column} {
    set column_sizes [lrange $sizes [expr {$column * $rows}] [expr {($column + 1) * $rows - 1}]]
    set width [tcl::mathop::+ {*}$column_sizes]
    set strip [lsort -integer -index 2 [lrange $points $start [expr {$start + $width - 1}]]]
    incr start $width
    set offset 0
    foreach size $column_sizes {
      set region {}
      foreach point [lrange $strip $offset [expr {$offset + $size - 1}]] {
        lappend region [lindex $point 0]
      }
      lappend regions $region
      incr offset $size
    }
  }
  return $regions
}

# ---------------------------------------------------------------- stitching
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The chain end takes over the port's driver through an AND gate with
# scan_en, so that the scan output stays at 0 in functional mode and carries
# no path there. A buffer on the port keeps its place and changes input,
# anything else (a tie cell) is cut off the port.
proc drive_port {port net} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set enable_net [[$block findBTerm scan_en] getNet]
  set name [string map {[ _ ] {}} $port]
  set gate_net [odb::dbNet_create $block "${name}_gated"]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_gate] "${name}_gate"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $enable_net
  [$gate findITerm Y] connect $gate_net

  set driver [net_driver $port_net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    connect_pin [$driver getInst] A $gate_net
    return
  }
  if {$driver ne ""} {
    $driver disconnect
  }
  set master [[ord::get_db] findMaster $::port_buffer]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_[$port_net getId]"]
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $port_net
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set flops [scan_flops]
  set domains {}
  set counts {}
  foreach inst $flops {
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "scan: no clock port found behind [$inst getName]"
    }
    dict set domains $inst $root
    dict incr counts $root
  }
  set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  puts "scan: flops by clock: $counts"

  # Chain lengths, with the other clocks' flops at the tail of one chain
  set total [llength $flops]
  set others {}
  foreach inst $flops {
    if {[dict get $domains $inst] ne $main} {
      lappend others $inst
    }
  }
  set base [expr {$total / $::chain_count}]
  set extra [expr {$total % $::chain_count}]
  set sizes {}
  for {set chain 0} {$chain < $::chain_count} {incr chain} {
    lappend sizes [expr {$base + ($chain < $extra)}]
  }
  set tail_chain [expr {$::chain_count - 1}]
  if {[llength $others] >= [lindex $sizes $tail_chain]} {
    error "scan: [llength $others] flops off $main do not fit the tail of one chain"
  }
  lset sizes $tail_chain [expr {[lindex $sizes $tail_chain] - [llength $others]}]

  set main_flops {}
  foreach inst $flops {
    if {[dict get $domains $inst] eq $main} {
      lappend main_flops $inst
    }
  }
  set columns [expr {int(sqrt($::chain_count))}]
  set regions [region_split $main_flops $sizes $columns]

  set scan_en [[$block findBTerm scan_en] getNet]
  set lengths {}
  for {set chain 0} {$chain < $::chain_count} {incr chain} {
    set order [loop_order [lindex $regions $chain]]
    set tail {}
    if {$chain == $tail_chain && [llength $others] > 0} {
      set tail [loop_order $others]
    }

    if {[llength $tail] > 0} {
      set tail [end_off_first_stage $tail $domains]
    } else {
      set order [end_off_first_stage $order $domains]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
      connect_pin $inst SI $previous
      connect_pin $inst SE $scan_en
      set previous [output_net $inst QN]
    }

    # Lockup latch between the clocks, open while the launching clock is low
    if {[llength $tail] > 0} {
      set launch [lindex $order end]
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_master] scan_lockup_$chain]
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block scan_lockup_out_$chain]
      [$latch findITerm Q] connect $previous
      lassign [center [lindex $tail 0]] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      foreach inst $tail {
        connect_pin $inst SI $previous
        connect_pin $inst SE $scan_en
        set previous [output_net $inst QN]
      }
    }
    drive_port "scan_out\[$chain\]" $previous
    lappend lengths [expr {[llength $order] + [llength $tail]}]
  }

  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  puts "scan: $::chain_count chains, lengths $lengths"
  if {$longest - $shortest > $::chain_balance * $longest} {
    error "scan: chains $shortest to $longest flops are not balanced within [expr {100 * $::chain_balance}]%"
  }
}

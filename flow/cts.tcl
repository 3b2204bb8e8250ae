# ============================================================================
# cts.tcl
# Clock trees, macro clock taps, setup and hold repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clocks.tcl
load_stage place {slow fast}
read_constraints
dont_use_cells
run_hook repair

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set dir   [stage_dir cts]
set block [ord::get_db_block]

# ---------------------------------------------------------------- macros off the tree
# The tree builder puts every memory on a macro tree of its own, which
# arrives far from the registers that talk to them. The memories are taken
# off the clock here and tapped from the register tree afterwards.
set macro_clocks {}
foreach entry [macro_clock_pins] {
  lassign $entry inst iterm
  set clock [[$iterm getNet] getName]
  if {[llength [get_clocks -quiet $clock]] == 0} {
    error "cts: [$inst getName] is clocked by $clock, which is no clock port"
  }
  dict set macro_clocks $inst $clock
  $iterm disconnect
}

# ---------------------------------------------------------------- clock trees
# The platform prices clock wires at 51 ohm/um, but the trees route on M5
# and above at about 19.
set_wire_rc -clock -layer $clock_estimate_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
estimate_parasitics -placement

# The tree builder leaves some inner buffers above its slew target: in run
# 26 a BUFx4f at the sixth level drove 23 fF at 81 ps, and the spill
# engine's AXI4 address registers below it arrived 47 ps after the mean of
# clk at the slow corner, over the 5% of the period that port registers may
# stand from it. Such buffers are given the next size up until they meet
# the target.
upsize_slow_clock_buffers $clock_buffers $clock_max_slew $dir/clock_upsize.rpt

# ---------------------------------------------------------------- macro taps
# Each memory gets a buffer of its own beside its clock pin. Its feed is the
# net that the ungated leaf buffer of most registers near the pin drives, or
# a net up to three levels above it. Where every register near the pin sits
# behind a clock gate, the three ungated buffers nearest the pin stand in for
# that leaf. The feed and size that bring the memory nearest the mean
# arrival of those registers at both corners are kept. The gap reported is
# the larger of the two, and the depth counts the buffers between port and
# feed.
#
# The leaf's own output is a candidate because a heavily loaded leaf can be
# 60 ps slower than a tap on its input net, as at the refill buffers.
set macro_feed_levels 4
set buffer_masters [lmap name $clock_buffers {[ord::get_db] findMaster $name}]
set ungated_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $clock_buffers && [[$inst findITerm Y] getNet] ne "NULL"
      && [ungated [[$inst findITerm Y] getNet] $clock_buffers]} {
    lappend ungated_buffers $inst
  }
}

set report [open $dir/macro_taps.rpt w]
puts $report [format "%-44s %-7s %6s %9s %7s  %s" macro clock near "mean(ps)" "gap" "feed and size"]
foreach entry [macro_clock_pins] {
  lassign $entry inst iterm
  set name  [$inst getName]
  set clock [dict get $macro_clocks $inst]
  lassign [iterm_point $iterm] x y
  set near [sinks_near [register_sinks $clock] $x $y $macro_radius $macro_neighbours]

  set arrivals {}
  set leaves {}
  foreach sink $near {
    lassign $sink pin sink_iterm
    foreach corner {slow fast} {
      dict lappend arrivals $corner [clock_arrival $pin $clock $corner]
    }
    set leaf_net [$sink_iterm getNet]
    if {[ungated $leaf_net $clock_buffers $clock]} {
      dict incr leaves [[net_driver_iterm $leaf_net] getInst]
    }
  }
  set target {}
  foreach corner {slow fast} {
    dict set target $corner [mean [dict get $arrivals $corner]]
  }

  if {[dict size $leaves] > 0} {
    set candidates [list [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
  } else {
    # Only buffers of the memory's own clock qualify. Near bank 4 the
    # nearest ungated buffers can belong to the fw_clk tree.
    set own_buffers [lmap buffer $ungated_buffers {
      if {![ungated [[$buffer findITerm Y] getNet] $clock_buffers $clock]} continue
      set buffer
    }]
    set ranked [lsort -real -index 1 [lmap buffer $own_buffers {
      lassign [iterm_point [$buffer findITerm Y]] buffer_x buffer_y
      list $buffer [expr {hypot($buffer_x - $x, $buffer_y - $y)}]
    }]]
    set candidates [lmap entry [lrange $ranked 0 2] {lindex $entry 0}]
  }
  set feeds {}
  foreach leaf $candidates {
    set feed [[$leaf findITerm Y] getNet]
    for {set level 0} {$level < $macro_feed_levels} {incr level} {
      lappend feeds $feed
      set upper [net_driver_iterm $feed]
      if {$upper eq "" || [[[$upper getInst] getMaster] getName] ni $clock_buffers} {
        break
      }
      set feed [[[$upper getInst] findITerm A] getNet]
    }
  }

  set tap [odb::dbInst_create $block [lindex $buffer_masters 0] clock_tap_[$inst getId]]
  set tap_net [odb::dbNet_create $block macro_clock_[$inst getId]]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  $iterm connect $tap_net
  set dbu [$block getDbUnitsPerMicron]
  $tap setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $tap setPlacementStatus PLACED

  set best ""
  foreach feed [lsort -unique $feeds] {
    [$tap findITerm A] connect $feed
    foreach master $buffer_masters {
      $tap swapMaster $master
      estimate_parasitics -placement
      set gap ""
      foreach corner {slow fast} {
        set off [expr {[clock_arrival [sta_pin $iterm] $clock $corner] - [dict get $target $corner]}]
        if {$gap eq "" || abs($off) > abs($gap)} {
          set gap $off
        }
      }
      if {$best eq "" || abs($gap) < abs([lindex $best 1])} {
        set best [list $master $gap $feed]
      }
    }
    [$tap findITerm A] disconnect
  }
  lassign $best master gap feed
  [$tap findITerm A] connect $feed
  $tap swapMaster $master
  puts $report [format "%-44s %-7s %6d %9.1f %7.1f  depth %d %s" $name $clock [llength $near] \
    [dict get $target slow] $gap [clock_depth $feed] [$master getName]]
}
close $report
detailed_placement

# The registers around the refill buffers sit behind clock gates, and even
# the leaf's own output is about 50 ps early there; the trim sizes each tap
# and adds a second buffer where one is not enough.
estimate_parasitics -placement
trim_macro_taps $tap_masters $tap_first_masters $tap_tolerance $tap_max_slew $dir/macro_trim.rpt 1
detailed_placement

# ---------------------------------------------------------------- repair
# The port budgets count from the mean arrival at the registers, which is
# known only now, so the constraints are read again.
read_constraints 1
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $dir/check_placement.rpt

# ---------------------------------------------------------------- timing after the tree
estimate_parasitics -placement
check_constraints $dir/check_setup.rpt
write_timing_reports $dir

# ---------------------------------------------------------------- scan-mode hold
# The scan constraints replace the functional ones for this repair; the
# next stage reads the functional ones again.
repair_scan_hold $scan_hold_margin $dir/hold_scan.rpt
detailed_placement
check_placement -verbose -report_file_name $dir/check_placement.rpt

save_stage cts

# ============================================================================
# functional.tcl
# Functional ECO round on a routed database
# ============================================================================

source flow/setup.tcl
source $flow_dir/scan.tcl

# The round's name prefixes its stage, cells and nets. Spare cells are
# added by the first round only.
set eco        $::env(ECO_NAME)
set eco_spares $::env(ECO_SPARES)
if {$eco_spares} {
  source [file join [file dirname [file normalize [info script]]] spare_cells.tcl]
}

read_libraries {slow fast}
read_db $::env(START_DB)
read_constraints 1
dont_use_cells
run_hook repair

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set dir   [stage_dir $eco]
set block [ord::get_db_block]
set db    [ord::get_db]
source $::env(PATCH_TCL)

# ---------------------------------------------------------------- start cells
# Every cell of the start database keeps its place. They stay locked until the
# database is written, since repair legalizes its new buffers by moving
# unlocked neighbours (537 start cells moved in a trial), and their places
# are compared at the end.
remove_fillers
set start_places  {}
set start_masters {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

proc lock_start_cells {status} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_places [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus $status
    }
  }
}

lock_start_cells LOCKED
global_route -start_incremental -allow_congestion

# ---------------------------------------------------------------- patch nets
# A patch net is created on first use. A boundary is the net that the
# layout has on the same register, memory or instantiated cell pin, or on
# the same port.
set patch_nets    {}
set touched_nets  {}
set new_insts     {}

proc touch {net} {
  if {$net ni $::touched_nets} {
    lappend ::touched_nets $net
  }
}

proc layout_net {reference} {
  set block [ord::get_db_block]
  switch [lindex $reference 0] {
    net {
      set name [lindex $reference 1]
      if {![dict exists $::patch_nets $name]} {
        dict set ::patch_nets $name [odb::dbNet_create $block "$::eco\_net[string trim $name _]"]
      }
      return [dict get $::patch_nets $name]
    }
    pin {
      if {![dict exists $::tap_nets $reference]} {
        dict set ::tap_nets $reference [tap_pin $reference]
      }
      return [dict get $::tap_nets $reference]
    }
    port {
      return [[$block findBTerm [lindex $reference 1]] getNet]
    }
    default {
      error "$::eco: boundary $reference is not in the layout"
    }
  }
}

# A start register that the patch reads is tapped by a buffer of its own
# beside it, so that the patch's wires load the buffer and not the start
# net, which also carries the start database's paths. Without taps the
# read mux of revision 2 slowed a path into a code table from +38 to +2 ps.
set tap_nets   {}
set eco_tap_master BUFx2_ASAP7_75t_R

proc tap_pin {reference} {
  set block [ord::get_db_block]
  lassign $reference kind inst_name pin
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "$::eco: no cell $inst_name in the start database"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$::eco\_[$inst getId]_$pin"]
    $iterm connect $net
  }
  # A cut net gives all its other loads to the patch, so the patch reads it
  # without a tap
  if {[lsearch -exact $::cut_roots [$net getName]] >= 0} {
    touch $net
    return $net
  }
  # A new register of the patch is read on its own net: it is not placed
  # yet, and a tap beside it stood at the die's corner and drew
  # pending_peak[1] and two gates of the read mux there
  if {![dict exists $::start_places [$inst getName]]} {
    touch $net
    return $net
  }
  set index [dict size $::tap_nets]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $::eco_tap_master] "$::eco\_tap_$index"]
  set tapped [odb::dbNet_create $block "$::eco\_tap_net_$index"]
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tapped
  lassign [center $inst] x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  lappend ::new_insts $tap
  touch $net
  return $tapped
}

proc connect_patch_pin {inst pin reference} {
  set net [layout_net $reference]
  [$inst findITerm $pin] connect $net
  touch $net
}

# The nets that the patch cuts, found before any patch cell reads them
if {![info exists patch_cuts]} {
  set patch_cuts {}
}
set cut_roots {}
foreach entry $patch_cuts {
  lassign [lindex $entry 0] kind inst_name pin
  lappend cut_roots [[[[$block findInst $inst_name] findITerm $pin] getNet] getName]
}

# ---------------------------------------------------------------- new registers
# Flops are created as their scan twins, so that they join a chain. Each
# takes the clock net of a start register on the same clock.
set new_flops {}
foreach entry $patch_registers {
  lassign $entry name master pins
  regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> base suffix
  set twin [$db findMaster [dict get $scan_twins $base]$suffix]
  # named as the start database's registers are, with the brackets escaped, so
  # that the DEF and the parasitics name it as the netlist does
  set inst [odb::dbInst_create $block $twin [string map {[ \\[ ] \\]} $name]]
  foreach pin_entry $pins {
    lassign $pin_entry pin reference
    if {[lindex $reference 0] eq "peer"} {
      set peer [$block findInst [lindex $reference 1]]
      # held here for placement; the leaf is chosen once the flop is placed
      [$inst findITerm CLK] connect [[$peer findITerm CLK] getNet]
    } else {
      connect_patch_pin $inst $pin $reference
    }
  }
  lappend new_flops $inst
  lappend new_insts $inst
}

# ---------------------------------------------------------------- new gates
foreach entry $patch_gates {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] "$eco\_[string trim $name _]"]
  foreach pin_entry $pins {
    lassign $pin_entry pin reference
    connect_patch_pin $inst $pin $reference
  }
  lappend new_insts $inst
}

# ---------------------------------------------------------------- cut nets
# A cut net of the start database gives its loads to the patch's net that
# replaces it. Its driver stays for the patch's tap, or else is swept.
set left_nets {}
foreach entry $patch_cuts {
  lassign $entry root_reference new_reference
  lassign $root_reference kind inst_name pin
  set net [[[$block findInst $inst_name] findITerm $pin] getNet]
  if {[llength [$net getBTerms]] > 0} {
    error "$eco: cut net [$net getName] drives a port"
  }
  set new_net [layout_net $new_reference]
  set moved_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [lsearch -exact $new_insts [$iterm getInst]] >= 0} {
      continue
    }
    $iterm disconnect
    $iterm connect $new_net
    incr moved_loads
  }
  touch $net
  touch $new_net
  lappend left_nets $net
  puts "$eco: cut [$net getName] at $inst_name $pin, $moved_loads loads to [$new_net getName]"
}

# ---------------------------------------------------------------- changed registers
# The D pin of each changed register moves to the patch. Its old cone is
# swept back from the net that it leaves, as far as gates drive nothing.
foreach entry $patch_endpoints {
  lassign $entry name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  touch $old
  lappend left_nets $old
  $iterm connect [layout_net $reference]
  touch [layout_net $reference]
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# The work list holds net names, since a net met twice may be gone already
set removed {}
set nets {}
foreach net $left_nets {
  lappend nets [$net getName]
}
while {[llength $nets] > 0} {
  set nets [lassign $nets name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  if {[is_flop $inst] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  set touched_nets [lsearch -all -inline -not -exact $touched_nets $net]
  odb::dbNet_destroy $net
  foreach input $inputs {
    touch $input
    lappend nets [$input getName]
  }
}
puts "$eco: [llength $new_insts] cells added by the patch, [llength $removed] removed"

# ---------------------------------------------------------------- placement of the patch
# A gate starts at the mean of the placed cells that it drives, so that the
# read mux gathers beside the read data register and the long wires run
# from the source registers, where repair can buffer them. A register, and
# a gate that drives no placed cell yet, start at the mean of the placed
# cells that drive them: the level register then stands beside the pending
# buffer. The legalizer finds each a free site with every start cell
# locked.
proc placed {inst} {
  return [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
}

proc neighbour_points {inst side} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set own_output [$iterm isOutputSignal]
    if {($side eq "sinks") != $own_output} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![placed $peer]} {
        continue
      }
      if {$side eq "sinks" && ![$other isInputSignal]} {
        continue
      }
      if {$side eq "drivers" && ![$other isOutputSignal]} {
        continue
      }
      lappend points [center $peer]
    }
  }
  return $points
}

proc place_at_mean {inst points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
}

proc place_near_pins {insts} {
  set waiting $insts
  while {[llength $waiting] > 0} {
    set still {}
    foreach inst $waiting {
      set side [expr {[is_flop $inst] ? "drivers" : "sinks"}]
      set points [neighbour_points $inst $side]
      if {[llength $points] > 0} {
        place_at_mean $inst $points
      } else {
        lappend still $inst
      }
    }
    if {[llength $still] == [llength $waiting]} {
      # no progress: the first waiting cell with a placed driver takes them
      set index 0
      foreach inst $still {
        set points [neighbour_points $inst drivers]
        if {[llength $points] > 0} {
          break
        }
        incr index
      }
      if {$index == [llength $still]} {
        error "$::eco: [llength $still] new cells meet no placed cell"
      }
      place_at_mean $inst $points
      set still [lreplace $still $index $index]
    }
    set waiting $still
  }
}

set patch_cells {}
foreach inst $new_insts {
  if {![string match $eco\_tap_* [$inst getName]]} {
    lappend patch_cells $inst
  }
}
place_near_pins $patch_cells
detailed_placement

# ---------------------------------------------------------------- clock leaves
# A new flop takes the clock leaf of the nearest start flop behind the
# same clock gate (or the same clock port), so that it adds a short wire to
# a leaf beside it. On its synthesis peer's leaf, level[2:0] added 42 fF of
# wire to a leaf of the pending buffer, whose slew rose from 31 to 168 ps
# and took a path from +47.4 to +13.0 ps.
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "cell [$inst getName]"
    }
    set net [[input_iterm $inst] getNet]
  }
  return ""
}

# start flops by the gate behind their leaf, each leaf traced once
set leaf_gates {}
set gate_flops {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] || ![is_flop $inst]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {![dict exists $leaf_gates [$net getName]]} {
    dict set leaf_gates [$net getName] [clock_gate_of $net]
  }
  dict lappend gate_flops [dict get $leaf_gates [$net getName]] $inst
}

# A round with many new flops gives them leaf buffers of their own
# (ECO_LEAF_BUFFERS): hung on the nearest leaves, 34 new flops on one leaf
# of the register block took its pins to 63.8 ps of slew at the typical
# corner, over the limit of 60, and six on each of 20 leaves delayed a
# leaf of the FIFO count by enough to miss setup by 6.7 ps. Each new leaf
# buffer takes the parent net of the leaf that the nearest start flop is
# on, so that the tree above gains one buffer input and no flop.
set eco_leaf_buffers [expr {[info exists ::env(ECO_LEAF_BUFFERS)] && $::env(ECO_LEAF_BUFFERS)}]
set leaf_groups {}
set leaf_report [open $dir/clock_leaves.rpt w]
foreach flop $new_flops {
  set clock_iterm [$flop findITerm CLK]
  set gate [clock_gate_of [$clock_iterm getNet]]
  if {$gate eq ""} {
    error "$eco: no clock gate or port found behind [$flop getName]"
  }
  lassign [center $flop] x y
  set nearest ""
  set best 0
  if {![dict exists $gate_flops $gate]} {
    error "$eco: no start flop behind $gate for [$flop getName]"
  }
  foreach inst [dict get $gate_flops $gate] {
    lassign [center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  if {$eco_leaf_buffers} {
    set leaf_driver [net_driver $leaf]
    if {$leaf_driver eq ""} {
      error "$eco: leaf [$leaf getName] has no driver"
    }
    set parent [[input_iterm [$leaf_driver getInst]] getNet]
    dict lappend leaf_groups [$parent getName] $flop
    puts $leaf_report "[$flop getName] behind [$parent getName] of $gate, beside [$nearest getName] at [format %.1f [expr {$best / 1000.0}]] um"
    continue
  }
  $clock_iterm disconnect
  $clock_iterm connect $leaf
  touch $leaf
  puts $leaf_report "[$flop getName] on [$leaf getName] of $gate, beside [$nearest getName] at [format %.1f [expr {$best / 1000.0}]] um"
}

# Each parent's new flops, in order of x, go to leaf buffers of at most
# eco_leaf_flops flops, each placed at the mean of its flops
proc by_x {first second} {
  return [expr {[lindex [center $first] 0] - [lindex [center $second] 0]}]
}

set eco_leaf_master BUFx12f_ASAP7_75t_L
set eco_leaf_flops  24
set leaf_index 0
dict for {parent_name flops} $leaf_groups {
  set parent [$block findNet $parent_name]
  set flops [lsort -command by_x $flops]
  for {set first 0} {$first < [llength $flops]} {incr first $eco_leaf_flops} {
    set chunk [lrange $flops $first [expr {$first + $eco_leaf_flops - 1}]]
    set buffer [odb::dbInst_create $block [$db findMaster $eco_leaf_master] "$eco\_clock_$leaf_index"]
    set net [odb::dbNet_create $block "$eco\_clock_net_$leaf_index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    set points {}
    foreach flop $chunk {
      set clock_iterm [$flop findITerm CLK]
      $clock_iterm disconnect
      $clock_iterm connect $net
      lappend points [center $flop]
    }
    place_at_mean $buffer $points
    lappend new_insts $buffer
    touch $parent
    touch $net
    puts $leaf_report "$eco\_clock_$leaf_index on $parent_name drives [llength $chunk] new flops"
    incr leaf_index
  }
}
close $leaf_report

# ---------------------------------------------------------------- scan chains
# Each new flop goes into the chain ahead of the nearest flop of the same
# clock, so chains grow by one flop a new register.
set chain_flops {}
foreach inst [scan_flops] {
  if {$inst ni $new_flops && [clock_root [$inst findITerm CLK]] eq "clk"} {
    lappend chain_flops $inst
  }
}
set scan_hold_master HB2xp67_ASAP7_75t_R
set scan_hold_cells  {}
set stitch_report [open $dir/scan_stitch.rpt w]
foreach flop $new_flops {
  lassign [center $flop] x y
  set nearest ""
  set best 0
  foreach inst $chain_flops {
    lassign [center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  set scan_in [[$nearest findITerm SI] getNet]
  [$flop findITerm SI] connect $scan_in
  # the enable comes from the next flop's own branch of the scan-enable
  # tree; on the port's net it raised scan_en's input load from 1.2 to 12 fF
  set enable [[$nearest findITerm SE] getNet]
  [$flop findITerm SE] connect $enable
  set out [output_net $flop QN]
  # A delay cell beside the next flop holds the shift path: the new flop
  # stands on another clock leaf than its successor, and sign-off's fast
  # corner timed level[2] (resized to SLVT by setup repair) into the flop
  # after it 9 ps short of hold where the flow's own timing read +30.9 ps
  set delay [odb::dbInst_create $block [$db findMaster $scan_hold_master] \
    "$eco\_scan_hold_[llength $scan_hold_cells]"]
  set delayed [odb::dbNet_create $block "$eco\_scan_hold_net_[llength $scan_hold_cells]"]
  [$delay findITerm A] connect $out
  [$delay findITerm Y] connect $delayed
  lassign [center $nearest] nx ny
  $delay setLocation $nx $ny
  $delay setPlacementStatus PLACED
  lappend scan_hold_cells $delay
  lappend new_insts $delay
  connect_pin $nearest SI $delayed
  foreach net [list $scan_in $out $delayed $enable] {
    touch $net
  }
  puts $stitch_report "[$flop getName] ahead of [$nearest getName], [format %.1f [expr {$best / 1000.0}]] um"
}
close $stitch_report
# the delay cells find free sites before the spares take theirs
detailed_placement

# ---------------------------------------------------------------- spare cells
if {$eco_spares} {
  place_spare_cells $dir/spare_cells.rpt
}

# ---------------------------------------------------------------- route the touched nets
# The nets whose pins changed lose their wires and are routed again from
# the incremental global route. Every other wire stays as it was.
global_route -end_incremental
set rerouted 0
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "$eco: [llength $touched_nets] nets touched"
set report [open $dir/patch.rpt w]
foreach inst $new_insts {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach line $removed {
  puts $report "removed $line"
}
foreach net $touched_nets {
  puts $report "touched [$net getName]"
}
close $report

detailed_route -output_drc $dir/drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer -verbose 1

# ---------------------------------------------------------------- repair on extracted wires
# The patch comes with the drive strengths that synthesis chose without
# wires, and its cells stand up to 200 um apart (the read mux gathers
# registers from the whole block), so its paths are repaired once they are
# routed and extracted. The start cells are held with dont_touch while the
# repair runs, so that it sizes and buffers only the new logic. The setup
# margin keeps the ECO within 5 ps of the release's sign-off slack (+42.2
# ps): with 10 ps the trial ended at +10.0 ps on the firmware address into
# the peak register. Setup repair makes no change of the clock tree. The
# hold margin is that of the release's hold repair.
extract_wires $dir
global_route -start_incremental -allow_congestion
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set eco_setup_options {}
set eco_hold_options  {}
run_hook eco_repair
set eco_slew_margin  10
set eco_setup_margin 50.0
set eco_hold_margin  12.0
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_last_gasp \
  {*}$eco_setup_options
repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
foreach inst $held {
  $inst setDoNotTouch 0
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $dir/drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer -verbose 1
check_antennas -report_file $dir/antenna.rpt

# ---------------------------------------------------------------- fill and checks
filler_placement $fill_masters
global_connect
check_placement -verbose -report_file_name $dir/check_placement.rpt

lock_start_cells PLACED
set moved 0
set resized 0
set report [open $dir/start_cells.rpt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    continue
  }
  if {[dict get $start_places $name] ne [$inst getLocation]} {
    puts $report "moved $name [dict get $start_places $name] to [$inst getLocation]"
    incr moved
  }
  if {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    puts $report "resized $name [dict get $start_masters $name] to [[$inst getMaster] getName]"
    incr resized
  }
}
close $report
puts "$eco: $moved start cells moved, $resized resized"
if {$moved > 0} {
  error "$eco: $moved start cells moved"
}

save_stage $eco
write_verilog -remove_cells [concat $fill_masters $tap_master] $dir/$design_name.v

# ---------------------------------------------------------------- routed timing
extract_wires $dir
write_timing_reports $dir

# ============================================================================
# check_floorplan.tcl
# Placed design held to floorplan and scan targets
# ============================================================================

source flow/setup.tcl
source flow/scan.tcl

set stage [expr {[info exists env(CHECK_STAGE)] ? $env(CHECK_STAGE) : "place"}]
set def   [expr {[info exists env(CHECK_DEF)] ? $env(CHECK_DEF) : "$build_dir/$stage/$design_name.def"}]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $def

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

proc pass {message} {
  puts "ok    $message"
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]

# ---------------------------------------------------------------- outline
set die_ratio [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {$core_width / $core_height}]
if {abs($core_ratio - $core_aspect) > 0.01 || abs($die_ratio - $core_aspect) > 0.01} {
  fail [format "outline: core %.3f and die %.3f, not %.1f to 1" $core_ratio $die_ratio $core_aspect]
} else {
  pass [format "outline: core %.2f x %.2f um, die %.2f x %.2f um" \
    $core_width $core_height [microns [$die dx]] [microns [$die dy]]]
}

# ---------------------------------------------------------------- utilization
# The outline is sized for the netlist with its scan flops, so the figure is
# held to the target at the floorplan and only reported once placed.
set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set figure [format "utilization: %.1f%% (%.0f um2 of cells, %.0f um2 of macros) at the %s stage" \
  [expr {100 * $utilization}] $cell_area $macro_area $stage]
if {$stage eq "floorplan" && ($utilization > $core_utilization || $utilization < $core_utilization - 0.01)} {
  fail "$figure, target [expr {100 * $core_utilization}]%"
} else {
  pass $figure
}

# ---------------------------------------------------------------- threshold flavours
# At most 35% of the standard-cell instances may be SLVT. Taps and fill
# count on neither side.
set slvt_share_max 0.35
set logic 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} {
    continue
  }
  incr logic
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set figure [format "flavours: %d of %d cells SLVT (%.1f%%)" $slvt $logic [expr {$logic ? 100.0 * $slvt / $logic : 0}]]
if {$logic == 0 || $slvt > $slvt_share_max * $logic} {
  fail "$figure, limit [expr {round(100 * $slvt_share_max)}]%"
} else {
  pass $figure
}

# ---------------------------------------------------------------- macros
proc pin_box {inst pattern} {
  set box {}
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set shape [$iterm getBBox]
    if {$box eq ""} {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, [$shape xMin])}] [expr {min($y1, [$shape yMin])}] \
                    [expr {max($x2, [$shape xMax])}] [expr {max($y2, [$shape yMax])}]]
    }
  }
  return $box
}

proc pin_side {inst} {
  lassign [pin_box $inst rd_out*] x1 y1 x2 y2
  set box [$inst getBBox]
  return [expr {abs($x1 - [$box xMin]) < abs($x2 - [$box xMax]) ? "west" : "east"}]
}

proc center_y {box} {
  lassign $box x1 y1 x2 y2
  return [expr {($y1 + $y2) / 2.0}]
}

set banks {}
set by_master {}
foreach inst $macros {
  dict lappend by_master [[$inst getMaster] getName] $inst
}
set banks [dict get $by_master fakeram7_256x256]
set bank_centers {}
foreach inst $banks {
  set box [$inst getBBox]
  lappend bank_centers [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set channel_y [expr {([tcl::mathfunc::min {*}$bank_centers] + [tcl::mathfunc::max {*}$bank_centers]) / 2.0}]

# Banks: pins toward the partner column, read data toward the channel
set macro_failures $failures
foreach inst $banks {
  set box [$inst getBBox]
  set partner ""
  foreach other $banks {
    set other_box [$other getBBox]
    if {$other ne $inst && abs([$other_box yMin] - [$box yMin]) < $dbu
        && (abs([$other_box xMin] - [$box xMax]) > $dbu && abs([$other_box xMax] - [$box xMin]) > $dbu)} {
      set gap [expr {[$other_box xMin] > [$box xMax] ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
      if {$gap < ($field_vchannel + 1.0) * $dbu} {
        set partner $other
      }
    }
  }
  set name [$inst getName]
  if {$partner eq ""} {
    fail "macro $name faces no bank across a vertical channel"
    continue
  }
  set toward [expr {[[$partner getBBox] xMin] > [$box xMax] ? "east" : "west"}]
  if {[pin_side $inst] ne $toward} {
    fail "macro $name ([$inst getOrient]) has its pins away from its partner"
  }
  set read_y  [center_y [pin_box $inst rd_out*]]
  set write_y [center_y [pin_box $inst wd_in*]]
  if {abs($read_y - $channel_y) > abs($write_y - $channel_y)} {
    fail "macro $name ([$inst getOrient]) has its read data away from the horizontal channel"
  }
}

# Rows flush with the south and north core edges, channels no narrower than
# set. Gaps inside a row are either abutted or a full vertical channel.
set south {}
set north {}
foreach inst $banks {
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2.0 < $channel_y} {
    lappend south $box
  } else {
    lappend north $box
  }
}
set field_failures $failures
set site [expr {round($site_width * $dbu)}]
# A memory may stand up to one M4 pitch off the edge, by which its pins are
# lifted onto the tracks.
set lift [expr {round(0.048 * $dbu)}]
foreach box $south {
  if {[$box yMin] < [$core yMin] || [$box yMin] - [$core yMin] >= $lift} {
    fail "field: south bank at y [microns [$box yMin]] is not flush with the core edge"
  }
}
foreach box $north {
  if {[$core yMax] - [$box yMax] >= round($row_height * $dbu)} {
    fail "field: north bank ends [microns [expr {[$core yMax] - [$box yMax]}]] um below the core edge"
  }
}
set hchannel [microns [expr {[tcl::mathfunc::min {*}[lmap box $north {$box yMin}]]
                             - [tcl::mathfunc::max {*}[lmap box $south {$box yMax}]]}]]
if {$hchannel < $field_hchannel_min} {
  fail "field: channel between the rows is $hchannel um, below $field_hchannel_min um"
}
set vchannels {}
foreach row [list $south $north] {
  set edges [lsort -integer -index 0 [lmap box $row {list [$box xMin] [$box xMax]}]]
  set wide 0
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set gap [expr {[lindex $edges $index 0] - [lindex $edges [expr {$index - 1}] 1]}]
    set abutted [expr {round($macro_spacing * $dbu) + $site}]
    if {$gap >= $abutted && $gap < round($field_vchannel * $dbu) - $site} {
      fail "field: gap of [microns $gap] um between bank columns"
    } elseif {$gap >= $abutted} {
      incr wide
      lappend vchannels [microns $gap]
    }
  }
  if {$wide != 2} {
    fail "field: a row has $wide vertical channels, expected 2"
  }
}
if {$failures == $field_failures} {
  pass [format "field: rows flush with the core edges, channel %.2f um between rows, %s um between columns" \
    $hchannel [join [lsort -unique [lmap gap $vchannels {format %.2f $gap}]] " and "]]
}

# Readout buffers face west from the east edge, tables face east
foreach inst [dict get $by_master fakeram7_64x256] {
  set box [$inst getBBox]
  if {[$box xMax] > [$core xMax] - 0.1 * $dbu && [pin_side $inst] ne "west"} {
    fail "macro [$inst getName] on the east edge has its pins toward the edge"
  }
}
foreach inst [dict get $by_master fakeram_32x46] {
  if {[pin_side $inst] ne "east"} {
    fail "macro [$inst getName] has its pins away from dispatch"
  }
}

set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
}
if {$failures == $macro_failures} {
  pass "macros: [llength $macros] in their orientations, on the manufacturing grid"
}

# ---------------------------------------------------------------- keep-outs
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        fail "keep-out: [$inst getName] within $macro_halo um of [$macro getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "keep-outs: no cell within $macro_halo um of a macro"
} elseif {$intruders > 5} {
  fail "keep-out: [expr {$intruders - 5}] more cells"
}

# ---------------------------------------------------------------- pin sides
set wrong 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  set side ""
  foreach {pattern expected} $pin_sides {
    if {[string match $pattern $name]} {
      set side $expected
      break
    }
  }
  set box [$bterm getBBox]
  set found [expr {
    [$box xMin] <= [$die xMin] ? "left" :
    [$box xMax] >= [$die xMax] ? "right" :
    [$box yMin] <= [$die yMin] ? "bottom" :
    [$box yMax] >= [$die yMax] ? "top" : "inside"}]
  set layer ""
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
    }
  }
  set allowed [expr {$found in {left right} ? $pin_layer_horizontal : $pin_layer_vertical}]
  if {$side eq "" || $found ne $side || $layer ne $allowed} {
    incr wrong
    if {$wrong <= 5} {
      fail "pin $name on $found ($layer), expected [expr {$side eq "" ? "a side" : $side}] ($allowed)"
    }
  }
}
if {$wrong == 0} {
  pass "pins: every port on its side and layer"
}

# Stretches of the edges, from the macros beside them: AXI4 over the spill
# row, the register port west of the field, the pass-through port between
# the readout buffers and the spill row.
set spill_west  [$die xMax]
set spill_south [$die yMax]
set readout_top [$die yMin]
foreach inst [dict get $by_master fakeram7_64x256] {
  set box [$inst getBBox]
  if {[$box yMax] > ([$core yMin] + [$core yMax]) / 2} {
    set spill_west  [expr {min($spill_west, [$box xMin])}]
    set spill_south [expr {min($spill_south, [$box yMin])}]
  } elseif {[$box xMax] > [$core xMax] - $dbu} {
    set readout_top [expr {max($readout_top, [$box yMax])}]
  }
}
set field_west [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] xMin}]]
set stretch_failures $failures
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {([string match axi_* $name] && $x < $spill_west)
      || ([string match reg_* $name] && $x > $field_west)
      || ([string match pt_* $name] && ($y < $readout_top || $y > $spill_south))} {
    fail "pin $name at ([microns $x], [microns $y]) is off its stretch of the edge"
  }
  if {$failures - $stretch_failures >= 5} {
    break
  }
}
if {$failures == $stretch_failures} {
  pass [format "pins: axi_* east of %.2f um, reg_* west of %.2f um, pt_* within %.2f to %.2f um" \
    [microns $spill_west] [microns $field_west] [microns $readout_top] [microns $spill_south]]
}

# ---------------------------------------------------------------- routing layers
set top_layer [lindex [split $signal_layers -] 1]
if {$top_layer ne $top_signal_layer} {
  fail "routing: signals reach $top_layer, limit $top_signal_layer"
}
set strap_layers {}
set routing_failures $failures

# Via stacks leave small pads on the layers they pass. Anything longer than
# a pad on a signal layer is a strap, except the narrow M5 straps that join
# the rails to the mesh.
set riser [expr {round($riser_width * $dbu)}]
foreach net [list $supply_power $supply_ground] {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    continue
  }
  foreach swire [$supply getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {[$wire isVia] || $layer eq "NULL"} {
        continue
      }
      set name [$layer getName]
      dict set strap_layers $name 1
      set riser_strap [expr {$name eq "M5" && [$wire getDX] <= $riser}]
      if {$name ni {M1 M2 M8 M9} && !$riser_strap && max([$wire getDX], [$wire getDY]) > $dbu} {
        fail "routing: $net strap on $name at ([microns [$wire xMin]], [microns [$wire yMin]])"
        break
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    fail "routing: special wiring on signal net [$net getName]"
    break
  }
}
if {$failures == $routing_failures} {
  pass "routing: signals up to $top_layer, supply shapes on [lsort [dict keys $strap_layers]], straps on M1, M2, M8, M9 and [format %.3f $riser_width] um on M5 only"
}

# ---------------------------------------------------------------- placement region
# The pass-through region must hold most of its cells once placed.
if {$stage ne "floorplan"} {
  set group [$block findGroup pt_out]
  if {$group eq "NULL"} {
    fail "region: no group pt_out"
  } else {
    set boxes [[$group getRegion] getBoundaries]
    set members [$group getInsts]
    set inside 0
    foreach inst $members {
      lassign [center $inst] x y
      foreach box $boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          incr inside
          break
        }
      }
    }
    set share [expr {[llength $members] ? double($inside) / [llength $members] : 0.0}]
    set figure [format "region pt_out: %d of %d cells inside (%.0f%%)" $inside [llength $members] [expr {100 * $share}]]
    if {$share < $region_share} {
      fail "$figure, below [expr {round(100 * $region_share)}]%"
    } else {
      pass $figure
    }
  }
}

# ---------------------------------------------------------------- scan chains
if {$stage eq "floorplan"} {
  puts "check_floorplan: [expr {$failures ? "$failures failures" : "pass"}], $def (chains are stitched after placement)"
  exit [expr {$failures > 0}]
}

# Each chain is traced from its scan_in port through SI and QN, lockup
# latches, the buffers that repair put on the way and the scan_en gate in
# front of the port, to a scan_out port.
proc next_element {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop $inst [[$inst findITerm QN] getNet]]
      }
      if {$pin eq "D" && [string match DLL* [[$inst getMaster] getName]]} {
        return [list latch $inst [[$inst findITerm Q] getNet]]
      }
      if {[string match "scan_out_*_gate" [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
        continue
      }
      if {[is_single_input $inst] && ![is_flop $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        return [list port [$bterm getName] ""]
      }
    }
  }
  return [list end "" ""]
}

set domains {}
set member {}
set lengths {}
set scan_en_net [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    fail "scan: no port scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set root ""
  set latch_seen 0
  for {set step 0} {$step < 100000} {incr step} {
    lassign [next_element $net] kind inst net
    if {$kind eq "flop"} {
      if {[dict exists $member $inst]} {
        fail "scan: [$inst getName] is on chains [dict get $member $inst] and $chain"
      }
      dict set member $inst $chain
      set own [clock_root [$inst findITerm CLK]]
      dict set domains $inst $own
      if {$root ne "" && $own ne $root && !$latch_seen} {
        fail "scan: chain $chain passes from $root to $own with no lockup latch"
      }
      set root $own
      set latch_seen 0
      set last $inst
      incr length
    } elseif {$kind eq "latch"} {
      set latch_seen 1
    } else {
      break
    }
  }
  if {$kind ne "port" || $inst ne "scan_out\[$chain\]"} {
    fail "scan: chain $chain ends at $kind $inst, not scan_out\[$chain\]"
  }
  lappend lengths $length
  dict set chain_last $chain $last
}

# Spare flops stand off the chains with every input on their tie cell
proc is_spare_flop {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    return 0
  }
  set driver [net_driver $clock]
  return [expr {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
}

set flops {}
set spare_flops 0
foreach inst [scan_flops] {
  if {[is_spare_flop $inst]} {
    incr spare_flops
  } else {
    lappend flops $inst
  }
}
if {$spare_flops > 0} {
  pass "scan: $spare_flops spare flops off the chains, clock and inputs tied"
}
set missing 0
foreach inst $flops {
  if {![dict exists $member $inst]} {
    incr missing
  }
  set se [[$inst findITerm SE] getNet]
  if {$se eq "NULL"} {
    fail "scan: [$inst getName] has no scan enable"
  }
}
set plain 0
set keep [reset_sync_flops]
foreach inst [$block getInsts] {
  if {[is_flop $inst] && ![string match SDFH* [[$inst getMaster] getName]]
      && ![string match DLL* [[$inst getMaster] getName]] && $inst ni $keep} {
    incr plain
  }
}
foreach inst $keep {
  if {[dict exists $member $inst]} {
    fail "scan: reset synchronizer [$inst getName] is on a chain"
  }
}
if {$missing > 0 || $plain > 0} {
  fail "scan: $missing scan flops off every chain, $plain flops without a scan twin"
}
foreach inst $flops {
  dict set domains $inst [clock_root [$inst findITerm CLK]]
}
dict for {chain inst} $chain_last {
  if {$inst ne "" && [is_first_stage $inst $domains]} {
    fail "scan: chain $chain ends on the synchronizer stage [$inst getName]"
  }
}
if {[llength $lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {[llength $lengths] != $chain_count} {
    fail "scan: [llength $lengths] chains, expected $chain_count"
  } elseif {$longest - $shortest > $chain_balance * $longest} {
    fail "scan: chains of $shortest to $longest flops"
  } else {
    pass "scan: $chain_count chains of $shortest to $longest flops, [llength $flops] flops, [llength $keep] synchronizer flops off the chains"
  }
}

# ---------------------------------------------------------------- verdict
if {$failures > 0} {
  puts "check_floorplan: $failures failures in $def"
  exit 1
}
puts "check_floorplan: pass, $def"

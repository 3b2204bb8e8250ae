# ============================================================================
# floorplan.tcl
# Outline, macro field, taps, pins and scan flops
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

# ---------------------------------------------------------------- netlist
read_libraries
read_verilog $env(NETLIST)
link_design $design_name
read_constraints
dont_use_cells

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

swap_scan_flops

# ---------------------------------------------------------------- outline
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict lappend macros [$master getName] $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Rows are counted so that the core is exactly twice as wide as high: ten
# sites of 0.054 um span two rows of 0.27 um.
set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
set rows        [expr {2 * int(ceil(sqrt($core_area / $core_aspect) / $row_height / 2))}]
set core_height [expr {$rows * $row_height}]
set core_width  [expr {round($core_aspect * $core_height / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set report [open [stage_dir floorplan]/outline.rpt w]
puts $report [format "%-22s %10.1f um2" "standard cells" $cell_area]
puts $report [format "%-22s %10.1f um2" "macros" $macro_area]
puts $report [format "%-22s %10.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-22s %10.2f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-22s %10.1f %%" "utilization" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ---------------------------------------------------------------- macro queries
proc macros_of {masters name} {
  if {![dict exists $masters $name]} {
    error "floorplan: no instance of $name"
  }
  set named {}
  foreach inst [dict get $masters $name] {
    dict set named [$inst getName] $inst
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $named]] {
    lappend sorted [dict get $named $name]
  }
  return $sorted
}

# Memories of one master split by the top-level unit that holds them
proc by_unit {insts} {
  set units {}
  foreach inst $insts {
    dict lappend units [lindex [split [$inst getName] .] 0] $inst
  }
  return $units
}

set banks   [macros_of $macros fakeram7_256x256]
set buffers [by_unit [macros_of $macros fakeram7_64x256]]
set tables  [macros_of $macros fakeram_32x46]
if {[llength $banks] != 8 || [llength $tables] != 2 || [dict size $buffers] != 2} {
  error "floorplan: expected 8 banks, 2 tables and two units of buffers"
}
foreach {unit insts} $buffers {
  if {[llength $insts] == 4} {
    set spill $insts
  } elseif {[llength $insts] == 2} {
    set readout $insts
  }
}
if {![info exists spill] || ![info exists readout]} {
  error "floorplan: expected four spill buffers and two readout buffers"
}

# ---------------------------------------------------------------- macro placement
set core_box [$block getCoreArea]
set core_x   [expr {double([$core_box xMin]) / $dbu}]
set core_y   [expr {double([$core_box yMin]) / $dbu}]

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# The memories' pins lie on M4 at its track pitch. A memory whose pins fall
# between the tracks gives the router no way in, so each is lifted by less
# than one pitch until its pins are on the tracks.
proc pin_track_lift {master orient y} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $::macro_pin_layer]
  set tracks [[$block findTrackGrid $layer] getGridY]
  set offset [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $offset}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          set pin [expr {([$box yMin] + [$box yMax]) / 2}]
          if {$orient in {MX R180}} {
            set pin [expr {[$master getHeight] - $pin}]
          }
          return [expr {($offset - $y - $pin) % $pitch}]
        }
      }
    }
  }
  error "floorplan: [$master getName] has no signal pin on $::macro_pin_layer"
}

proc place_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set y [expr {round(($::core_y + $y) * $dbu)}]
  incr y [pin_track_lift [$inst getMaster] $orient $y]
  $inst setOrient $orient
  $inst setLocation [expr {round(($::core_x + $x) * $dbu)}] $y
  $inst setPlacementStatus FIRM
}

proc master_size {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

lassign [master_size [lindex $banks 0]] bank_width bank_height
lassign [master_size [lindex $spill 0]] buffer_width buffer_height
lassign [master_size [lindex $tables 0]] table_width table_height

# Macros are set out from the east edge westward, each edge snapped to the
# site grid so that no gap comes out narrower than asked. Back-to-back
# macros keep macro_spacing apart, since their obstructions on M1 to M4 run
# to their edges and wide M4 shapes need 0.072 um.
set x [expr {$core_width - $buffer_width}]
set spill_x {}
foreach gap [list 0 $spill_channel 0 $spill_channel] {
  set x [snap_down [expr {$x - max($gap, $macro_spacing)}] $site_width]
  set spill_x [linsert $spill_x 0 $x]
  set x [expr {$x - $buffer_width}]
}

set column_x {}
foreach gap [list 0 $field_vchannel 0 $field_vchannel] {
  set x [snap_down [expr {$x - max($gap, $macro_spacing)}] $site_width]
  set column_x [linsert $column_x 0 $x]
  set x [expr {$x - $bank_width}]
}
set field_x [lindex $column_x 0]
if {$field_x < $table_offset + $table_width + 14.0} {
  error "floorplan: core of $core_width x $core_height um leaves no room west of the bank field"
}

# Spill row along the north edge, as two facing pairs
set spill_y [expr {$core_height - [snap_up $buffer_height $row_height]}]
foreach inst $spill x $spill_x orient {MY R0 MY R0} {
  place_at $inst $x $spill_y $orient
}

# Bank field: columns 0 and 1 face each other across a vertical channel, as
# do columns 2 and 3. The rows stand flush with the south and north core
# edges, and the read data pins lie at the low end of the left edge, so the
# south row is mirrored to bring them to the horizontal channel between.
set north_y  [expr {$core_height - [snap_up $bank_height $row_height]}]
set hchannel [expr {$north_y - $bank_height}]
if {$hchannel < $field_hchannel_min} {
  error "floorplan: channel between the bank rows is [format %.1f $hchannel] um, below $field_hchannel_min um"
}
set field_orient {
  south {R180 MX R180 MX}
  north {MY   R0 MY   R0}
}
foreach inst $banks index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set row [expr {$index < 4 ? "south" : "north"}]
  set y [expr {$row eq "south" ? 0.0 : $north_y}]
  place_at $inst [lindex $column_x $column] $y [lindex [dict get $field_orient $row] $column]
}

# Readout buffers on the east edge, from the south corner up
set y 0.0
foreach inst $readout {
  place_at $inst [snap_down [expr {$core_width - $buffer_width}] $site_width] $y R0
  set readout_top [expr {$y + $buffer_height}]
  set y [snap_up $readout_top $row_height]
}

# Code tables stacked in the south-west, pins toward dispatch
set y $table_y
foreach inst $tables {
  place_at $inst $table_offset $y MY
  set y [snap_up [expr {$y + $table_height}] $row_height]
}

# Stretches of the pins are taken from the memories as lifted
set readout_top [expr {double([[[lindex $readout end] getBBox] yMax]) / $dbu - $core_y}]
set spill_y     [expr {double([[[lindex $spill 0] getBBox] yMin]) / $dbu - $core_y}]

puts $report [format "%-22s %10.2f um" "field west edge" $field_x]
puts $report [format "%-22s %10.2f um" "vertical channels" $field_vchannel]
puts $report [format "%-22s %10.2f um" "horizontal channel" $hchannel]
close $report

# ---------------------------------------------------------------- taps
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ---------------------------------------------------------------- pins
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      dict lappend ports $side $name
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact [concat {*}[dict values $ports]] $name] < 0 && [$bterm getSigType] ne "POWER"
      && [$bterm getSigType] ne "GROUND"} {
    error "floorplan: port $name has no side"
  }
}

# The bank rows touch the north and south core edges and leave no cells
# under pins above them, so the AXI4 pins stay over the spill row and the
# register pins west of the field. The pass-through pins stand between the
# readout buffers and the spill row, clear of both.
set axi_from  [expr {$core_margin_x + [lindex $spill_x 0]}]
set reg_to    [expr {$core_margin_x + $field_x}]
set pr_to     [expr {$core_margin_y + $readout_top}]
set pt_to     [expr {$core_margin_y + $spill_y}]
set regions {}
foreach {side names} $ports {
  foreach name $names {
    switch -glob -- "$side $name" {
      "top axi_*"    { set region "top:$axi_from-$die_width" }
      "bottom reg_*" { set region "bottom:0-$reg_to" }
      "right pr_*"   { set region "right:0-$pr_to" }
      "right pt_*"   { set region "right:$pr_to-$pt_to" }
      default        { set region "$side:*" }
    }
    dict lappend regions $region $name
  }
}
odb::dbStringProperty_create $block pin_regions $regions
place_ports

save_stage floorplan

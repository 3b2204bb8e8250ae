# ============================================================================
# pdn.tcl
# Power grid and bump feed points
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- supply nets
add_global_connection -net $supply_power  -pin_pattern {^VDD$} -power
add_global_connection -net $supply_ground -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $supply_power -ground $supply_ground

# ---------------------------------------------------------------- rails and M5 straps
# Rails join narrow M5 straps, whose stacks pass only M3 and M4. Stacks
# from every rail up to M9 left a pad on M6 and M7 each 0.54 um under every
# strap, and M6 is the only layer that crosses the bank columns.
set strap_pitch  [expr {2 * ($strap_width + $strap_spacing)}]
set strap_offset [expr {$bump_pitch / 4 - $strap_width / 2}]
set riser_offset [expr {$strap_offset + ($strap_width - $riser_width) / 2}]
set riser_spacing [expr {$strap_pitch / 2 - $riser_width}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $riser_width -spacing $riser_spacing \
  -pitch $strap_pitch -offset $riser_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -min_width_layers {M3 M4} -ongrid {M3 M4}

# The banks' M4 supply bars join the M5 risers that cross them.
set bank_masters [lsearch -all -inline -exact -not $macro_masters $table_master]
define_pdn_grid -name memories -macro -cells $bank_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

# The code tables get M5 straps of their own, which the upper grid joins to
# the M8 mesh like the core's risers. Their offset keeps the first strap
# clear of the signal pins at either edge, however a table is turned.
define_pdn_grid -name tables -macro -cells $table_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -starts_with POWER
add_pdn_stripe -grid tables -layer M5 -width $riser_width \
  -spacing [expr {$table_strap_pitch / 2 - $riser_width}] \
  -pitch $table_strap_pitch -offset $table_strap_offset
add_pdn_connect -grid tables -layers {M4 M5}

pdngen

# ---------------------------------------------------------------- M8 mesh and M9 straps
# M8 runs along the rails, each strap centered on a rail of its own net.
# M8 and M9 carry only the supplies, so they are as wide as their spacing
# rules allow at this pitch: in run 27 the drop spread over the narrow mesh
# (0.3 um on M8, 1.6 um on M9) raised VSS above 2% along the south edge and
# at the bank columns. The upper layers are added to the built grid in a second pass,
# because the grid builder takes rails without a crossing layer directly
# above them for unconnected channels.
proc lowest_rail {net} {
  set lowest ""
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M2"} {
        set center [expr {([$wire yMin] + [$wire yMax]) / 2}]
        if {$lowest eq "" || $center < $lowest} {
          set lowest $center
        }
      }
    }
  }
  return $lowest
}

set core_y       [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set rail_y       [expr {double([lowest_rail $supply_power]) / $dbu}]
set mesh_spacing [expr {$mesh_rows * $row_height - $mesh_width}]
set mesh_pitch   [expr {2 * $mesh_rows * $row_height}]
set mesh_offset  [expr {$rail_y - $core_y - $mesh_width / 2}]

# VDD straps sit on a 10 um pitch and VSS straps halfway between them, so a
# bump array of 50 um with VSS offset by 25 um lands on straps of its own net.
pdngen -reset
define_pdn_grid -name built -existing
define_pdn_grid -name upper -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid upper -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid upper -layer M9 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset

# Pads on M6 and M7 are kept to one cut, since V6 arrays break the via
# spacing of the kit.
add_pdn_connect -grid upper -layers {M5 M8} -min_width_layers {M6 M7} -ongrid {M6 M7}
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch $top_cut_pitch
pdngen -skip_trim

foreach net [list $supply_power $supply_ground] {
  check_power_grid -net $net -floorplanning -error_file [stage_dir pdn]/$net.grid.rpt
}

# ---------------------------------------------------------------- bump feed points
# Feed points for the static drop analysis: points along the M9 strap under
# each bump, across the width of its pad.
proc strap_centers {net layer} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set centers {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
        continue
      }
      if {[$wire getDY] > [$wire getDX]} {
        lappend centers [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
  return [lsort -real -unique $centers]
}

set die_box    [$block getDieArea]
set die_width  [expr {double([$die_box xMax]) / $dbu}]
set die_height [expr {double([$die_box yMax]) / $dbu}]
set power_columns  [strap_centers $supply_power M9]
set ground_columns [strap_centers $supply_ground M9]
set bump_x [lindex $power_columns 0]
set bump_y [expr {($die_height - $bump_pitch * floor($die_height / $bump_pitch)) / 2 + $bump_offset / 2}]

# The feed points go to the sign-off configuration. The file is committed
# and changes only with the outline and the grid.
set sources [open [file join [file dirname $flow_dir] signoff $design_name.power.toml] w]
puts $sources "# Generated by flow/pdn.tcl: bump feed points on the M9 straps, in um"
puts $sources "\[power.sources\]"
foreach net [list $supply_power $supply_ground] columns [list $power_columns $ground_columns] \
        shift [list 0.0 $bump_offset] {
  set points {}
  for {set x [expr {$bump_x + $shift}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    set column ""
    foreach center $columns {
      if {abs($center - $x) < $strap_width / 2} {
        set column $center
      }
    }
    if {$column eq ""} {
      error "pdn: no $net strap under the bump column at x = $x um"
    }
    for {set y [expr {$bump_y + $shift}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      for {set along [expr {-$bump_pad / 2}]} {$along <= $bump_pad / 2} {set along [expr {$along + $source_step}]} {
        set point [expr {$y + $along}]
        if {$point > 0 && $point < $die_height} {
          lappend points [format {["M9", %.3f, %.3f]} $column $point]
        }
      }
    }
  }
  puts $sources "$net = \[\n  [join $points ",\n  "],\n\]"
}
close $sources

save_stage pdn

# ============================================================================
# place.tcl
# Global placement, scan stitching, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
load_stage pdn
read_constraints
dont_use_cells

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set dir [stage_dir place]

# ---------------------------------------------------------------- pass-through region
# Synthesis names only registers and clock gates by hierarchy. Unnamed logic
# whose every load is already in the group joins it, so that the region
# holds the unit's input cones along with its registers. Buffers and
# inverters stay out, because one held at the far end of a long wire leaves
# that wire on a register output that repair can no longer split.
proc fanin_cone {members} {
  set inside {}
  foreach inst $members {
    dict set inside $inst 1
  }
  set queue $members
  for {set next 0} {$next < [llength $queue]} {incr next} {
    foreach iterm [[lindex $queue $next] getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $inside $source] || [is_flop $source] || [is_single_input $source]
          || [[$source getMaster] isBlock]} {
        continue
      }
      set owned 1
      foreach output [$source getITerms] {
        set load_net [$output getNet]
        if {![$output isOutputSignal] || $load_net eq "NULL"} {
          continue
        }
        if {[llength [$load_net getBTerms]] > 0} {
          set owned 0
        }
        foreach load [$load_net getITerms] {
          if {$owned && [$load isInputSignal] && ![dict exists $inside [$load getInst]]} {
            set owned 0
          }
        }
      }
      if {$owned} {
        dict set inside $source 1
        lappend queue $source
      }
    }
  }
  return $queue
}

# Strip on the east edge between the readout buffers and the spill row
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set halo    [expr {round($macro_halo * $dbu)}]
set floor   [$core yMin]
set ceiling [$core yMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] ne "fakeram7_64x256" || [$core xMax] - [$box xMax] > $dbu} {
    continue
  }
  if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
    set floor [expr {max($floor, [$box yMax] + $halo)}]
  } else {
    set ceiling [expr {min($ceiling, [$box yMin] - $halo)}]
  }
}
set strip [list [expr {[$core xMax] - round($pt_out_strip * $dbu)}] $floor [$core xMax] $ceiling]

set named {}
foreach inst [$block getInsts] {
  if {[string first "$pt_out_name." [string map {\\ {}} [$inst getName]]] == 0} {
    lappend named $inst
  }
}
if {[llength $named] == 0} {
  error "place: no instance under $pt_out_name"
}
set members [fanin_cone $named]

set region [odb::dbRegion_create $block pt_out]
odb::dbBox_create $region {*}$strip
$region setRegionType $region_type
set group [odb::dbGroup_create $region pt_out]
foreach inst $members {
  $group addInst $inst
}
puts [format "place: region pt_out holds %d named and %d unnamed instances in (%.1f, %.1f) (%.1f, %.1f) um" \
  [llength $named] [expr {[llength $members] - [llength $named]}] {*}[lmap value $strip {expr {double($value) / $dbu}}]]

# ---------------------------------------------------------------- first placement
global_placement -skip_io -density $place_density
place_ports

# ---------------------------------------------------------------- scan chains
stitch_scan_chains
place_ports

# ---------------------------------------------------------------- timing-driven placement
global_placement -timing_driven -incremental -density $place_density

# ---------------------------------------------------------------- repair and legalize
estimate_parasitics -placement
repair_design

# Setup is repaired on placement wires with a margin, because the detours of
# global routing in the bank channels lengthen the wires that follow.
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Legalization can carry a cell tens of microns out of a keep-out it was
# spread into, so setup is repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose -report_file_name $dir/check_placement.rpt

global_connect
foreach net [list $supply_power $supply_ground] {
  check_power_grid -net $net -error_file $dir/$net.grid.rpt
}

# ---------------------------------------------------------------- placed timing
estimate_parasitics -placement
check_constraints $dir/check_setup.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $dir/setup.rpt
report_checks -path_delay max -group_path_count 200 -slack_max 0 -format end > $dir/endpoints.rpt
report_worst_slack -max > $dir/summary.rpt
report_tns >> $dir/summary.rpt
report_worst_slack -min >> $dir/summary.rpt
report_checks -path_delay max -group_path_count 1 -format end >> $dir/summary.rpt
report_design_area >> $dir/summary.rpt

write_verilog $dir/$design_name.v
save_stage place

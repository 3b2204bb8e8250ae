# ============================================================================
# setup.tcl
# Layout settings by stage and loading procedures
# ============================================================================

# ---------------------------------------------------------------- design
set design_name  $::env(DESIGN)
set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir     [file dirname [file normalize [info script]]]

# ---------------------------------------------------------------- libraries
set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavors    {R L SL}
set macro_masters {fakeram7_256x256 fakeram7_64x256 fakeram_32x46}

set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Slow corner only until hold is repaired after the clock tree
set slow_libs {}
foreach vt $vt_flavors {
  foreach group {AO_ OA_ SIMPLE_} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}${vt}VT_SS_nldm_211120.lib.gz
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach master $macro_masters {
  lappend slow_libs $platform_dir/lib/NLDM/$master.lib
}

set site_name    asap7sc7p5t
set row_height   0.270
set site_width   0.054
set supply_power VDD
set supply_ground VSS

# ---------------------------------------------------------------- floorplan
set core_utilization   0.46
set core_aspect        2.0
set core_margin_y      2.16
set core_margin_x      [expr {2 * $core_margin_y}]

set field_vchannel     40.0
set field_hchannel_min 35.0
set spill_channel      15.0
set table_offset       20.0

set macro_halo         2.16

# ---------------------------------------------------------------- taps
set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25

# ---------------------------------------------------------------- pins
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_sides {
  wr_*       left
  pt_*       right
  pr_*       right
  axi_*      top
  reg_*      bottom
  scan_*     bottom
  clk        bottom
  rst_n      bottom
  fw_clk     bottom
  fw_rst_n   bottom
}

# ---------------------------------------------------------------- power grid
set rail_width     0.018
set strap_width    1.600
set strap_spacing  3.400
set mesh_width     0.300
set mesh_rows      5
set bump_pitch     50.0
set bump_offset    25.0
set bump_pad       16.0
set source_step    4.0

# ---------------------------------------------------------------- placement
set place_density  0.60
set setup_margin   20.0

# The pass-through east stage is held in a strip on the east edge beside its
# pins. Global placement treats a region as a fence for other cells too.
set pt_out_name    u_ingress.u_pt_out
set pt_out_strip   30.0
set region_type    SUGGESTED
set region_share   0.90

# ---------------------------------------------------------------- scan
set chain_count    16
set chain_balance  0.10
set lockup_master  DLLx1_ASAP7_75t_R
set port_buffer    BUFx2_ASAP7_75t_R
set reset_ports    {rst_n fw_rst_n}
set reset_sync_stages 3
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# ---------------------------------------------------------------- routing
set signal_layers    M2-M7
set clock_layers     M4-M7
set top_signal_layer M7

# Over the memories M1 to M4 are blocked, so M5 to M7 lose few tracks to
# pin access and vias from below, and global routing holds back less there.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.15 M6 0.15 M7 0.15}

# ---------------------------------------------------------------- procedures
proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach master $::macro_masters {
    read_lef $::platform_dir/lef/$master.lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc stage_dir {stage} {
  file mkdir $::build_dir/$stage
  return $::build_dir/$stage
}

proc load_stage {stage} {
  read_libraries
  read_db [stage_dir $stage]/$::design_name.odb
}

proc save_stage {stage} {
  set dir [stage_dir $stage]
  write_db  $dir/$::design_name.odb
  write_def $dir/$::design_name.def
}

# Names in the constraints that match nothing must stop the flow, so the
# getters are made strict while the files are read.
proc read_constraints {} {
  set ::scan_en_free 1
  set ::clock_tree_built 0
  set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach getter $getters {
    rename ::$getter ::loose_$getter
    proc ::$getter {args} [string map [list GETTER $getter] {
      set found [::loose_GETTER {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "GETTER $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {
    foreach sdc $::env(SDC_FILES) {
      read_sdc $sdc
    }
  } message]
  foreach getter $getters {
    rename ::$getter {}
    rename ::loose_$getter ::$getter
  }
  if {$failed} {
    error "constraints: $message"
  }
  source $::platform_dir/setRC.tcl
}

proc check_constraints {report} {
  check_setup -verbose > $report
  set gaps 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match -nocase "*warning*" $line]} {
      incr gaps
    }
  }
  close $file
  if {$gaps > 0} {
    error "constraints: $gaps gaps reported by check_setup, see $report"
  }
}

# Pin regions are kept in the database, so that each placement of the pins
# keeps the sides chosen at the floorplan.
proc place_ports {} {
  set regions [[odb::dbStringProperty_find [ord::get_db_block] pin_regions] getValue]
  dict for {region names} $regions {
    set_io_pin_constraint -pin_names $names -region $region
  }
  place_pins -hor_layers $::pin_layer_horizontal -ver_layers $::pin_layer_vertical
}

proc dont_use_cells {} {
  set file [open $::env(DONT_USE)]
  set cells {}
  while {[gets $file line] >= 0} {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line ne ""} {
      lappend cells [lindex $line 0]
    }
  }
  close $file
  if {[llength $cells] == 0} {
    error "dont-use list $::env(DONT_USE) is empty"
  }

  # The list covers every flavor of the kit; only those read here apply.
  set loaded {}
  foreach cell $cells {
    if {[llength [get_lib_cells -quiet */$cell]] > 0} {
      lappend loaded $cell
    }
  }
  set_dont_use $loaded
}

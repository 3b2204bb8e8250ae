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

# Slow corner only until the clock tree. The fakeram views are typical only
# and serve both corners.
foreach {corner suffix} {slow SS fast FF} {
  set ${corner}_libs {}
  foreach vt $vt_flavors {
    foreach group {AO_ OA_ SIMPLE_} {
      lappend ${corner}_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}${vt}VT_${suffix}_nldm_211120.lib.gz
    }
    lappend ${corner}_libs $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${suffix}_nldm_220122.lib.gz
    lappend ${corner}_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${suffix}_nldm_220123.lib
  }
  foreach master $macro_masters {
    lappend ${corner}_libs $platform_dir/lib/NLDM/$master.lib
  }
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
# The tables stand clear of the south edge, between the first rows of VDD
# and VSS bumps: standing on the edge in run 27, their 11 mA reached VSS
# only from the bumps 45 um to the north, and the cells around them dropped
# 27 mV on VSS.
set table_y            19.44

set macro_halo         2.16
set macro_spacing      0.080
set macro_pin_layer    M4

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
set riser_width    0.120
set strap_width    2.000
set strap_spacing  3.000
set mesh_width     0.800
set mesh_rows      5
set bump_pitch     50.0
set bump_offset    25.0
set bump_pad       16.0
set source_step    4.0

# The code tables draw about 5.5 mA each through a 6.08 um wide outline.
# One M5 riser of each net crosses them, and its four single-cut stacks to
# the M8 mesh (V5, V6 and V7 in series, about 28 ohm each) dropped 39 mV in
# run 27. Their own M5 straps, a pair every half micron, give each net
# twelve risers and about 36 stacks over every table (a pair every micron
# still left 13.9 mV on VSS at the lower table in run 29).
set table_master       fakeram_32x46
set table_strap_pitch  0.500
set table_strap_offset 0.440

# Cuts between M8 and M9 closer than this break the kit's via spacing
set top_cut_pitch  0.114
# M7 beyond the end cuts of each V7 array (V7.M7.EN.1)
set v7_enclosure   0.011

# ---------------------------------------------------------------- placement
set place_density  0.60
set setup_margin   20.0

# The pass-through east stage is held in a strip on the east edge beside its
# pins. Global placement treats a region as a fence for other cells too.
set pt_out_name    u_ingress.u_pt_out
set pt_out_strip   30.0
set region_type    SUGGESTED
set region_share   0.90

# ---------------------------------------------------------------- clock tree
set clock_root_buffer    BUFx12f_ASAP7_75t_L
set clock_buffers        {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_estimate_layer M5
set clock_max_skew       30.0
set clock_max_slew       45.0
set macro_clock_pin      clk
set macro_radius         30.0
set macro_neighbours     16

# Tap trim: sizes of the buffer that drives a memory's clock pin, sizes of
# the buffer ahead of it where a second one is needed, the gap left alone
# (ps) and the largest clock slew allowed at the slow corner (ps; sign-off
# allows 60 at the typical one)
set tap_masters {
  BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R
}
set tap_first_masters {
  BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
}
set tap_tolerance 8.0
set tap_max_slew  55.0
set scan_hold_margin 10.0

# ---------------------------------------------------------------- repair after the tree
# The fakeram inputs ask 50 ps of hold at every corner
set hold_margin         10.0
set groute_setup_margin 10.0

# ---------------------------------------------------------------- scan
set chain_count    16
set chain_balance  0.10
set lockup_master  DLLx1_ASAP7_75t_R
set port_buffer    BUFx2_ASAP7_75t_R
set scan_out_gate  AND2x2_ASAP7_75t_R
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

# Global routing for the router holds back less on the horizontal layers.
# The pads of the rail stacks under every M5 strap are counted as blockages
# already, and a quarter held back on top of them left the strap columns in
# the horizontal channel over capacity.
set route_layer_adjustments {M2 0.10 M3 0.25 M4 0.15 M5 0.15 M6 0.10 M7 0.15}

# ---------------------------------------------------------------- detailed route

# Fill must match the implant of the cells beside it, so every flavour is given
set fill_masters {}
foreach vt $vt_flavors {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# ---------------------------------------------------------------- procedures
proc read_libraries {{corners slow}} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach master $::macro_masters {
    read_lef $::platform_dir/lef/$master.lef
  }
  if {[llength $corners] == 1} {
    foreach lib [set ::[lindex $corners 0]_libs] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc stage_dir {stage} {
  file mkdir $::build_dir/$stage
  return $::build_dir/$stage
}

proc load_stage {stage {corners slow}} {
  read_libraries $corners
  read_db [stage_dir $stage]/$::design_name.odb
}

# Settings of the router that OpenROAD lacks are kept with the tools
proc run_hook {name} {
  if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/$name.tcl]} {
    source $::env(PNR_HOOKS)/$name.tcl
  }
}

proc save_stage {stage} {
  set dir [stage_dir $stage]
  write_db  $dir/$::design_name.odb
  write_def $dir/$::design_name.def
}

# Names in the constraints that match nothing must stop the flow, so the
# getters are made strict while the files are read.
proc read_constraints {{clock_tree_built 0} {files ""}} {
  if {$files eq ""} {
    set files $::env(SDC_FILES)
  }
  set ::scan_en_free 1
  set ::clock_tree_built $clock_tree_built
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
    foreach sdc $files {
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

# Hold in the scan mode, on the design as it stands. The functional
# constraints leave scan_en free, so the shift paths get hold repair with
# them; what only the scan mode times is the scan inputs' paths to the
# first flops of the chains and the resets' paths to the first stages of
# their synchronizers, which the functional mode holds constant or bounds
# without hold. Where the session's mode holds constraints already, the
# scan mode replaces them; otherwise a later set_mode func replaces the
# scan constraints, and the scenes of the corners stay with the mode.
proc repair_scan_hold {margin report} {
  if {[llength [all_clocks]] > 0} {
    set_mode scan
  }
  read_constraints 1 $::env(SCAN_SDC_FILES)
  repair_timing -hold -hold_margin $margin
  report_checks -path_delay min -corner fast -group_path_count 20 -format end > $report
  report_worst_slack -min >> $report
}

# Ports that the functional constraints hold constant (scan inputs by case
# analysis, scan outputs behind their scan_en gates) need no port delay, and
# a warning that lists only such ports is not a gap.
set held_ports {scan_in* scan_out*}

proc check_constraints {report} {
  check_setup -verbose > $report
  set gaps 0
  set names {}
  set warned 0
  set file [open $report]
  while {1} {
    set more [expr {[gets $file line] >= 0}]
    if {!$more || [string match -nocase "*warning*" $line]} {
      if {$warned && ![all_held $names]} {
        incr gaps
      }
      set warned [expr {$more}]
      set names {}
    } elseif {$warned} {
      lappend names [string trim $line]
    }
    if {!$more} {
      break
    }
  }
  close $file
  if {$gaps > 0} {
    error "constraints: $gaps gaps reported by check_setup, see $report"
  }
}

proc all_held {names} {
  if {[llength $names] == 0} {
    return 0
  }
  foreach name $names {
    set held 0
    foreach pattern $::held_ports {
      if {[string match $pattern $name]} {
        set held 1
      }
    }
    if {!$held} {
      return 0
    }
  }
  return 1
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

# Worst slack of one check at one corner, from the end points of every group
proc corner_slack {corner kind} {
  with_output_to_variable text [list report_checks -scene $corner -path_delay $kind \
    -group_path_count 1 -format end]
  set worst ""
  foreach {line slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:VIOLATED|MET)\)\s*$} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc write_timing_reports {dir} {
  foreach corner {slow fast} {
    report_checks -path_delay max -scene $corner -group_path_count 20 -fields {slew cap fanout} \
      -format full_clock_expanded > $dir/setup_$corner.rpt
    report_checks -path_delay min -scene $corner -group_path_count 20 -fields {slew cap fanout} \
      -format full_clock_expanded > $dir/hold_$corner.rpt
  }
  report_checks -path_delay max -group_path_count 200 -slack_max 0 -format end > $dir/endpoints.rpt
  report_checks -path_delay min -group_path_count 200 -slack_max 0 -format end >> $dir/endpoints.rpt

  set summary [open $dir/summary.rpt w]
  foreach corner {slow fast} {
    foreach {kind check} {max setup min hold} {
      puts $summary [format "%-5s %-6s worst slack %9s ps" $corner $check [corner_slack $corner $kind]]
    }
  }
  foreach command {{report_tns -max} {report_tns -min} {report_clock_skew -scene slow} report_design_area} {
    with_output_to_variable text $command
    puts -nonewline $summary $text
  }
  close $summary
}

# Extracted wires for both corners. The timer sees an extraction only once
# it has been written out and read back, and keeps its placement estimates
# until then.
proc extract_wires {dir} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $dir/$::design_name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $dir/$::design_name.spef
  }
}

# M7 pads under the V7 arrays of a supply net, each of its array's width
# and running MARGIN past the end cuts (see route.tcl)
proc pad_via_arrays {net lower margin} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $lower]
  set grow  [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set count 0
  foreach swire [[$block findNet $net] getSWires] {
    set pads {}
    foreach box [$swire getWires] {
      if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL"} {
        continue
      }
      if {[[$via getBottomLayer] getName] ne $lower} {
        continue
      }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $lower} {
          lappend pads [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin] - $grow}] \
                             [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax] + $grow}]]
        }
      }
    }
    foreach pad $pads {
      odb::dbSBox_create $swire $layer {*}$pad STRIPE
      incr count
    }
  }
  return $count
}

# Tracks of overflow in a congestion report of the global router
proc congestion_overflow {report} {
  set file [open $report]
  set overflow 0
  while {[gets $file line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
      incr overflow $tracks
    }
  }
  close $file
  return $overflow
}

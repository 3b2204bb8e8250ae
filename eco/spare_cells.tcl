# ============================================================================
# spare_cells.tcl
# Spare gate clusters for metal-only changes
# ============================================================================

# Sourced after setup.tcl on a routed block, once fill is removed and before
# detailed placement and fill. Spares sit on free sites only, so no existing
# cell moves.

# ---------------------------------------------------------------- cluster contents
# The kit has no two-input mux. AO22 with the cluster's inverter on the
# select makes one.
set spare_masters {
  flop   SDFHx1_ASAP7_75t_R
  mux    AO22x1_ASAP7_75t_R
  aoi21  AOI21xp5_ASAP7_75t_R
  oai21  OAI21xp5_ASAP7_75t_R
  nand2  NAND2xp5_ASAP7_75t_R
  nor2   NOR2xp67_ASAP7_75t_R
  buf    BUFx2_ASAP7_75t_R
  inv    INVx1_ASAP7_75t_R
}
set spare_tie_master    TIELOx1_ASAP7_75t_R
set spare_approved_list [file join [file dirname $::env(DONT_USE)] approved_cells.txt]

# ---------------------------------------------------------------- cluster targets
# Share of the instances (fill and taps aside), the units where fixes are
# likeliest, their pitch against the core grid's, the share of a unit's
# cells left out at each side of its area, and a cell's reach (um)
set spare_share         0.01
set spare_control_units {u_regs u_dispatch u_spill u_close u_readout}
set spare_control_ratio 0.5
set spare_area_trim     0.05
set spare_reach         20.0

# ---------------------------------------------------------------- cell checks
# Approved and loaded masters
proc check_spare_masters {} {
  set file [open $::spare_approved_list]
  set approved [split [string trim [read $file]] "\n"]
  close $file
  set names [concat [dict values $::spare_masters] $::spare_tie_master]
  foreach name $names {
    if {$name ni $approved} {
      error "spare cells: $name is not on $::spare_approved_list"
    }
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
      error "spare cells: no library cell $name"
    }
  }
}

# Instances counted for the share
proc counted_instances {block} {
  set skipped [concat $::fill_masters $::tap_master]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      error "spare cells: [$inst getName] is placed already"
    }
    if {[[$inst getMaster] getName] ni $skipped} {
      incr count
    }
  }
  return $count
}

# ---------------------------------------------------------------- free sites
# Each row level (one y) keeps the x intervals taken by placed cells, macros
# with their halos, and placement blockages. Each row keeps its gaps as
# pairs of site indices, first free and first taken.
proc add_taken {box} {
  lassign $box x1 y1 x2 y2
  set first [expr {max(0, ($y1 - $::spare_row_base) / $::spare_row_step)}]
  set last  [expr {($y2 - 1 - $::spare_row_base) / $::spare_row_step}]
  for {set level $first} {$level <= $last} {incr level} {
    lappend ::spare_taken($level) [list $x1 $x2]
  }
}

# Placed box with halo
proc instance_box {inst} {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
               [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}

# Free gaps of every row
proc collect_free_sites {block} {
  array unset ::spare_taken
  array unset ::spare_row_info
  array unset ::spare_row_gaps
  array unset ::spare_level_rows
  set ::spare_levels {}

  # Rows by level
  set rows [$block getRows]
  set ::spare_row_base [lindex [lsort -integer [lmap row $rows {lindex [$row getOrigin] 1}]] 0]
  set ::spare_row_step [[[lindex $rows 0] getSite] getHeight]
  set index 0
  foreach row $rows {
    lassign [$row getOrigin] x y
    set site_width [[$row getSite] getWidth]
    set level [expr {($y - $::spare_row_base) / $::spare_row_step}]
    set ::spare_row_info($index) [list $x $y $site_width [$row getSiteCount] [$row getOrient] $level]
    lappend ::spare_level_rows($level) $index
    incr index
  }
  set ::spare_levels [lsort -integer [array names ::spare_level_rows]]

  # Taken intervals
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      add_taken [instance_box $inst]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    add_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Gaps of whole sites
  foreach index [array names ::spare_row_info] {
    lassign $::spare_row_info($index) x0 y site_width site_count orient level
    set intervals {}
    if {[info exists ::spare_taken($level)]} {
      set intervals [lsort -integer -index 0 $::spare_taken($level)]
    }
    set gaps {}
    set free 0
    foreach interval $intervals {
      lassign $interval x1 x2
      set start [expr {($x1 - $x0) / $site_width}]
      set end   [expr {($x2 - $x0 + $site_width - 1) / $site_width}]
      if {$end <= 0 || $start >= $site_count} {
        continue
      }
      if {$start > $free} {
        lappend gaps [list $free $start]
      }
      set free [expr {max($free, $end)}]
    }
    if {$free < $site_count} {
      lappend gaps [list $free $site_count]
    }
    set ::spare_row_gaps($index) $gaps
  }
}

# Nearest gap holding a cell
proc nearest_gap {width height target reach} {
  lassign $target target_x target_y
  set best {}
  set best_distance $reach
  set start [expr {($target_y - $::spare_row_base) / $::spare_row_step}]
  set start [expr {min(max($start, [lindex $::spare_levels 0]), [lindex $::spare_levels end])}]
  foreach direction {0 1} {
    set level [expr {$direction ? $start + 1 : $start}]
    set step  [expr {$direction ? 1 : -1}]
    while {$level >= [lindex $::spare_levels 0] && $level <= [lindex $::spare_levels end]} {
      set center_y [expr {$::spare_row_base + $level * $::spare_row_step + $height / 2}]
      set distance_y [expr {abs($center_y - $target_y)}]
      if {$distance_y > $best_distance} {
        break
      }
      if {[info exists ::spare_level_rows($level)]} {
        foreach index $::spare_level_rows($level) {
          lassign $::spare_row_info($index) x0 y site_width
          set sites [expr {($width + $site_width - 1) / $site_width}]
          set position 0
          foreach gap $::spare_row_gaps($index) {
            lassign $gap first end
            if {$end - $first >= $sites} {
              set center_x [expr {$x0 + $first * $site_width + $width / 2}]
              set distance [expr {abs($center_x - $target_x) + $distance_y}]
              if {$distance <= $best_distance} {
                set best [list $index $position]
                set best_distance $distance
              }
            }
            incr position
          }
        }
      }
      incr level $step
    }
  }
  return $best
}

# ---------------------------------------------------------------- target points
# Point in any box
proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# Grid centers outside exclusions
proc grid_points {box pitch excluded} {
  lassign $box x1 y1 x2 y2
  set columns [expr {max(1, round(($x2 - $x1) / $pitch))}]
  set lines   [expr {max(1, round(($y2 - $y1) / $pitch))}]
  set points {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($x1 + ($column + 0.5) * ($x2 - $x1) / $columns)}]
      set y [expr {round($y1 + ($line + 0.5) * ($y2 - $y1) / $lines)}]
      if {![inside_any $x $y $excluded]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# Area of a unit: the box of its cells' centers, less the share of cells at
# each side that buffering and scan placed far from the rest.
proc unit_area {block unit} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $unit.* [$inst getName]] && [$inst isPlaced]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    error "spare cells: no placed cells of $unit"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low  [expr {int([llength $xs] * $::spare_area_trim)}]
  set high [expr {[llength $xs] - 1 - $low}]
  return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

# Targets of every area
proc cluster_targets {areas core macros pitch} {
  set control_pitch [expr {$pitch * $::spare_control_ratio}]
  set targets {}
  set excluded $macros
  foreach {area box} $areas {
    foreach point [grid_points $box $control_pitch $excluded] {
      lappend targets [list $area {*}$point]
    }

    # Earlier areas excluded
    lappend excluded $box
  }
  foreach point [grid_points $core $pitch $excluded] {
    lappend targets [list grid {*}$point]
  }
  return $targets
}

# ---------------------------------------------------------------- cluster placement
# Sites for one cluster
proc fit_cluster {kinds target reach} {
  set saved {}
  set sites {}
  foreach {kind master} $kinds {
    set width  [$master getWidth]
    set height [$master getHeight]
    set found  [nearest_gap $width $height $target $reach]
    if {$found eq ""} {
      # Gaps restored
      foreach {index gaps} $saved {
        set ::spare_row_gaps($index) $gaps
      }
      return {}
    }
    lassign $found index position
    if {![dict exists $saved $index]} {
      dict set saved $index $::spare_row_gaps($index)
    }
    lassign $::spare_row_info($index) x0 y site_width
    lassign [lindex $::spare_row_gaps($index) $position] first end
    set used [expr {($width + $site_width - 1) / $site_width}]
    if {$first + $used < $end} {
      lset ::spare_row_gaps($index) $position [list [expr {$first + $used}] $end]
    } else {
      set ::spare_row_gaps($index) [lreplace $::spare_row_gaps($index) $position $position]
    }
    lappend sites [list $kind $master $index [expr {$x0 + $first * $site_width}]]
  }
  return $sites
}

# Signal inputs of a cell
proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Output of a cell
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "spare cells: [$inst getName] has no output"
}

# Cluster instances and tie net
proc build_cluster {block name sites} {
  set insts {}
  foreach site $sites {
    lassign $site kind master index x
    lassign $::spare_row_info($index) x0 y site_width site_count orient
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict set insts $kind $inst
  }
  set low [odb::dbNet_create $block ${name}_low]
  [output_iterm [dict get $insts tie]] connect $low
  dict for {kind inst} $insts {
    foreach iterm [input_iterms $inst] {
      $iterm connect $low
    }
  }
  return [dict keys $insts]
}

# ---------------------------------------------------------------- spare cells
proc place_spare_cells {report_file} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  check_spare_masters

  # Masters by kind
  set kinds {}
  foreach {kind name} $::spare_masters {
    lappend kinds $kind [[ord::get_db] findMaster $name]
  }
  lappend kinds tie [[ord::get_db] findMaster $::spare_tie_master]
  set cluster_size [expr {[llength $kinds] / 2}]

  # Cluster count
  set instances [counted_instances $block]
  set wanted    [expr {max(1, round($instances * $::spare_share / $cluster_size))}]

  # Control areas and macros
  set core_box [$block getCoreArea]
  set core     [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [instance_box $inst]
    }
  }
  set areas {}
  foreach unit $::spare_control_units {
    lappend areas $unit [unit_area $block $unit]
  }

  # Core pitch for the wanted count. Counts change in steps with the pitch,
  # so the closest of a few tries is kept.
  lassign $core x1 y1 x2 y2
  set pitch [expr {sqrt(double($x2 - $x1) * ($y2 - $y1) / $wanted)}]
  set best_pitch $pitch
  set best_miss  $wanted
  for {set try 0} {$try < 20} {incr try} {
    set count [llength [cluster_targets $areas $core $macros $pitch]]
    if {abs($count - $wanted) < $best_miss} {
      set best_pitch $pitch
      set best_miss  [expr {abs($count - $wanted)}]
    }
    if {$count == $wanted} {
      break
    }
    set pitch [expr {$pitch * sqrt(double($count) / $wanted)}]
  }
  set targets [cluster_targets $areas $core $macros $best_pitch]

  # Cluster placement
  collect_free_sites $block
  set reach [expr {round($::spare_reach * $dbu)}]
  set lines {}
  set unfit {}
  set by_type {}
  set by_area {}
  set number 0
  foreach target $targets {
    lassign $target area x y
    set name  [format spare_c%03d $number]
    set sites [fit_cluster $kinds [list $x $y] $reach]
    set where [format "%8.2f %8.2f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {$sites eq ""} {
      lappend unfit $name
      lappend lines [format "%-12s %-10s %s  not fitted" $name $area $where]
      incr number
      continue
    }
    set placed [build_cluster $block $name $sites]
    foreach kind $placed {
      dict incr by_type $kind
    }
    dict incr by_area "$area clusters"
    dict incr by_area "$area cells" [llength $placed]
    lappend lines [format "%-12s %-10s %s  %s" $name $area $where $placed]
    incr number
  }

  # Kept from repair and resizing
  set_dont_touch [get_cells spare_*]
  set_dont_touch [get_nets spare_*]

  # Report file
  set report [open $report_file w]
  puts $report "# cluster    area              x        y  cells"
  foreach line $lines {
    puts $report $line
  }
  puts $report ""
  puts $report [format "instances %d, core pitch %.2f um, control pitch %.2f um" $instances \
    [expr {$best_pitch / $dbu}] [expr {$best_pitch * $::spare_control_ratio / $dbu}]]
  puts $report ""
  puts $report "# type   cells"
  set total 0
  dict for {kind count} $by_type {
    puts $report [format "%-8s %5d" $kind $count]
    incr total $count
  }
  puts $report [format "%-8s %5d" total $total]
  puts $report ""
  puts $report "# area       clusters  cells"
  foreach area [concat $::spare_control_units grid] {
    set clusters 0
    set cells    0
    if {[dict exists $by_area "$area clusters"]} {
      set clusters [dict get $by_area "$area clusters"]
      set cells    [dict get $by_area "$area cells"]
    }
    puts $report [format "%-12s %8d %6d" $area $clusters $cells]
  }
  puts $report ""
  puts $report "not fitted: [expr {[llength $unfit] ? [join $unfit] : "none"}]"
  close $report

  puts "spare cells: $total cells in [expr {$number - [llength $unfit]}] clusters, [llength $unfit] not fitted, see $report_file"
  return $total
}

# ============================================================================
# views.tcl
# Hand-off views of the routed block: Liberty timing model of one corner,
# and at the slow corner the LEF abstract
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# One corner per session: with several corners loaded, a timing model takes
# the slow corner's clock-to-output into the fast one and hides hold misses
# at the next level. VIEW_CORNER is SS, TT or FF.
set suffix $::env(VIEW_CORNER)
if {$suffix ni {SS TT FF}} {
  error "views: VIEW_CORNER must be SS, TT or FF, not $suffix"
}
set libs {}
foreach vt $vt_flavors {
  foreach group {AO_ OA_ SIMPLE_} {
    lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}${vt}VT_${suffix}_nldm_211120.lib.gz
  }
  lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${suffix}_nldm_220122.lib.gz
  lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${suffix}_nldm_220123.lib
}
# The memories have a typical view only, which serves every corner
foreach master $macro_masters {
  lappend libs $platform_dir/lib/NLDM/$master.lib
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db [stage_dir $::env(VIEW_STAGE)]/$design_name.odb
read_spef [stage_dir $::env(VIEW_STAGE)]/$design_name.spef

# ---------------------------------------------------------------- constraints
# The functional constraints as sign-off reads them (scan_en held at 0),
# without their port driving cells: a timing model counts the driver of the
# clock port into every arc, and the next level gives its own drivers.
set ::scan_en_free 0
set ::clock_tree_built 1
rename ::set_driving_cell ::port_set_driving_cell
proc ::set_driving_cell {args} {}
set failed [catch {
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
} message]
rename ::set_driving_cell {}
rename ::port_set_driving_cell ::set_driving_cell
if {$failed} {
  error "views: $message"
}
source $platform_dir/setRC.tcl

# ---------------------------------------------------------------- views
set dir [stage_dir views]
write_timing_model -library_name ${design_name}_$suffix $dir/${design_name}_$suffix.lib
if {$suffix eq "SS"} {
  write_abstract_lef $dir/$design_name.lef
}
puts "views: wrote $dir/${design_name}_$suffix.lib"

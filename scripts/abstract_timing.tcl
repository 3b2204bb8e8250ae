# ============================================================================
# abstract_timing.tcl
# Port-group slack of the block, flat or as its timing model
# ============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

set corner $::env(HARNESS_CORNER)
set view   $::env(HARNESS_VIEW)
set out    $::env(HARNESS_DIR)
if {$corner ni {SS FF} || $view ni {flat abstract}} {
  error "abstract_timing: HARNESS_CORNER must be SS or FF and HARNESS_VIEW flat or abstract"
}
set views_dir $::env(HARNESS_VIEWS)
file mkdir $out

set groups {
  wr     {wr_*}
  pt     {pt_*}
  pr     {pr_*}
  axi    {axi_*}
  reg    {reg_*}
  resets {rst_n fw_rst_n}
}

proc corner_libs {corner} {
  set libs {}
  foreach lib $::slow_libs {
    lappend libs [string map {_SS_ _FF_} $lib]
  }
  if {$corner eq "SS"} {
    return $::slow_libs
  }
  return $libs
}

# Worst path of each group and direction, as {slack endpoint}
proc group_slack {ports direction delay} {
  if {![llength $ports]} {
    return {}
  }
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  }
  if {![llength $ends]} {
    return {}
  }
  set worst [lindex $ends 0]
  set startpoint [get_full_name [get_property $worst startpoint]]
  set endpoint   [get_full_name [get_property $worst endpoint]]
  return [list [get_property $worst slack] "$startpoint to $endpoint"]
}

proc report_groups {path} {
  set channel [open $path w]
  puts $channel [format "%-7s %-6s %-5s %10s  %s" group ports check slack_ps path]
  foreach {group patterns} $::groups {
    foreach direction {input output} {
      set ports [get_ports -quiet -filter "direction == $direction" $patterns]
      foreach {check delay} {setup max hold min} {
        set result [group_slack $ports $direction $delay]
        if {![llength $result]} {
          puts $channel [format "%-7s %-6s %-5s %10s  %s" $group $direction $check - "no constrained path"]
          continue
        }
        lassign $result slack text
        puts $channel [format "%-7s %-6s %-5s %10.1f  %s" $group $direction $check $slack $text]
      }
    }
  }
  close $channel
}

# Clock arrival at a pin, {early late}, from the arrival report
proc clock_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "abstract_timing: no arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

# ---------------------------------------------------------------- flat
# The routed netlist with sign-off's extraction of this corner and the
# functional constraints as sign-off reads them. The clock arrival at each
# budget's reference pin is written for the abstract's run.
if {$view eq "flat"} {
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_verilog $views_dir/$design_name.v
  link_design $design_name
  read_spef $::env(HARNESS_SPEF)

  set ::clock_tree_built 1
  set ::scan_en_free 0
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }

  set references {}
  foreach {clock variable} {clk core fw_clk firmware} {
    if {![info exists ::$variable]} {
      error "abstract_timing: the constraints set no reference for $clock"
    }
    set pin [lindex [set ::$variable] 3]
    lassign [clock_arrival $clock $pin] early late
    lappend references $clock $early $late [get_full_name $pin]
  }
  set channel [open $out/references_$corner.txt w]
  foreach {clock early late name} $references {
    puts $channel [format "%-7s %10.3f %10.3f  %s" $clock $early $late $name]
  }
  close $channel

  report_groups $out/flat_$corner.txt
  report_checks -from [get_ports pt_ready] -path_delay max -format full_clock_expanded -digits 1 > $out/flat_${corner}_pt_ready.rpt
  foreach port {rst_n fw_rst_n} {
    report_checks -from [get_ports $port] -path_delay max -format full_clock_expanded -digits 1 > $out/flat_${corner}_$port.rpt
  }
  puts "abstract_timing: wrote $out/flat_$corner.txt"
  exit
}

# ---------------------------------------------------------------- abstract
# A top that holds only the block's model, with each port joined to a top
# port of the same name. The top's clocks are ideal at the block's pins, so
# each budget moves by the flat clock arrival at its reference pin: late for
# launch and early for capture. The cell libraries give the top's port
# drivers.
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $views_dir/${design_name}_$corner.lib

set buses {}
set directions {}
set channel [open $views_dir/$design_name.pins r]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string match "side *" $line]} {
    continue
  }
  lassign $line side index pin direction
  if {$side eq "over"} {
    continue
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $pin -> base bit]} {
    dict set buses $base [expr {max($bit, [dict exists $buses $base] ? [dict get $buses $base] : 0)}]
  } else {
    dict set buses $pin -1
  }
  dict set directions [lindex [regexp -inline {^\w+} $pin] 0] $direction
}
close $channel

set declarations {}
set connections {}
dict for {base top} $buses {
  set range [expr {$top >= 0 ? "\[$top:0\] " : ""}]
  lappend declarations "  [dict get $directions $base] ${range}$base;"
  lappend connections ".$base\($base\)"
}
set harness $out/harness.v
set channel [open $harness w]
puts $channel "module harness ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design_name block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $harness
link_design harness

set references {}
set channel [open $out/references_$corner.txt r]
while {[gets $channel line] >= 0} {
  lassign $line clock early late
  dict set references $clock [list $early $late]
}
close $channel

create_clock -name clk    -period  937.5 [get_ports clk]
create_clock -name fw_clk -period 2500.0 [get_ports fw_clk]
set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -hold   8.0 [get_clocks clk]
set_clock_uncertainty -setup 75.0 [get_clocks fw_clk]
set_clock_uncertainty -hold   8.0 [get_clocks fw_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_mode scan_en scan_in*}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_inputs]
set_load 5.0 [all_outputs]

# Budgets of the block's constraints, one line a port
set budgets 0
set channel [open $views_dir/$design_name.sdc r]
while {[gets $channel line] >= 0} {
  if {![regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\](.*)\[get_ports \{([^\}]+)\}\]$} \
          $line -> direction value clock options port]} {
    continue
  }
  lassign [dict get $references $clock] early late
  set kinds [regexp -all -inline -- {-m(?:in|ax)\M} $options]
  if {![llength $kinds]} {
    set kinds {-max -min}
  }
  foreach kind $kinds {
    if {$direction eq "input"} {
      set shifted [expr {$value + ($kind eq "-max" ? $late : $early)}]
      set_input_delay $shifted -clock $clock $kind -add_delay [get_ports $port]
    } else {
      set shifted [expr {$value - ($kind eq "-max" ? $early : $late)}]
      set_output_delay $shifted -clock $clock $kind -add_delay [get_ports $port]
    }
    incr budgets
  }
}
close $channel
if {$budgets == 0} {
  error "abstract_timing: no port budget read from $views_dir/$design_name.sdc"
}

# What the top adds for the exceptions that the model leaves out: the
# resets are asynchronous and have no hold check.
set_false_path -hold -from [get_ports {rst_n fw_rst_n}]

report_groups $out/abstract_$corner.txt

# Side by side with the flat run of the same corner
proc read_groups {path} {
  set rows {}
  set channel [open $path r]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign $line group ports check slack
    dict set rows "$group $ports $check" $slack
  }
  close $channel
  return $rows
}
set abstract [read_groups $out/abstract_$corner.txt]
set flat     [read_groups $out/flat_$corner.txt]
set channel [open $out/compare_$corner.txt w]
puts $channel [format "%-7s %-6s %-5s %10s %10s %10s" group ports check abstract flat difference]
dict for {key slack} $abstract {
  if {![dict exists $flat $key]} {
    error "abstract_timing: $key is missing from the flat run"
  }
  set other [dict get $flat $key]
  set difference [expr {[string is double -strict $slack] && [string is double -strict $other] \
                          ? [format %.1f [expr {$slack - $other}]] : "-"}]
  puts $channel [format "%-7s %-6s %-5s %10s %10s %10s" {*}$key $slack $other $difference]
}
close $channel
report_checks -from [get_ports pt_ready] -path_delay max -format full_clock_expanded -digits 1 > $out/abstract_${corner}_pt_ready.rpt
puts "abstract_timing: wrote $out/abstract_$corner.txt from $budgets budgets"

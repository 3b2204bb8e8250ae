# ============================================================================
# synth.tcl
# gatesyn synthesis of the flat block
# ============================================================================

# arguments from synth.mk
lassign $argv top out_dir approved_file flavours
set rtl_files [lrange $argv 4 end]
set root [pwd]

set_thread_count 4
file mkdir $out_dir

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# Slow corner only. The fakeram views are read last, since the first library
# sets the time unit (ps).
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vt_names {R RVT L LVT SL SLVT}
foreach flavour $flavours {
    set vt [dict get $vt_names $flavour]
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]]
    }
}
# The port driver of the constraints and the ICG of the clock-gate wrapper
# are RVT cells, so their libraries are read in any case.
if {"R" ni $flavours} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_32x46} {
    read_liberty $nldm/$macro.lib
}

# ---------------------------------------------------------------------------
# Cell list
# ---------------------------------------------------------------------------

# Every kit cell is barred, then the approved cells of the chosen flavours
# are freed. DFFHQx4 has no scan twin, and the scan, multi-bit, falling-edge
# and asynchronous flops and the latches are left out, so these stay barred.
# The HB delay cells are kept for hold repair in the layout.
set channel [open $approved_file r]
set approved [split [string trim [read $channel]] \n]
close $channel

set synthesis_barred {DFFHQx4_* DFFHQNV* DFFHQNH* DFFL* DFFASRHQN* SDF* DHL* DLL* HB*}
set allowed {}
foreach cell $approved {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt] || $vt ni $flavours} continue
    set barred 0
    foreach pattern $synthesis_barred {
        if {[string match $pattern $cell]} {
            set barred 1
        }
    }
    if {!$barred} {
        lappend allowed $cell
    }
}
set_dont_use {*_ASAP7_75t_*}
unset_dont_use $allowed
puts "synth: [llength $allowed] cells allowed of [llength $approved] approved"

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_rtl -top $top {*}$rtl_files

# Registers keep their names and polarity, so that the RTL check and the
# equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $root/constraints/func.sdc

# Instantiated clock gates stay, also those whose enable is constant.
set gates [get_cells -hierarchical -quiet *u_icg*]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_results                      > $out_dir/results.txt
report_estimate -path_count 4       > $out_dir/estimate.txt
report_checks -path_delay max -group_path_count 5 > $out_dir/setup.txt
report_checks -path_delay min -group_path_count 5 > $out_dir/hold.txt
report_cell_usage                   > $out_dir/cell_usage.txt

# count by type and flavour
set channel [open $out_dir/$top.v r]
set netlist [read $channel]
close $channel
set counts [dict create]
foreach {match cell} [regexp -all -inline -line {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $netlist] {
    dict incr counts $cell
}

set total 0
set area 0.0
set macro_area 0.0
set flops 0
set by_vt [dict create R 0 L 0 SL 0 macro 0]
set lines {}
foreach cell [lsort [dict keys $counts]] {
    set count [dict get $counts $cell]
    set lib_cell [get_lib_cells -quiet */$cell]
    if {![llength $lib_cell]} continue
    set cell_area [get_property [lindex $lib_cell 0] area]
    incr total $count
    set area [expr {$area + $count * $cell_area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
        dict incr by_vt $vt $count
    } else {
        dict incr by_vt macro $count
        set macro_area [expr {$macro_area + $count * $cell_area}]
    }
    if {[regexp {^(DFF|SDF)} $cell]} {
        incr flops $count
    }
    lappend lines [format "%-28s %7d %10.2f" $cell $count [expr {$count * $cell_area}]]
}

set channel [open $out_dir/cell_report.txt w]
puts $channel [format "%-28s %7s %10s" cell count "area um2"]
puts $channel [join $lines \n]
puts $channel ""
puts $channel [format "%-28s %7d" instances $total]
puts $channel [format "%-28s %7d" flip-flops $flops]
puts $channel [format "%-28s %10.2f" "standard cell area um2" [expr {$area - $macro_area}]]
puts $channel [format "%-28s %10.2f" "macro area um2" $macro_area]
dict for {vt count} $by_vt {
    set share [expr {$total ? 100.0 * $count / $total : 0.0}]
    puts $channel [format "%-28s %7d %9.1f%%" "flavour $vt" $count $share]
}
foreach {side label} {-max "worst setup slack ps" -min "worst hold slack ps"} {
    if {[catch {worst_slack $side} slack] || $slack > 1e29} {
        set slack "not timed"
    } else {
        set slack [format %.1f $slack]
    }
    puts $channel [format "%-28s %10s" $label $slack]
}
close $channel

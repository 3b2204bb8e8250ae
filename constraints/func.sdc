# ============================================================================
# func.sdc
# Functional mode constraints of xdp_encoder
# ============================================================================

# Times in ps, capacitances in fF

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk    -period  937.5 [get_ports clk]
create_clock -name fw_clk -period 2500.0 [get_ports fw_clk]

set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -hold   8.0 [get_clocks clk]
set_clock_uncertainty -setup 75.0 [get_clocks fw_clk]
set_clock_uncertainty -hold   8.0 [get_clocks fw_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional mode keeps the reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_mode]

# Shift is off in functional mode, so the clock gates follow their enables.
# Setting ::scan_en_free before this file is read leaves scan_en timed as an
# input instead, so that the layout repairs hold on the shift paths too.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Port electrical
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_inputs]
set_load 5.0 [all_outputs]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The fakeram views are typical only, so they get twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ---------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core     [at_mean_arrival clk]
set firmware [at_mean_arrival fw_clk]

# write stream in
set_input_delay  {*}$core -max 420.0 [get_ports -filter "direction == input"  wr_*]
set_input_delay  {*}$core -min   0.0 [get_ports -filter "direction == input"  wr_*]
set_output_delay {*}$core -max 420.0 [get_ports -filter "direction == output" wr_*]
set_output_delay {*}$core -min   0.0 [get_ports -filter "direction == output" wr_*]

# pass-through out
set_input_delay  {*}$core -max 470.0 [get_ports -filter "direction == input"  pt_*]
set_input_delay  {*}$core -min   0.0 [get_ports -filter "direction == input"  pt_*]
set_output_delay {*}$core -max 470.0 [get_ports -filter "direction == output" pt_*]
set_output_delay {*}$core -min   0.0 [get_ports -filter "direction == output" pt_*]

# parity out
set_input_delay  {*}$core -max 470.0 [get_ports -filter "direction == input"  pr_*]
set_input_delay  {*}$core -min   0.0 [get_ports -filter "direction == input"  pr_*]
set_output_delay {*}$core -max 470.0 [get_ports -filter "direction == output" pr_*]
set_output_delay {*}$core -min   0.0 [get_ports -filter "direction == output" pr_*]

# AXI4 master
set_input_delay  {*}$core -max 375.0 [get_ports -filter "direction == input"  axi_*]
set_input_delay  {*}$core -min   0.0 [get_ports -filter "direction == input"  axi_*]
set_output_delay {*}$core -max 375.0 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$core -min   0.0 [get_ports -filter "direction == output" axi_*]

# register port
set_input_delay  {*}$firmware -max 1300.0 [get_ports -filter "direction == input"  reg_*]
set_input_delay  {*}$firmware -min    0.0 [get_ports -filter "direction == input"  reg_*]
set_output_delay {*}$firmware -max 1300.0 [get_ports -filter "direction == output" reg_*]
set_output_delay {*}$firmware -min    0.0 [get_ports -filter "direction == output" reg_*]

# resets, bounded below
set_input_delay  {*}$core     0.0 [get_ports rst_n]
set_input_delay  {*}$firmware 0.0 [get_ports fw_rst_n]

if {[info exists ::scan_en_free] && $::scan_en_free} {
    set_input_delay {*}$core 0.0 [get_ports scan_en]

    # Left free in the layout only, so that shift paths get hold repair. Its
    # setup into the firmware domain means nothing in functional mode.
    set_false_path -setup -from [get_ports scan_en] -to [get_clocks fw_clk]
}

# The lockup latch at the end of the clk part of the last chain feeds the
# scan input of a firmware-domain flop. With scan_en at 0 that input is not
# selected, but the flop's setup check on it stays. Shift between the
# domains is timed in the scan mode, where both clocks come from the tester;
# here the crossing is bounded like the others. The latches exist only once
# the layout has stitched the chains.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
    set_max_delay 937.5 -ignore_clock_latency -from $lockup_latches -to [get_clocks fw_clk]
    set_false_path -hold -from $lockup_latches -to [get_clocks fw_clk]
}

# ---------------------------------------------------------------------------
# Named cells
# ---------------------------------------------------------------------------

# xdp_sync first stages (stage1), xdp_reset_sync first stages (stage1_n),
# the request fields that xdp_reg_cdc holds for the core and the firmware
# copy of the read data
set sync_first  {}
set reset_first {}
set held_fields {}
set read_data   {}
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    if {[regexp {(^|[./])stage1(\[[0-9]+\])?(\$|$)} $name]} {
        lappend sync_first $cell
    } elseif {[regexp {(^|[./])stage1_n(\$|$)} $name]} {
        lappend reset_first $cell
    } elseif {[regexp {(^|[./])core_(we|addr|wdata)(\[[0-9]+\])?(\$|$)} $name]} {
        lappend held_fields $cell
    } elseif {[regexp {(^|[./])reg_rdata(\[[0-9]+\])?(\$|$)} $name]} {
        lappend read_data $cell
    }
}
foreach group {sync_first reset_first held_fields read_data} {
    if {![llength [set $group]]} {
        error "func.sdc: the pattern for $group matches nothing"
    }
}
set sync_inputs      [get_pins -of_objects $sync_first  -filter "lib_pin_name == D"]
set reset_inputs     [get_pins -of_objects $reset_first -filter "lib_pin_name == D"]
set read_data_inputs [get_pins -of_objects $read_data   -filter "lib_pin_name == D"]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# rst_n and fw_rst_n are asynchronous and enter only their synchronizers.
# Bound the wire to one core cycle so that assertion reaches the first stage
# in the cycle after the pin. Hold has no meaning there.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports {rst_n fw_rst_n}] -to $reset_inputs
set_false_path -hold -from [get_ports {rst_n fw_rst_n}] -to $reset_inputs

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# The specification budgets the scan ports in scan mode only. In functional
# mode the chip's test controller holds the scan inputs at 0.
set_case_analysis 0 [get_ports scan_in*]

# The scan outputs are gated by scan_en in the layout, so they stay at 0
# here and need no output delay. Scan shift through them is timed in the
# scan mode.


# ---------------------------------------------------------------------------
# Register port crossing
# ---------------------------------------------------------------------------

# The request, the acknowledge, the busy and drain flags, the interrupt and
# the core-in-reset level enter the other domain only through an xdp_sync.
# Bound them to one core cycle. Hold has no meaning between unrelated clocks.
set_max_delay 937.5 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# The write flag, address and write data are held from the cycle that raises
# the request until the acknowledge is seen low. Bound them like the request,
# so that they settle before the core sees it through two stages.
set_max_delay 937.5 -ignore_clock_latency -from $held_fields -to [get_clocks clk]
set_false_path -hold -from $held_fields -to [get_clocks clk]

# The core holds its read data while the acknowledge is up, and the firmware
# side copies it only after the acknowledge has passed two stages. Bound it
# like the acknowledge.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk] -to $read_data_inputs
set_false_path -hold -from [get_clocks clk] -to $read_data_inputs

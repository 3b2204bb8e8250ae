# ============================================================================
# scan.sdc
# Scan shift constraints of xdp_encoder
# ============================================================================

# Times in ps, capacitances in fF

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The tester drives both clock ports from one 100 MHz source, so the two
# clocks are timed together and chains may cross between them.
create_clock -name clk    -period 10000.0 [get_ports clk]
create_clock -name fw_clk -period 10000.0 [get_ports fw_clk]

set_clock_uncertainty -setup 30.0 [get_clocks {clk fw_clk}]
set_clock_uncertainty -hold   8.0 [get_clocks {clk fw_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan mode bypasses the reset synchronizers, so rst_n and fw_rst_n reach
# the registers directly.
set_case_analysis 1 [get_ports scan_mode]

# Shift holds every scan flip-flop on its scan input and every clock gate
# open.
set_case_analysis 1 [get_ports scan_en]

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

set firmware_inputs  [get_ports {fw_rst_n reg_req reg_we reg_addr* reg_wdata*}]
set firmware_outputs [get_ports {reg_ack reg_rdata* reg_irq}]
set scan_inputs      [get_ports scan_in*]
set scan_outputs     [get_ports scan_out*]

set other_names [lmap port [concat $firmware_inputs $firmware_outputs $scan_inputs $scan_outputs] {
    get_full_name $port
}]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $other_names} {
        lappend core_inputs $port
    }
}
set core_outputs {}
foreach port [all_outputs] {
    if {[get_full_name $port] ni $other_names} {
        lappend core_outputs $port
    }
}

# core clock ports
set_input_delay  {*}$core -max 4000.0 $core_inputs
set_input_delay  {*}$core -min    0.0 $core_inputs
set_output_delay {*}$core -max 4000.0 $core_outputs
set_output_delay {*}$core -min    0.0 $core_outputs

# firmware clock ports
set_input_delay  {*}$firmware -max 4000.0 $firmware_inputs
set_input_delay  {*}$firmware -min    0.0 $firmware_inputs
set_output_delay {*}$firmware -max 4000.0 $firmware_outputs
set_output_delay {*}$firmware -min    0.0 $firmware_outputs

# Every chain starts on a clk flop, and the fw_clk flops sit at the end of
# the last chain behind a lockup latch, so the scan inputs are timed against
# clk alone and a chain may end in either domain.
set_input_delay  {*}$core     -max 4000.0 $scan_inputs
set_input_delay  {*}$core     -min    0.0 $scan_inputs
set_output_delay {*}$core     -max 4000.0 $scan_outputs
set_output_delay {*}$core     -min    0.0 $scan_outputs
set_output_delay {*}$firmware -max 4000.0 $scan_outputs -add_delay
set_output_delay {*}$firmware -min    0.0 $scan_outputs -add_delay

# ---------------------------------------------------------------------------
# Functional crossings
# ---------------------------------------------------------------------------

# The register port's crossings between clk and fw_clk: the first stages of
# the xdp_sync synchronizers, the request fields that xdp_reg_cdc holds for
# the core (core_we, core_addr, core_wdata) and the firmware copy of the
# read data (reg_rdata). In shift, scan_en selects the scan input of every
# flop, so these functional inputs load nothing; in the functional mode
# they are bounded crossings without a hold check. Their setup stays timed
# at the scan period, and the shift paths between the domains, which run
# only through the lockup latch, keep both checks.
set sync_first {}
set held_fields {}
set read_data {}
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    if {[regexp {(^|[./])stage1(\[[0-9]+\])?(\$|$)} $name]} {
        lappend sync_first $cell
    } elseif {[regexp {(^|[./])core_(we|addr|wdata)(\[[0-9]+\])?(\$|$)} $name]} {
        lappend held_fields $cell
    } elseif {[regexp {(^|[./])reg_rdata(\[[0-9]+\])?(\$|$)} $name]} {
        lappend read_data $cell
    }
}
foreach group {sync_first held_fields read_data} {
    if {![llength [set $group]]} {
        error "scan.sdc: the pattern for $group matches nothing"
    }
}
set sync_inputs      [get_pins -of_objects $sync_first -filter "lib_pin_name == D"]
set read_data_inputs [get_pins -of_objects $read_data  -filter "lib_pin_name == D"]

# Functional crossing into the first synchronizer stages: no hold in shift
set_false_path -hold -to $sync_inputs
# Held request fields into the core domain: no hold in shift
set_false_path -hold -from $held_fields -to [get_clocks clk]
# Core read data into the firmware copy: no hold in shift
set_false_path -hold -from [get_clocks clk] -to $read_data_inputs

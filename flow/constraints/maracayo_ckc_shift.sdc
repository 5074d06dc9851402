# -----------------------------------------------------------------------------
# maracayo_ckc_shift.sdc
# Scan-shift constraints
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set shift_period 10000

# =============================================================================
# Clocks
# =============================================================================

# Chains 0 to 15 shift on clk and chain 16 on ring_clk, and the tester runs
# the two clocks without a fixed phase.
create_clock -name clk      -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram macros have a typical view only, so they carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# =============================================================================
# Test controls
# =============================================================================

# scan_en is high for the whole shift, which selects every scan input.
set_case_analysis 1 [get_ports scan_en]

# test_mode is high during shift, which opens every clock gate, bypasses the
# reset synchronizers and holds the SRAM enables low.
set_case_analysis 1 [get_ports test_mode]

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# =============================================================================
# clk ports
# =============================================================================

set core_outside [at_mean_arrival clk]

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set core_inputs [get_ports [list rd_valid rd_tag[*] rd_addr[*] rd_rank[*] rd_data[*] cr_ready {*}$core_scan_in]]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0    $core_inputs

set core_outputs [get_ports [list cr_valid cr_tag[*] cr_status[*] cr_device[*] cr_data[*] queue_almost_full {*}$core_scan_out]]
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# =============================================================================
# ring_clk ports
# =============================================================================

set ring_outside [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[16]}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0    $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[16]}]
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# =============================================================================
# Resets
# =============================================================================

# With the synchronizers bypassed, rst_n still clears their first two stages
# without a clock. It is bounded to one shift period and has no removal check.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is bounded the same way.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# =============================================================================
# Crossings between clk and ring_clk
# =============================================================================

# No chain crosses the two clocks. The paths that remain between them end at
# the first stages of ckc_sync and at the held configuration and snapshot
# registers, so each is bounded to one shift period without a hold check.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

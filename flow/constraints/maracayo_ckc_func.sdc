# -----------------------------------------------------------------------------
# maracayo_ckc_func.sdc
# Functional-mode constraints
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Set SCAN_FREE=1 in the flow's environment to leave scan_en and test_mode
# free, so that placement and hold repair also see the shift paths.
set scan_free [expr {[info exists ::env(SCAN_FREE)] && $::env(SCAN_FREE) eq "1"}]

set core_period 941
set ring_period 10000

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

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

if {!$scan_free} {
    # The tester holds scan_en low in functional operation, which selects
    # every scan flop's functional input.
    set_case_analysis 0 [get_ports scan_en]

    # test_mode is low in functional operation, so the clock gates follow
    # their enables, the reset synchronizers are in the path and the SRAMs
    # are enabled.
    set_case_analysis 0 [get_ports test_mode]
}

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# =============================================================================
# clk interfaces
# =============================================================================

set core_outside [at_mean_arrival clk]

# Raw read
set raw_read [get_ports {rd_valid rd_tag[*] rd_addr[*] rd_rank[*] rd_data[*]}]
set_input_delay {*}$core_outside -max 376 $raw_read
set_input_delay {*}$core_outside -min 0   $raw_read

# Corrected read
set_input_delay {*}$core_outside -max 470 [get_ports cr_ready]
set_input_delay {*}$core_outside -min 0   [get_ports cr_ready]

set corrected_read [get_ports {cr_valid cr_tag[*] cr_status[*] cr_device[*] cr_data[*]}]
set_output_delay {*}$core_outside -max 376 $corrected_read
set_output_delay {*}$core_outside -min 0   $corrected_read

# Flow control
set_output_delay {*}$core_outside -max 420 [get_ports queue_almost_full]
set_output_delay {*}$core_outside -min 0   [get_ports queue_almost_full]

# =============================================================================
# ring_clk interfaces
# =============================================================================

set ring_outside [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_outside -max 5000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# =============================================================================
# Resets
# =============================================================================

# rst_n clears the first two stages of its synchronizers in clk and ring_clk
# without a clock and is released through them, so it gets a bound of one
# core period and no removal check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n reaches only its own synchronizers in ring_clk and clk, and is
# bounded and released the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# =============================================================================
# Crossings between clk and ring_clk
# =============================================================================

# Ring to core: cfg_req and snap_req enter two-flop synchronizers, and
# cfg_bus is held while the synchronized request loads the core's copies.
# Each path is bounded to one core period, so the bus has settled before the
# request leaves its synchronizer, and the unrelated edges get no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring: cfg_ack, cfg_fetch and snap_ack enter two-flop synchronizers,
# and snap_bus and cfg_refused are held while the acknowledge is high. The
# bound is one ring period for the same reason.
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# =============================================================================
# Scan ports
# =============================================================================

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

# The chains are idle in functional operation, but every port keeps a budget.
# Half a period of the chain's clock each way holds its tail flop to a
# reachable output path and gives the flow a hold target on the scan inputs.
set_input_delay  {*}$core_outside -max 470 [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0   [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 470 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0   [get_ports $core_scan_out]
set_input_delay  {*}$ring_outside -max 5000 [get_ports {scan_in[16]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[16]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[16]}]

if {$scan_free} {
    # The flow leaves both controls free, so that placement and hold repair
    # time the shift paths at the core period.
    set_input_delay {*}$core_outside 0 [get_ports {scan_en test_mode}]
}

# ============================================================================
# func.sdc : functional mode, core at 800 MHz, APB at 100 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 1250  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------
# Scan enable is low in functional use, which turns off the scan muxes and
# the clock gate test pins.
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in functional use, which puts both reset synchronizers in
# the reset paths.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The banks have a typical view only, so they carry twice the derate of the
# cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival pclk]

# X links (west) and Y links (north)
set xy_inputs  [get_ports -filter "direction == input"  {xp_* xm_* yp_* ym_*}]
set xy_outputs [get_ports -filter "direction == output" {xp_* xm_* yp_* ym_*}]
set_input_delay  {*}$core_edge -max 625 $xy_inputs
set_input_delay  {*}$core_edge -min 0   $xy_inputs
set_output_delay {*}$core_edge -max 625 $xy_outputs
set_output_delay {*}$core_edge -min 0   $xy_outputs

# Z links (south)
set z_inputs  [get_ports -filter "direction == input"  {zp_* zm_*}]
set z_outputs [get_ports -filter "direction == output" {zp_* zm_*}]
set_input_delay  {*}$core_edge -max 680 $z_inputs
set_input_delay  {*}$core_edge -min 0   $z_inputs
set_output_delay {*}$core_edge -max 680 $z_outputs
set_output_delay {*}$core_edge -min 0   $z_outputs

# Messaging unit (east)
set mu_inputs  [get_ports -filter "direction == input"  {mu0_* mu1_*}]
set mu_outputs [get_ports -filter "direction == output" {mu0_* mu1_*}]
set_input_delay  {*}$core_edge -max 812 $mu_inputs
set_input_delay  {*}$core_edge -min 0   $mu_inputs
set_output_delay {*}$core_edge -max 812 $mu_outputs
set_output_delay {*}$core_edge -min 0   $mu_outputs

# APB (south)
set apb_inputs  [get_ports -filter "direction == input"  apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay  {*}$apb_edge -max 4000 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs

# Scan inputs and outputs have no budget in this mode. Scan insertion gates
# them with test_mode, which the case analysis above holds low.

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
# Core to APB crossings end in two-stage synchronizers. One core period
# bounds their skew between bits.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Core to APB crossings have no hold check because the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# APB to core crossings end in two-stage synchronizers. One core period
# bounds their skew between bits.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# APB to core crossings have no hold check because the clocks are asynchronous.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------
# Both resets assert asynchronously and release through a reset
# synchronizer. One core period bounds the wire to its flops.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Reset inputs are timed to no clock and have no hold check.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ============================================================================
# shift.sdc : scan shift mode, both clocks at 100 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------
# Scan enable is held high while the tester shifts the chains.
set_case_analysis 1 [get_ports scan_en]
# Test mode is held high on the tester, which lets the reset pins bypass
# their synchronizers.
set_case_analysis 1 [get_ports test_mode]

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

# The ninth chain (index 8) holds the APB domain, so its pins go with pclk.
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata scan_in[8]}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr scan_out[8]}]
set_input_delay  {*}$apb_edge -max 4000 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs

# Every other port goes with clk
set reset_inputs [get_ports {rst_n presetn}]
set core_inputs  [delete_from_list [all_inputs -no_clocks] [concat $apb_inputs $reset_inputs]]
set core_outputs [delete_from_list [all_outputs] $apb_outputs]
set_input_delay  {*}$core_edge -max 4000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
# Core to APB crossings keep their functional bound because the design
# assumes no phase between the clocks.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Core to APB crossings have no hold check because the two clock trees are
# not balanced against each other.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# APB to core crossings keep their functional bound because the design
# assumes no phase between the clocks.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# APB to core crossings have no hold check because the two clock trees are
# not balanced against each other.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------
# Test mode bypasses the reset synchronizers, so the tester drives their
# asynchronous clear straight from the pins. As in functional mode, one core
# period bounds the wire to the flops.
set_max_delay 1250 -ignore_clock_latency -from $reset_inputs
# Reset inputs are timed to no clock and have no hold or removal check.
set_false_path -hold -from $reset_inputs

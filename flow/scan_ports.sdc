# ============================================================================
# scan_ports.sdc : scan port budgets for layout timing
# ============================================================================

# ----------------------------------------------------------------------------
# Scan control
# ----------------------------------------------------------------------------
# Layout leaves scan_en and test_mode free, so that the chains get hold
# repair in the same session as the functional paths. Both are set before
# the clocks start, so they get no outside delay.
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max 0 $scan_controls
set_input_delay {*}$core_edge -min 0 $scan_controls

# ----------------------------------------------------------------------------
# Chains 0 to 7 (clk)
# ----------------------------------------------------------------------------
set core_scan_inputs  {}
set core_scan_outputs {}
foreach chain {0 1 2 3 4 5 6 7} {
  lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_edge -max 625 $core_scan_inputs
set_input_delay  {*}$core_edge -min 0   $core_scan_inputs
set_output_delay {*}$core_edge -max 625 $core_scan_outputs
set_output_delay {*}$core_edge -min 0   $core_scan_outputs

# ----------------------------------------------------------------------------
# Chain 8 (pclk)
# ----------------------------------------------------------------------------
set apb_scan_input  [get_ports {scan_in[8]}]
set apb_scan_output [get_ports {scan_out[8]}]
set_input_delay  {*}$apb_edge -max 4000 $apb_scan_input
set_input_delay  {*}$apb_edge -min 0    $apb_scan_input
set_output_delay {*}$apb_edge -max 4000 $apb_scan_output
set_output_delay {*}$apb_edge -min 0    $apb_scan_output

# ----------------------------------------------------------------------------
# Test-mode gates of the APB side
# ----------------------------------------------------------------------------
# test_mode is set before the clocks start and held in both modes. Its only
# paths to scan_out[8], apb_pready and apb_pslverr are the test_mode gate of
# scan_out[8] and the gate that holds the APB reset off apb_pready in test
# mode. Timed against clk they would fall under the clk to pclk crossing
# bound, which this static pin does not need.
set_false_path -from [get_ports test_mode] -to [get_ports {scan_out[8] apb_pready apb_pslverr}]
# With test_mode free, presetn reaches apb_pready through the APB reset
# synchronizer's test bypass. In functional mode the bypass is off, and in
# test mode the gate holds apb_pready off the reset, so the path is never
# sensitized. The reset's asynchronous assertion drops apb_pready at once,
# which no clock edge times.
set_false_path -from [get_ports presetn] -to [get_ports {apb_pready apb_pslverr}]

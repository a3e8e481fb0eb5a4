# ============================================================================
# 1_scan.tcl : scan flops and chains on the synthesized netlist
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
load_netlist

# ----------------------------------------------------------------------------
# Scan flops and chains
# ----------------------------------------------------------------------------
set scan_netlist $::env(SCAN_OUT)
set chain_list   [file rootname $scan_netlist]_chains.txt

puts "scan swap: [swap_scan_flops $scan_swap $scan_enable] flops"
stitch_scan_chains $scan_chains $scan_port_units $scan_gate_cell $test_mode $chain_list

# ----------------------------------------------------------------------------
# Checks and netlist
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set plain 0
set open_inputs 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr plain
  }
  foreach pin {SI SE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      incr open_inputs
    }
  }
}
if {$plain > 0 || $open_inputs > 0} {
  stage_fail "scan: $plain plain flops left, $open_inputs scan pins open"
}

write_verilog $scan_netlist
puts "scan netlist: $scan_netlist"

# ============================================================================
# write_netlist.tcl : Verilog netlist of a placed DEF
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# Taps and fill have no function and no simulation or equivalence model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)

# ============================================================================
# ir_drop.tcl : static supply drop of a stage, worst places
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_eco"}]
load_stage $stage typical 1
if {[file exists $results_dir/$stage.spef]} {
  read_spef $results_dir/$stage.spef
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The cells switch at an even activity, and each bank takes the fixed power
# of the requirements. Sign-off takes the activity of the workload run, so
# this analysis is for comparing layouts, not for the figure.
set_power_activity -global -activity $ir_activity
set_power_activity -input -activity $ir_activity
foreach {layer resistance} $layer_res {
  set_layer_rc -layer $layer -resistance $resistance
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$bank_power_mw / 1000.0}]
  }
}

# ----------------------------------------------------------------------------
# Drop by net
# ----------------------------------------------------------------------------
# The supply comes in over the pins on the top layer, as sign-off feeds it.
# The worst places and a map in 6 um tiles follow each net in the log.
set report_script [file join [file dirname [info script]] .. scripts ir_report.py]
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply_volts : 0}]
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -voltage_file $results_dir/${stage}_ir_$net.csv
  puts "drop: net $net"
  puts [exec python3 $report_script $results_dir/${stage}_ir_$net.csv --supply $supply_volts \
          {*}[expr {$net eq "VSS" ? "--ground" : ""}]]
}

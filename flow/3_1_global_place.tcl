# ============================================================================
# 3_1_global_place.tcl : global placement, scan enable tree, port buffers
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage 2_floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
foreach tie $tie_cells {
  repair_tie_fanout -separation $tie_separation $tie
}

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# The chains come stitched in the netlist. Only scan_en is buffered here,
# by location.
buffer_tree $scan_enable $scan_buffer $scan_fanout

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own, also those whose first or
# last cell is logic (APB decode, scan gates), so the drive and load at the
# pins do not depend on that logic.
buffer_ports -inputs -outputs

# The signal nets at the ports are kept as they are now. Timing repair
# otherwise takes a port buffer out again where the logic behind it is fast
# enough, and the narrow layout lost the one at rst_n that way. Supply nets
# stay free, or global_connect skips the cells added later.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact $clock_ports [$bterm getName]] < 0} {
    [$bterm getNet] setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Placement with the new buffers
# ----------------------------------------------------------------------------
global_placement -incremental -density $place_density

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  stage_fail "$unplaced instances are not placed"
}
check_unconstrained

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_stage 3_1_global_place

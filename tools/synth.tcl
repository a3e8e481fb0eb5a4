# ============================================================================
# synth.tcl : gatesyn script, RTL to ASAP7 netlist
# ============================================================================

set top       torus_router
set out_dir   $::env(SYNTH_OUT)
set report    $out_dir/reports

file mkdir $report
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first library sets the units (ps, fF) and the bank library, in ns and pF,
# must come last. Only the LVT sequential library is read, so every flop and
# clock gate is LVT.
read_liberty {*}$::env(SYNTH_LIBS)

# Platform list, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers keep their names and polarity, and constant or equal ones stay, so
# that the netlist pairs with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top

# Clock gates of the RTL (u_icg inside each rtr_clock_gate) stay, even one
# that is always enabled.
set gates [get_cells -quiet -hierarchical *.u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC_SOURCE)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# SLVT may take at most 35% of the cells. At the default price of leakage it
# took 35.7% at the first synthesis, and 27% at this price for 2% of period.
set_layout_estimate -figures {leak_price 0.12}

synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results                           > $report/results.txt
report_cell_usage                        > $report/cell_usage.txt
report_checks -path_count 20             > $report/setup_paths.txt
report_checks -path_count 20 -format end > $report/setup_ends.txt
report_estimate                          > $report/estimate.txt
report_wns
report_tns

# Cell count against the planned size, and the share of each threshold voltage
set estimate 50000
set counts [dict create L 0 R 0 SL 0 other 0]
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}
set total 0
foreach count [dict values $counts] {
    incr total $count
}
set lines [list [format "cells          %7d  (%.0f%% of the %d estimated)" $total [expr {100.0 * $total / $estimate}] $estimate]]
foreach {flavour name} {L LVT R RVT SL SLVT other macros} {
    set count [dict get $counts $flavour]
    lappend lines [format "%-14s %7d  (%.1f%%)" $name $count [expr {100.0 * $count / max($total, 1)}]]
}
set channel [open $report/cell_count.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
write_netlist $out_dir/$top.v

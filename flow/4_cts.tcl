# ============================================================================
# 4_cts.tcl : clock tree, bank clocks and timing repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_2_detail_place {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocks the banks
# well ahead of the registers and takes that time from every write into
# them. The bank clock pins are taken off before the tree and hung on it
# afterwards.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set clock_net [[$inst findITerm [lindex $bank_clock_pins 0]] getNet]
    if {[$clock_net getBTerms] eq "" || [[lindex [$clock_net getBTerms] 0] getName] ne $bank_clock} {
      stage_fail "[$inst getName]: clock pins not on the $bank_clock port"
    }
    foreach pin $bank_clock_pins {
      [$inst findITerm $pin] disconnect
    }
    lappend banks $inst
  }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set_wire_rc -clock -layer $cts_wire_layer
set_max_transition -clock_path $cts_max_slew [all_clocks]
clock_tree_synthesis \
  -root_buf $cts_root_buf \
  -buf_list $cts_buffers \
  -sink_clustering_enable

# ----------------------------------------------------------------------------
# Banks on the register tree
# ----------------------------------------------------------------------------
# A leaf is a tree buffer that drives register clock pins and reaches the
# clock port through buffers alone, so a bank hung beside it keeps its
# ungated clock.
proc reaches_port {iterm port} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $cts_buffers [[$inst getMaster] getName]] < 0} {
    continue
  }
  set registers 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" &&
        [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0 && [reaches_port [$inst findITerm A] $bank_clock]} {
    lappend leaves $inst
  }
}
if {[llength $leaves] == 0} {
  stage_fail "clock tree: no ungated register leaf for the banks"
}

# Each bank gets a buffer of its own beside its clock pins, fed from the
# input of its nearest leaf, so it sees the arrival of the registers without
# loading their net. The two bank clock pins take 50 fF, which a leaf-sized
# buffer drives with over 60 ps of slew.
set index 0
foreach bank $banks {
  lassign [[$bank findITerm [lindex $bank_clock_pins 0]] getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $bank_clock_buffer] bank_clock_buf_$index]
  set net    [odb::dbNet_create $block bank_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $bank_clock_pins {
    [$bank findITerm $pin] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "bank clock: %s beside %s, %.1f um away" [$bank getName] [$best getName] \
          [microns $best_distance]]
  incr index
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Propagated clocks and repair
# ----------------------------------------------------------------------------
# The port budgets count from the mean register arrival, which exists only
# now, so the SDC is read again with the tree built.
set ::clock_tree_built 1
read_checked_sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_nets
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report $results_dir/4_cts_timing.rpt
report_clock_skew > $report
report_checks -path_delay max -group_path_count 5 >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 4_cts

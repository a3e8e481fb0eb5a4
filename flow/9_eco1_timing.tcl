# ============================================================================
# 9_eco1_timing.tcl : timing ECO of ECO 1, on its routed database with the
#                     extracted parasitics
# ============================================================================
# The same cells and nets as in the ECO stage are held: only what ECO 1
# added is sized or buffered, and only new cells are placed.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] eco.tcl]

set eco_buffer       BUFx2_ASAP7_75t_R
set eco_setup_margin 10

set ::clock_tree_built 1
read_libraries {slow fast}
read_db $results_dir/8_eco1.odb
read_checked_sdc
source $rc_script
set_dont_use $dont_use
keep_frozen_logic
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

read_spef $results_dir/8_eco1.spef
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
puts [format "eco1 timing: setup %.1f ps, hold %.1f ps before" $setup_slack $hold_slack]

if {$setup_slack >= 0 && $hold_slack >= 0} {
  puts "eco1 timing: setup and hold met, design unchanged"
  save_stage 9_eco1_timing
  file copy -force $results_dir/8_eco1.spef $results_dir/9_eco1_timing.spef
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
remove_fillers
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [cell_state $inst]
}
set before_pins [net_pins $block]
set held_cells [read_names $results_dir/8_eco1_held_cells.txt]
set held_nets  [read_names $results_dir/8_eco1_held_nets.txt]

reserve_bank_tracks
global_route -start_incremental

# A start net that now also drives new cells can slow a start path, which
# repair may not mend, since it holds the start cells. Where such a net's
# driver has less setup slack than the repair's aim, its new loads move
# behind a buffer beside the driver, so that the start path sees one input
# pin in place of the new wires.
set held [dict create]
foreach name $held_cells {
  dict set held $name 1
}
set isolated 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![dict exists $held [[$driver getInst] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [net_loads $net] {
    if {![dict exists $held [[$iterm getInst] getName]]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  if {[get_property [get_pins $pin] slack_max] >= $eco_setup_margin} {
    continue
  }
  lassign [inst_center [$driver getInst]] x y
  insert_buffer -buffer_cell $eco_buffer -load_pins [get_pins $loads] \
    -location [list [microns $x] [microns $y]] -buffer_name eco1_isolate -net_name eco1_isolate
  incr isolated
}
puts "eco1 timing: new loads of $isolated start nets moved behind a buffer"

hold_for_repair $held_cells $held_nets 1
set_opt_config -keep_logic 0 -area_per_period 30
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves

set added {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $before_cells $name] 3] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
place_locked $added
check_placement
set rerouted [unroute_changed $block $before_pins]
global_route -end_incremental -congestion_report_file $results_dir/9_congestion.rpt
hold_for_repair $held_cells $held_nets 0

set moved 0
foreach name $held_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict get $before_cells $name] ne [cell_state $inst]} {
    puts "eco1 timing: held cell $name changed: [dict get $before_cells $name] ->\
          [expr {$inst eq "NULL" ? "removed" : [cell_state $inst]}]"
    incr moved
  }
}
puts "eco1 timing: [llength $added] cells added, $resized resized, $rerouted nets routed again,\
      $moved held cells moved, resized or removed"
if {$moved > 0} {
  stage_fail "eco1 timing: $moved held cells moved, resized or removed"
}

# ----------------------------------------------------------------------------
# Fill, route and checks
# ----------------------------------------------------------------------------
set drc_report $results_dir/9_eco1_timing_drc.rpt
fill_and_route $drc_report
save_stage 9_eco1_timing
route_checks eco1_timing $drc_report
extract_to_spef $results_dir/9_eco1_timing.spef
timing_reports $results_dir/9_eco1_timing.rpt

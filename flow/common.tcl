# ============================================================================
# common.tcl : library loading, checkpoints and checks
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
proc corner_libs {tag} {
  global lib_dir vt_flavors bank_lib
  set libs {}
  foreach vt $vt_flavors {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend libs $lib_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  lappend libs $bank_lib
  return $libs
}

# The flow times at the slow corner, and loads the fast one only where hold
# is repaired.
proc read_libraries {corners} {
  global corner_tags
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [corner_libs [dict get $corner_tags $corner]] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [corner_libs [dict get $corner_tags $corners]] {
      read_liberty $lib
    }
  }
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------
# Stages after the clock tree read the SDC with propagated clocks, and the
# port budgets then count from the mean arrival at the registers.
# The synthesized netlist, before any database exists
proc load_netlist {} {
  global tech_lef cell_lefs netlist design
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_libraries slow
  read_verilog $netlist
  link_design $design
}

proc load_stage {stage {corners slow} {tree_built 0}} {
  global results_dir rc_script dont_use
  set ::clock_tree_built $tree_built
  read_libraries $corners
  read_db $results_dir/$stage.odb
  read_checked_sdc
  source $rc_script
  set_dont_use $dont_use
  keep_frozen_logic
}

# Both revisions come from one frozen, scan-inserted netlist, so the layout
# may only size, buffer and place it: no pin swaps, rebuilt cones or copied
# registers.
proc keep_frozen_logic {} {
  set_opt_config -keep_logic 1 -copy_registers off -placement_remap 0
}

proc save_stage {stage} {
  global results_dir
  write_db  $results_dir/$stage.odb
  write_def $results_dir/$stage.def
}

proc stage_fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Routing and extraction
# ----------------------------------------------------------------------------
# Over a bank only M6 runs east to west. Global routing holds back part of
# it there, which sends the crossbar traffic across the bank columns
# through the corridor between the bank rows.
proc reserve_bank_tracks {} {
  global bank_master bank_route_reserve
  lassign $bank_route_reserve layer share
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
      set box [$inst getBBox]
      set_global_routing_region_adjustment \
        [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \
        -layer $layer -adjustment $share
    }
  }
}

proc drc_markers {report} {
  if {![file exists $report]} {
    stage_fail "no DRC report $report"
  }
  set stream [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $markers
}

# The kit gives M8 and M9 no resistance, which stops any drop analysis on
# the supply mesh. The timer takes extracted parasitics only from a SPEF
# file, so the file is read back.
proc extract_to_spef {spef} {
  global layer_res rcx_rules
  foreach {layer resistance} $layer_res {
    set_layer_rc -layer $layer -resistance $resistance
  }
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  read_spef  $spef
}

# ----------------------------------------------------------------------------
# Constraint checks
# ----------------------------------------------------------------------------
# A name that matches nothing is only a warning in the timer, so the log of
# read_sdc is captured and any such warning stops the flow.
proc read_checked_sdc {} {
  global sdc_file
  utl::redirectStringBegin
  set status [catch {read_sdc $sdc_file} error]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$status} {
    stage_fail "constraints $sdc_file: $error"
  }
  set misses [regexp -all -line {^.*not found.*$} $log]
  if {$misses > 0} {
    stage_fail "constraints $sdc_file: $misses names match nothing"
  }
}

proc check_unconstrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set report [string trim [sta::redirect_string_end]]
  if {$report ne ""} {
    puts $report
    stage_fail "timing constraints leave endpoints or registers unchecked"
  }
  puts "constraints: every endpoint constrained"
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

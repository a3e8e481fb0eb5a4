# ============================================================================
# 8_eco1.tcl : ECO 1, counters cleared by an APB write, on the routed
#              database of release 1.0, with spare cells
# ============================================================================
# The patched RTL is synthesized with the release script, and the fan-in
# cones of the changed registers and outputs (build/eco1/cones.tsv, from
# scripts/eco_cones.py) are copied in by name. Every cell of release 1.0
# stays where it is: only new cells are placed, sized and buffered.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] eco.tcl]

set start_db  $::env(START_DB)
set cone_file $::env(CONES)
set changes   $::env(CHANGES)

# Spare cells: one cluster at the centre of each cell of a 7 by 5 grid over
# the core, every input tied low through the cluster's tie cell
set spare_grid    {7 5}
set spare_tie     TIELOx1_ASAP7_75t_R
set spare_cluster {
  NAND2x1_ASAP7_75t_R 5  NOR2x1_ASAP7_75t_R 5  INVx1_ASAP7_75t_R 4
  AO21x1_ASAP7_75t_R 3   OA21x2_ASAP7_75t_R 3  BUFx2_ASAP7_75t_R 2
  SDFHx1_ASAP7_75t_L 2
}

# Setup repair aims 10 ps beyond zero, since the extraction at sign-off can
# read a few ps less than the flow's
set eco_setup_margin 10

set ::clock_tree_built 1
read_libraries {slow fast}
read_db $start_db
read_checked_sdc
source $rc_script
set_dont_use $dont_use
keep_frozen_logic
set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
remove_fillers

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [cell_state $inst]
}
set start_pins [net_pins $block]

read_spef $::env(START_SPEF)
puts [format "eco1: release 1.0 at setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
reserve_bank_tracks
global_route -start_incremental

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
# The database keeps the brackets of a netlist's escaped names escaped, so
# that they are not read as bus bits. The cone list has plain names, and a
# cell or net made from one gets the database's form.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    stage_fail "eco1: no instance $name"
  }
  return $inst
}

# The net that an input port drives inside the block: the output of its
# port buffer, where the layout put one
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    stage_fail "eco1: no port $name"
  }
  set net [$bterm getNet]
  set loads [net_loads $net]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net [db_name "eco1_net_${inst_name}_$pin"]]
    $iterm connect $net
  }
  return $net
}

proc source_net {kind args} {
  global block
  switch $kind {
    new {
      set net [$block findNet [db_name [lindex $args 0]]]
      if {$net eq "NULL"} {
        set net [new_net [db_name [lindex $args 0]]]
      }
      return $net
    }
    port     { return [port_net [lindex $args 0]] }
    register { return [pin_net {*}$args] }
    cell     { return [pin_net {*}$args] }
  }
  stage_fail "eco1: unknown source $kind"
}

set clock_anchor [dict create]
set stream [open $changes]
foreach line [split [read $stream] "\n"] {
  if {[lindex $line 0] eq "clock"} {
    dict set clock_anchor [lindex $line 1] [lindex $line 2]
  }
}
close $stream

set new_cells {}
set new_flops {}
set rewired_drivers {}
proc disconnect_old {iterm} {
  global rewired_drivers
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver ne ""} {
      lappend rewired_drivers [[$driver getInst] getName]
    }
    $iterm disconnect
  }
}
set stream [open $cone_file]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [split $line " "]
  switch [lindex $words 0] {
    register -
    gate {
      lassign $words kind name master_name
      set inst [odb::dbInst_create $block [$db findMaster $master_name] [db_name $name]]
      lappend new_cells $inst
      if {$kind eq "register"} {
        lappend new_flops $inst
      }
    }
    clock {
      lassign $words kind name clock
      set anchor [dict get $clock_anchor $clock]
      [[find_inst $name] findITerm CLK] connect [[[find_inst $anchor] findITerm CLK] getNet]
    }
    pin {
      set iterm [[find_inst [lindex $words 1]] findITerm [lindex $words 2]]
      disconnect_old $iterm
      $iterm connect [source_net {*}[lrange $words 3 end]]
    }
    output {
      # The output port keeps its port buffer, which the new cone drives
      set net [[$block findBTerm [lindex $words 1]] getNet]
      set driver [[net_driver $net] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        stage_fail "eco1: output [lindex $words 1] has no port buffer"
      }
      set iterm [$driver findITerm A]
      disconnect_old $iterm
      $iterm connect [source_net {*}[lrange $words 2 end]]
    }
    default {
      stage_fail "eco1: cannot read '$line' in $cone_file"
    }
  }
}
close $stream
puts "eco1: [llength $new_cells] cells copied in, [llength $new_flops] of them flops"

# New flops take the scan enable of a flop of their own clock
foreach inst $new_flops {
  set clock [expr {[string match *held_* [$inst getName]] ? "pclk" : "clk"}]
  set anchor [find_inst [dict get $clock_anchor $clock]]
  [$inst findITerm SE] connect [[$anchor findITerm SE] getNet]
}

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------
# A gate whose outputs reach no load and no port is removed, and so on back
# through its inputs, starting from the old drivers of the rewired pins.
# Flops, clock gates, banks and physical cells stay.
proc is_dead {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

set removed {}
set candidates [lsort -unique $rewired_drivers]
while {[llength $candidates] > 0} {
  set next {}
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|TAPCELL|fakeregfile|DECAP|FILLER)} $master] || ![is_dead $inst]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $inputs {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend next [[$iterm getInst] getName]
        }
      }
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  set candidates [lsort -unique $next]
}
puts "eco1: [llength $removed] dead cells removed"
set stream [open $results_dir/8_eco1_removed.txt w]
puts $stream [join [lsort $removed] "\n"]
close $stream

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# The new cells are spread between the placed cells that they connect to,
# as a wire-length minimum with the start cells as fixed points: each new
# cell moves to the weighted mean of its neighbours, over nets of up to 24
# pins, until the places settle. They are then legalized with every start
# cell locked.
set max_pins 24
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
set neighbours [dict create]
foreach inst $new_cells {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > $max_pins || [llength $pins] < 2} {
      continue
    }
    set weight [expr {1.0 / ([llength $pins] - 1)}]
    foreach other $pins {
      set cell [$other getInst]
      if {$cell ne $inst} {
        lappend list [$cell getName] $weight
      }
    }
  }
  dict set neighbours [$inst getName] $list
}

set place_xy [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]]} {
    dict set place_xy [$inst getName] [inst_center $inst]
  }
}
# The first places: the mean of the placed neighbours, in passes
set waiting [dict keys $is_new]
for {set pass 0} {$pass < 16 && [llength $waiting] > 0} {incr pass} {
  set next {}
  set found [dict create]
  foreach name $waiting {
    set x 0.0
    set y 0.0
    set total 0.0
    foreach {other weight} [dict get $neighbours $name] {
      if {[dict exists $place_xy $other]} {
        lassign [dict get $place_xy $other] ox oy
        set x [expr {$x + $weight * $ox}]
        set y [expr {$y + $weight * $oy}]
        set total [expr {$total + $weight}]
      }
    }
    if {$total > 0} {
      dict set found $name [list [expr {$x / $total}] [expr {$y / $total}]]
    } else {
      lappend next $name
    }
  }
  set place_xy [dict merge $place_xy $found]
  set waiting $next
}
if {[llength $waiting] > 0} {
  stage_fail "eco1: [llength $waiting] new cells connect to no placed cell"
}
# Then the mean of all neighbours, new ones included
for {set pass 0} {$pass < 40} {incr pass} {
  foreach name [dict keys $is_new] {
    set x 0.0
    set y 0.0
    set total 0.0
    foreach {other weight} [dict get $neighbours $name] {
      lassign [dict get $place_xy $other] ox oy
      set x [expr {$x + $weight * $ox}]
      set y [expr {$y + $weight * $oy}]
      set total [expr {$total + $weight}]
    }
    if {$total > 0} {
      dict set place_xy $name [list [expr {$x / $total}] [expr {$y / $total}]]
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $place_xy [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
}

place_locked $new_cells

# ----------------------------------------------------------------------------
# New flops on the clock tree
# ----------------------------------------------------------------------------
# Each new flop joins the clock net of the nearest existing flop that has
# the same clock root as its clock's listed flop, so the new sinks spread
# over the leaves of the tree.
proc clock_gated {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 1
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$net eq "NULL"}]
}

set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set start_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $new_names [$inst getName]]} {
    lappend start_flops $inst
  }
}
foreach inst $new_flops {
  set clock_iterm [$inst findITerm CLK]
  set root [clock_root $clock_iterm]
  lassign [inst_center $inst] x y
  set best ""
  set best_distance 0
  foreach other $start_flops {
    lassign [inst_center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    set net [[$other findITerm CLK] getNet]
    if {$net eq "NULL" || [clock_root [$other findITerm CLK]] ne $root} {
      continue
    }
    # An ungated leaf: only clock buffers between it and the clock port.
    # A leaf below a clock gate would add the gate's enable to the flop.
    if {[clock_gated $net]} {
      continue
    }
    set best $other
    set best_distance $distance
  }
  if {$best eq ""} {
    stage_fail "eco1: no clock leaf found for [$inst getName]"
  }
  $clock_iterm disconnect
  $clock_iterm connect [[$best findITerm CLK] getNet]
}
puts "eco1: [llength $new_flops] new flops joined the clock tree at their nearest leaves"

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------
# A new flop goes into the chain after a listed flop. Its scan input takes
# that flop's output, and the path to the next chain element, hold buffers
# included, moves to the new flop's output.
proc chain_successor {net} {
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      return $iterm
    }
    if {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
      # a hold buffer of the chain drives the chain alone
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [net_loads $output]] == 1
          && [chain_successor $output] ne ""} {
        return $iterm
      }
    }
  }
  return ""
}

set stitched 0
set stream [open $changes]
foreach line [split [read $stream] "\n"] {
  if {[lindex $line 0] ne "scan"} {
    continue
  }
  lassign $line kind chain after_name new_name
  set after [find_inst $after_name]
  set new   [find_inst $new_name]
  set chain_net [[$after findITerm QN] getNet]
  set successor [chain_successor $chain_net]
  if {$successor eq ""} {
    stage_fail "eco1: no chain path after $after_name"
  }
  $successor disconnect
  $successor connect [pin_net $new_name QN]
  [$new findITerm SI] connect $chain_net
  incr stitched
}
close $stream
puts "eco1: $stitched new flops stitched into their chains"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
lassign $spare_grid columns rows
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($rows)}]
set spares {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    set prefix spare_${column}_${row}
    set tie [new_cell $spare_tie ${prefix}_tie [list $x $y]]
    set low [new_net ${prefix}_low]
    [$tie findITerm L] connect $low
    lappend spares $tie
    set index 0
    foreach {master count} $spare_cluster {
      for {set k 0} {$k < $count} {incr k} {
        set inst [new_cell $master ${prefix}_$index [list $x $y]]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        if {![string match SDF* $master]} {
          $inst setDoNotTouch 1
        }
        lappend spares $inst
        incr index
      }
    }
  }
}
place_locked $spares
foreach inst $spares {
  if {[string match *_tie [$inst getName]]} {
    [[$inst findITerm L] getNet] setDoNotTouch 1
  }
}
puts [format "eco1: %d spare cells in %d clusters, grid %.2f x %.2f um" [llength $spares] \
        [expr {$columns * $rows}] [microns [expr {round($pitch_x)}]] [microns [expr {round($pitch_y)}]]]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Only new cells may be sized, and only new nets and nets whose pins the ECO
# changed may be buffered: every start cell, every untouched start net and
# every spare is kept as it is. The ECO is small, so the repair may spend
# more area on slack than the stages of release 1.0 did.
global_connect
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    lappend held_cells [$inst getName]
  }
}
set held_nets {}
dict for {name pins} $start_pins {
  set net [$block findNet $name]
  if {$net ne "NULL" && [pin_list $net] eq $pins} {
    lappend held_nets $name
  }
}
hold_for_repair $held_cells $held_nets 1
set_opt_config -keep_logic 0 -area_per_period 30
estimate_parasitics -placement
read_spef $::env(START_SPEF)
puts [format "eco1: after the copy, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
foreach inst $spares {
  dict set new_names [$inst getName] 1
}
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![dict exists $new_names $name]} {
    lappend repaired $inst
  }
}
place_locked $repaired
check_placement

set rerouted [unroute_changed $block $start_pins]
global_route -end_incremental -congestion_report_file $results_dir/8_congestion.rpt
hold_for_repair $held_cells $held_nets 0

# The timing ECO that follows holds the same cells and nets
write_names $results_dir/8_eco1_held_cells.txt $held_cells
write_names $results_dir/8_eco1_held_nets.txt $held_nets

# ----------------------------------------------------------------------------
# Fill, supplies and detailed route
# ----------------------------------------------------------------------------
set drc_report $results_dir/8_eco1_drc.rpt
fill_and_route $drc_report
save_stage 8_eco1

# ----------------------------------------------------------------------------
# Figures, checks and timing
# ----------------------------------------------------------------------------
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[dict get $start_cells $name] ne [cell_state $inst]} {
    incr moved
  }
}
puts "eco1: cells added [expr {$added - [llength $spares]}] for the function (with\
      [expr {$added - [llength $spares] - [llength $new_cells]}] repair cells),\
      [llength $spares] spares, [llength $removed] removed, $moved start cells moved or resized"
puts "eco1: $rerouted nets routed again"
if {$moved > 0} {
  stage_fail "eco1: $moved start cells moved or resized"
}

route_checks eco1 $drc_report
extract_to_spef $results_dir/8_eco1.spef
timing_reports $results_dir/8_eco1_timing.rpt

# ============================================================================
# scan.tcl : scan chain stitching and scan enable tree
# ============================================================================

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock port behind a register clock pin, through clock gates, buffers
# and inverters.
proc clock_root {iterm} {
  global clock_roots
  set net [$iterm getNet]
  set path {}
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists clock_roots($name)]} {
      break
    }
    lappend path $name
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set clock_roots($name) [[lindex $ports 0] getName]
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      set clock_roots($name) ""
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set clock_roots($name) ""
      break
    }
  }
  set root [expr {$net eq "NULL" ? "" : $clock_roots([$net getName])}]
  foreach name $path {
    set clock_roots($name) $root
  }
  return $root
}

proc new_cell {master_name name xy} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation {*}$xy
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Removes a buffer or tie cell whose output no longer has a load, and so on
# back along its input.
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [net_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|TIEHI|TIELO)} [[$inst getMaster] getName]]} {
      return
    }
    set input [expr {[$inst findITerm A] eq "NULL" ? "NULL" : [[$inst findITerm A] getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# A stripe is walked north along its west half and back south along its
# east half, in bands that alternate direction, so a chain starts and ends
# near the south edge where its scan pins are.
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [inst_center $flop] x y
    lappend keyed [list $flop $x $y]
  }
  set keyed  [lsort -integer -index 1 $keyed]
  set middle [expr {[llength $keyed] / 2}]
  set order  {}
  foreach half [list [lrange $keyed 0 [expr {$middle - 1}]] [lrange $keyed $middle end]] \
          direction {1 -1} {
    set rows {}
    foreach item $half {
      lassign $item flop x y
      set row [expr {$direction * ($y / $band)}]
      set along [expr {($row % 2 == 0) ? $x : -$x}]
      lappend rows [list $flop $row $along]
    }
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $rows]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# A flop whose D comes straight from a register of another clock domain is
# the first stage of a synchronizer and must not end a chain.
proc sync_first_stage {flop domain} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0
  }
  set clock [[$driver getInst] findITerm CLK]
  return [expr {$clock ne "NULL" && [clock_root $clock] ne $domain}]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc stitch_scan_chains {chains gate_cell test_port} {
  set block [ord::get_db_block]
  set test_net [[$block findBTerm $test_port] getNet]
  set band [dbu 5.0]

  # Flops by clock domain
  array set domain_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend domain_flops([clock_root [$inst findITerm CLK]]) $inst
    }
  }
  foreach domain [array names domain_flops] {
    if {![dict exists $chains $domain]} {
      stage_fail "scan: [llength $domain_flops($domain)] flops on clock '$domain' have no chain"
    }
  }

  set index 0
  foreach {domain count} $chains {
    set flops {}
    foreach flop $domain_flops($domain) {
      lappend flops [list $flop {*}[inst_center $flop]]
    }
    set flops [lsort -integer -index 1 $flops]
    set size  [expr {double([llength $flops]) / $count}]
    for {set stripe 0} {$stripe < $count} {incr stripe} {
      set first [expr {round($stripe * $size)}]
      set last  [expr {round(($stripe + 1) * $size) - 1}]
      set chain [serpentine [lmap item [lrange $flops $first $last] {lindex $item 0}] $band]

      for {set tail [expr {[llength $chain] - 1}]} {$tail > 0} {incr tail -1} {
        if {![sync_first_stage [lindex $chain $tail] $domain]} {
          break
        }
      }
      set chain [list {*}[lreplace $chain $tail $tail] [lindex $chain $tail]]

      # Scan input, gated by test_mode
      set scan_in [$block findBTerm "scan_in\[$index\]"]
      set head    [lindex $chain 0]
      set gate    [new_cell $gate_cell scan_in_gate_$index [inst_center $head]]
      [$gate findITerm A] connect [$scan_in getNet]
      [$gate findITerm B] connect $test_net
      set net [new_net scan_chain_${index}_0]
      [$gate findITerm Y] connect $net

      # Flop to flop through QN
      foreach flop $chain {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$flop findITerm QN] getNet]
      }

      # Scan output, gated by test_mode
      set scan_out [$block findBTerm "scan_out\[$index\]"]
      set old_net  [$scan_out getNet]
      set gate     [new_cell $gate_cell scan_out_gate_$index [inst_center [lindex $chain end]]]
      [$gate findITerm A] connect $net
      [$gate findITerm B] connect $test_net
      set out_net [new_net scan_out_net_$index]
      $scan_out disconnect
      $scan_out connect $out_net
      [$gate findITerm Y] connect $out_net
      remove_dangling $old_net

      puts [format "scan chain %d: clock %s, %d flops" $index $domain [llength $chain]]
      incr index
    }
  }
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
proc split_by_location {iterms fanout} {
  if {[llength $iterms] <= $fanout} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lappend points [list $iterm {*}[inst_center [$iterm getInst]]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set middle [expr {[llength $points] / 2}]
  set groups {}
  foreach half [list [lrange $points 0 [expr {$middle - 1}]] [lrange $points $middle end]] {
    lappend groups {*}[split_by_location [lmap point $half {lindex $point 0}] $fanout]
  }
  return $groups
}

proc buffer_tree {port buffer fanout} {
  set block  [ord::get_db_block]
  set source [[$block findBTerm $port] getNet]
  set loads  [net_loads $source]
  set level  0
  while {[llength $loads] > $fanout} {
    set inputs {}
    set cluster 0
    foreach group [split_by_location $loads $fanout] {
      set x 0
      set y 0
      foreach iterm $group {
        lassign [inst_center [$iterm getInst]] ix iy
        incr x $ix
        incr y $iy
      }
      set center [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
      set cell [new_cell $buffer ${port}_buf_${level}_$cluster $center]
      set net  [new_net ${port}_net_${level}_$cluster]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      [$cell findITerm Y] connect $net
      [$cell findITerm A] connect $source
      lappend inputs [$cell findITerm A]
      incr cluster
    }
    puts "$port tree: level $level, $cluster buffers"
    set loads $inputs
    incr level
  }
}

# ============================================================================
# scan.tcl : scan flop swap, chain stitching, scan enable tree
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
# Flop swap
# ----------------------------------------------------------------------------
# Each plain flop is rebuilt under its own name as the matching scan flop.
# Flops with an asynchronous set or reset have no scan twin and stay off
# the chains.
proc swap_scan_flops {swap enable_port} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set plain {}
  foreach inst [$block getInsts] {
    if {[regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
      lappend plain $inst $size $vt
    }
  }

  foreach {inst size vt} $plain {
    set name   [$inst getName]
    set master [$db findMaster [dict get $swap $size]_ASAP7_75t_$vt]
    set pins   {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
      [$flop findITerm $pin] connect $net
    }
    if {![dict exists $pins QN]} {
      [$flop findITerm QN] connect [new_net ${name}_qn]
    }
    [$flop findITerm SE] connect $enable_net
  }
  return [expr {[llength $plain] / 3}]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Chains follow the units, not the placement, so that both outlines share
# one stitched netlist. Chain k takes the registers of port k (input unit,
# arrival queues, departure queues and output unit) and is filled up to the
# common length from the other registers in name order, so each chain runs
# through few units.
proc port_of_flop {name units} {
  set rank 0
  foreach unit $units {
    set prefix "$unit\["
    if {[string equal -length [string length $prefix] $prefix $name]} {
      scan [string range $name [string length $prefix] end] %d port
      return [list $port $rank]
    }
    incr rank
  }
  return [list "" 0]
}

proc chain_order {flops count units} {
  set ports   {}
  set central {}
  foreach flop $flops {
    set name [string map {\\ ""} [$flop getName]]
    lassign [port_of_flop $name $units] port rank
    if {$port ne "" && $port < $count} {
      dict lappend ports $port [list $flop $rank $name]
    } else {
      lappend central [list $flop 0 $name]
    }
  }
  set central [lsort -dictionary -index 2 $central]

  set total  [llength $flops]
  set chains {}
  set taken  0
  for {set k 0} {$k < $count} {incr k} {
    set own {}
    if {[dict exists $ports $k]} {
      set own [lsort -integer -index 1 [lsort -dictionary -index 2 [dict get $ports $k]]]
    }
    set length [expr {($total * ($k + 1)) / $count - ($total * $k) / $count}]
    set share  [expr {$length - [llength $own]}]
    if {$share < 0} {
      stage_fail "scan: port $k has [llength $own] flops, more than a chain of $length"
    }
    set chain [lmap item $own {lindex $item 0}]
    foreach item [lrange $central $taken [expr {$taken + $share - 1}]] {
      lappend chain [lindex $item 0]
    }
    incr taken $share
    lappend chains $chain
  }
  return $chains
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
proc stitch_scan_chains {chains units gate_cell test_port report} {
  set block [ord::get_db_block]
  set test_net [[$block findBTerm $test_port] getNet]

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

  set stream [open $report w]
  set index 0
  foreach {domain count} $chains {
    foreach chain [chain_order $domain_flops($domain) $count $units] {
      for {set tail [expr {[llength $chain] - 1}]} {$tail > 0} {incr tail -1} {
        if {![sync_first_stage [lindex $chain $tail] $domain]} {
          break
        }
      }
      set chain [list {*}[lreplace $chain $tail $tail] [lindex $chain $tail]]

      # Scan input, gated by test_mode
      set scan_in [$block findBTerm "scan_in\[$index\]"]
      set gate    [odb::dbInst_create $block [[ord::get_db] findMaster $gate_cell] scan_in_gate_$index]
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
        puts $stream "$index [$flop getName]"
      }

      # Scan output, gated by test_mode
      set scan_out [$block findBTerm "scan_out\[$index\]"]
      set old_net  [$scan_out getNet]
      set gate     [odb::dbInst_create $block [[ord::get_db] findMaster $gate_cell] scan_out_gate_$index]
      [$gate findITerm A] connect $net
      [$gate findITerm B] connect $test_net
      set out_net [new_net scan_out_net_$index]
      $scan_out disconnect
      $scan_out connect $out_net
      [$gate findITerm Y] connect $out_net
      remove_dangling $old_net

      puts [format "scan chain %d: clock %s, %d flops, %s to %s" $index $domain [llength $chain] \
              [[lindex $chain 0] getName] [[lindex $chain end] getName]]
      incr index
    }
  }
  close $stream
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

# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)

set block  [ord::get_db_block]
set scale  [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set die    [$block getDieArea]
set failed 0

proc um {dbu} {
  global scale
  return [expr {double($dbu) / $scale}]
}

proc verdict {name ok detail} {
  global failed
  puts [format "%-4s  %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failed
  }
}

# A routed ECO layout is compared for its outline, banks and pins only. Its
# utilization is judged by check-util, and its chains, beside which the
# spare flops stand tied off, by check-scan.
set routed_eco [expr {[info exists ::env(ROUTED_ECO)] && $::env(ROUTED_ECO)}]

proc skipped {name reason} {
  puts [format "skip  %-22s %s" $name $reason]
}

# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------
# Taps and fill are not counted. The upper margin allows for the buffers
# that placement adds to the scan-inserted netlist, and the lower one for
# snapping the outline to rows and sites.
set util_below 0.5
set util_above 2.5

set target      [dict get $utilization $variant]
set cell_area   0.0
set macro_area  0.0
set macros      {}
set std_cells   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend std_cells $inst
  }
}
set core_w [um [expr {[$core xMax] - [$core xMin]}]]
set core_h [um [expr {[$core yMax] - [$core yMin]}]]
set die_w  [um [expr {[$die xMax] - [$die xMin]}]]
set die_h  [um [expr {[$die yMax] - [$die yMin]}]]
set util   [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]
if {$routed_eco} {
  skipped utilization [format "%.2f%%, a routed ECO layout: judged by check-util" $util]
} else {
  verdict utilization \
    [expr {$util >= $target - $util_below && $util <= $target + $util_above}] \
    [format "%.2f%% (target %.1f%%, -%.1f/+%.1f)" $util $target $util_below $util_above]
}

# The base die has the outline's aspect exactly, to the database unit. The
# narrow die keeps the base height, so it is judged against a base layout.
set die_dbu_w [expr {[$die xMax] - [$die xMin]}]
set die_dbu_h [expr {[$die yMax] - [$die yMin]}]
set outline [format "die %.3f x %.3f um, core %.2f x %.2f um" $die_w $die_h $core_w $core_h]
if {$variant eq "base"} {
  verdict outline [expr {abs($die_dbu_w - $die_aspect * $die_dbu_h) < 1}] \
    [format "%s, width/height %.4f (target %.4f)" $outline [expr {$die_w / $die_h}] $die_aspect]
} elseif {![info exists ::env(BASE_DEF)] || $::env(BASE_DEF) eq ""} {
  verdict outline 0 "$outline, no base layout of the same stage to compare the height with"
} else {
  set stream [open $::env(BASE_DEF)]
  regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} [read $stream] -> x0 y0 x1 y1
  close $stream
  set base_dbu_w [expr {$x1 - $x0}]
  set base_dbu_h [expr {$y1 - $y0}]
  verdict outline [expr {$base_dbu_h == $die_dbu_h && $die_dbu_w < $base_dbu_w}] \
    [format "%s, base die %.3f x %.3f um" $outline [um $base_dbu_w] [um $base_dbu_h]]
}

# ----------------------------------------------------------------------------
# Banks: orientation, channels and halos
# ----------------------------------------------------------------------------
set banks {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks $inst
  }
}
verdict "bank count" [expr {[llength $banks] == 8}] "[llength $banks] of 8"

set bad_orient {}
foreach bank $banks {
  if {[$bank getOrient] ni {R0 MY}} {
    lappend bad_orient "[$bank getName] [$bank getOrient]"
  }
}
verdict "bank orientation" [expr {[llength $bad_orient] == 0}] \
  [expr {[llength $bad_orient] ? [join $bad_orient ", "] : "R0 or MY"}]

# The pins of the master lie on its west edge, so an R0 bank opens west and
# an MY bank east. Every pin edge must face another bank's pin edge across
# a channel.
set closed {}
foreach bank $banks {
  set box [$bank getBBox]
  if {[$bank getOrient] eq "R0"} {
    set edge [$box xMin]
    set toward -1
  } else {
    set edge [$box xMax]
    set toward 1
  }
  set facing 0
  foreach other $banks {
    set other_box [$other getBBox]
    set other_edge [expr {[$other getOrient] eq "R0" ? [$other_box xMin] : [$other_box xMax]}]
    set gap [expr {$toward * ($other_edge - $edge)}]
    if {$other ne $bank && [$other_box yMin] == [$box yMin] && $gap > 0 &&
        [um $gap] >= $bank_channel_min - 0.01 && [um $gap] < 2 * $bank_channel_min} {
      set facing 1
      set channel_width [um $gap]
    }
  }
  if {!$facing} {
    lappend closed [$bank getName]
  }
}
verdict "bank channels" [expr {[llength $closed] == 0}] \
  [expr {[llength $closed] ? "no facing bank: [join $closed {, }]" \
                           : [format "pin edges face across %.2f um (at least %.2f)" \
                                $channel_width $bank_channel_min]}]

# The keep-out is made by cutting the rows, so no row may come within the
# halo of a bank. Cells are held to it too once they are legalized, since
# global placement still lets them overlap the banks.
set halo [expr {round($bank_halo * $scale)}]
proc near_bank {box} {
  global banks halo
  set hits 0
  foreach bank $banks {
    set keep [$bank getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr hits
    }
  }
  return $hits
}

set row_hits 0
foreach row [$block getRows] {
  incr row_hits [near_bank [$row getBBox]]
}

set site_dbu [expr {round($site_width * $scale)}]
set row_dbu  [expr {round($row_height * $scale)}]
set legal 1
foreach inst $std_cells {
  lassign [$inst getOrigin] x y
  if {($x - [$core xMin]) % $site_dbu != 0 || ($y - [$core yMin]) % $row_dbu != 0} {
    set legal 0
    break
  }
}
set cell_hits 0
if {$legal} {
  foreach inst $std_cells {
    incr cell_hits [near_bank [$inst getBBox]]
  }
}
verdict "bank halos" [expr {$row_hits == 0 && $cell_hits == 0}] \
  [format "%d rows and %d cells within %.2f um of a bank%s" $row_hits $cell_hits $bank_halo \
    [expr {$legal ? "" : " (cells not yet legalized, rows only)"}]]

# ----------------------------------------------------------------------------
# Pins: edge and layer
# ----------------------------------------------------------------------------
proc port_group {name} {
  global pin_groups
  foreach edge {west east north south} {
    foreach prefix $pin_groups($edge) {
      if {$name eq $prefix || [string match "${prefix}\\\[*" $name] ||
          ([string index $prefix end] eq "_" && [string match "${prefix}*" $name])} {
        return $edge
      }
    }
  }
  return ""
}

set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [$bterm getName]
  set edge [port_group $name]
  set bpins [$bterm getBPins]
  if {$edge eq "" || [llength $bpins] != 1} {
    lappend misplaced $name
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  switch $edge {
    west  { set touch [expr {[$shape xMin] == [$die xMin]}] }
    east  { set touch [expr {[$shape xMax] == [$die xMax]}] }
    south { set touch [expr {[$shape yMin] == [$die yMin]}] }
    north { set touch [expr {[$shape yMax] == [$die yMax]}] }
  }
  if {!$touch || $layer ni $pin_layers($edge)} {
    lappend misplaced "$name ($layer)"
  }
}
verdict "pin edges and layers" [expr {[llength $misplaced] == 0}] \
  [format "%d of %d ports off their edge or layer%s" [llength $misplaced] $pins \
    [expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 4] {, }]" : ""}]]

# The narrow outline keeps the north, south and west pins of the base in
# place and layer, and moves the east pins with the edge.
proc def_pins {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  regexp {DIEAREA \( 0 0 \) \( (\d+)} $text -> width
  set pins [dict create]
  set section [string range $text [string first "\nPINS" $text] [string first "END PINS" $text]]
  foreach entry [lrange [split [string map [list "\n    - " "\x01"] $section] "\x01"] 1 end] {
    if {[regexp {USE (POWER|GROUND)} $entry]} {
      continue
    }
    regexp {LAYER (\S+)} $entry -> layer
    regexp {(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $entry -> x y
    dict set pins [lindex $entry 0] [list $layer $x $y]
  }
  return [list $width $pins]
}

if {$variant eq "narrow" && (![info exists ::env(BASE_DEF)] || $::env(BASE_DEF) eq "")} {
  verdict "pins against base" 0 "no base layout of the same stage to compare with"
} elseif {$variant eq "narrow"} {
  lassign [def_pins $::env(BASE_DEF)] base_width base_pins
  lassign [def_pins $::env(DEF)] own_width own_pins
  set shift [expr {$base_width - $own_width}]
  set moved {}
  dict for {name place} $base_pins {
    lassign $place layer x y
    if {[port_group $name] eq "east"} {
      set x [expr {$x - $shift}]
    }
    if {![dict exists $own_pins $name] || [dict get $own_pins $name] ne [list $layer $x $y]} {
      lappend moved $name
    }
  }
  verdict "pins against base" [expr {[llength $moved] == 0}] \
    [format "%d of %d pins differ, east edge moved %.3f um%s" [llength $moved] \
      [dict size $base_pins] [um $shift] \
      [expr {[llength $moved] ? ": [join [lrange $moved 0 4] {, }]" : ""}]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst  [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    if {[$inst findITerm $input] eq "NULL"} {
      return ""
    }
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# Loads of a net, looking through buffers and inverters (port, hold and
# repair cells, which may put inverter pairs on a chain). The scan shift
# simulation checks the polarity.
proc loads_through_buffers {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set out  [$inst findITerm Y]
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Ports reached from a net through buffers and inverters
proc ports_through_buffers {net} {
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach port [$current getBTerms] {
      lappend ports [$port getName]
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set out  [$inst findITerm Y]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] &&
          $out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend nets [$out getNet]
      }
    }
  }
  return $ports
}

# scan_in[k] reaches the first SI through one gate, and the chain runs QN to
# SI until a gate drives scan_out[k]. Buffers and inverters on the way are
# looked through.
proc trace_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set gates [lmap iterm [loads_through_buffers $net] {$iterm getInst}]
  if {[llength $gates] != 1} {
    return [list error "scan_in\[$index\] drives [llength $gates] cells"]
  }
  set net [[[lindex $gates 0] findITerm Y] getNet]
  set flops {}
  set limit [llength [$block getInsts]]
  while {1} {
    set loads [loads_through_buffers $net]
    set next ""
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    if {[llength $flops] > $limit} {
      return [list error "chain $index loops"]
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  foreach iterm $loads {
    set out [[$iterm getInst] findITerm Y]
    if {$out ne "NULL" && [$out getNet] ne "NULL" &&
        [lsearch -exact [ports_through_buffers [$out getNet]] "scan_out\[$index\]"] >= 0} {
      return [list ok $flops]
    }
  }
  return [list error "chain $index does not reach scan_out\[$index\]"]
}

set chain_errors {}
set chained {}
set summary {}
set index 0
foreach {domain count} $scan_chains {
  for {set k 0} {$k < $count} {incr k} {
    lassign [trace_chain $index] status result
    if {$status ne "ok"} {
      lappend chain_errors $result
    } else {
      set wrong 0
      foreach flop $result {
        if {[clock_port [$flop findITerm CLK]] ne $domain} {
          incr wrong
        }
        lappend chained [$flop getName]
      }
      if {$wrong > 0} {
        lappend chain_errors "chain $index: $wrong flops not on $domain"
      }
      set last [lindex $result end]
      set source [driver_of [[$last findITerm D] getNet]]
      if {$source ne "" && [[$source getInst] findITerm CLK] ne "NULL" &&
          [clock_port [[$source getInst] findITerm CLK]] ni [list $domain ""]} {
        lappend chain_errors "chain $index ends on a synchronizer first stage"
      }
      lappend summary "$index:[llength $result]"
    }
    incr index
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set chained_count [llength [lsort -unique $chained]]
if {$chained_count != $scan_flops} {
  lappend chain_errors "$chained_count of $scan_flops scan flops on a chain"
}
if {$routed_eco} {
  skipped "scan chains" "$chained_count of $scan_flops scan flops on $index chains, a routed ECO layout: judged by check-scan"
} else {
  verdict "scan chains" [expr {[llength $chain_errors] == 0}] \
    [expr {[llength $chain_errors] ? [join $chain_errors "; "] \
                                   : "$index chains, flops [join $summary { }]"}]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signal wires, where the DEF has any, stay at or below the top signal layer.
lassign [split $signal_layers -] low_layer high_layer
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $high_layer] getRoutingLevel]
set above {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    lappend above [$layer getName]
  }
}
set in_nets 0
set high_wires 0
set routed 0
set stream [open $::env(DEF)]
while {[gets $stream line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(ROUTED|NEW) +(\S+)} $line -> kind layer]} {
    incr routed
    if {$layer in $above} {
      incr high_wires
    }
  }
}
close $stream
verdict "signal layers" [expr {$high_wires == 0}] \
  [expr {$routed ? "$high_wires of $routed wire segments above $high_layer" \
                 : "no signal wiring yet, pins only"}]

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
if {$failed > 0} {
  puts "floorplan check: $failed FAILED ($variant, $::env(DEF))"
  exit 1
}
puts "floorplan check: all passed ($variant, $::env(DEF))"
exit 0

# ============================================================================
# check_skew.tcl : clock arrival spread at the port registers
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set corner   $::env(CORNER)
set limit_ps 62.5

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_libraries $corner
read_def $::env(DEF)
# The constraints are read as before the tree, because the port delays that
# count from the mean arrival cost minutes to set up and play no part here.
set ::clock_tree_built 0
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $rc_script
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Layout may put buffers or inverter pairs between a pin and its register,
# so both directions are traced through them.
proc passes {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc registers_after {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {$depth > 0 && [passes $inst]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[registers_after $next [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc register_before {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      return $inst
    }
    if {$depth > 0 && [passes $inst] && [[$inst findITerm A] getNet] ne "NULL"} {
      return [register_before [[$inst findITerm A] getNet] [expr {$depth - 1}]]
    }
  }
  return ""
}

set link_ports {xp_* xm_* yp_* ym_* zp_* zm_* mu0_* mu1_*}
set registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  set matched 0
  foreach pattern $link_ports {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {$net eq "NULL" || !$matched} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend registers {*}[registers_after $net 4]
  } else {
    set register [register_before $net 4]
    if {$register ne ""} {
      lappend registers $register
    }
  }
}
set registers [lsort -unique $registers]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# The late arrival of the rising clock edge at each clock pin
report_worst_slack -max
set arrivals {}
foreach register $registers {
  sta::redirect_string_begin
  report_arrival [get_pins [$register getName]/CLK]
  set report [sta::redirect_string_end]
  if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $report -> late]} {
    lappend arrivals [list [$register getName] $late]
  }
}
set missing [expr {[llength $registers] - [llength $arrivals]}]
if {[llength $arrivals] == 0 || $missing > 0} {
  puts "skew $corner: FAIL, [llength $registers] port registers, $missing without a clk arrival"
  exit 1
}

set total 0.0
foreach item $arrivals {
  set total [expr {$total + [lindex $item 1]}]
}
set mean [expr {$total / [llength $arrivals]}]
set arrivals [lsort -real -index 1 $arrivals]
lassign [lindex $arrivals 0] early_name early
lassign [lindex $arrivals end] late_name late
set spread [expr {max($late - $mean, $mean - $early)}]

puts [format "skew %s: %d port registers on clk, insertion delay mean %.1f ps" \
  $corner [llength $arrivals] $mean]
puts [format "skew %s: earliest %.1f ps (%s)" $corner $early $early_name]
puts [format "skew %s: latest   %.1f ps (%s)" $corner $late $late_name]
if {$spread > $limit_ps} {
  puts [format "skew %s: FAIL, %.1f ps from the mean, limit %.1f ps" $corner $spread $limit_ps]
  exit 1
}
puts [format "skew %s: PASS, %.1f ps from the mean, limit %.1f ps" $corner $spread $limit_ps]

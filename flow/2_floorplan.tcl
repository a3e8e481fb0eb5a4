# ============================================================================
# 2_floorplan.tcl : outline, banks, pins, taps, power grid
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
load_netlist

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_checked_sdc
source $rc_script
set_dont_use $dont_use
keep_frozen_logic

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The base die is r = 1.5 wide to 1 high, and its core, a margin m inside,
# holds the outline area at the base utilization. With H the die height,
# (r H - 2 m)(H - 2 m) = A_core, so
#   H = (m (r + 1) + sqrt(m^2 (r - 1)^2 + r A_core)) / r.
# H is rounded so that the core holds an even number of rows, and the core
# width r H - 2 m is then a whole number of sites. The narrow variant keeps
# the height, and its east edge holds this netlist at its own utilization.
set design_area  [expr {$cell_area + $macro_area}]
set base_core    [expr {$outline_area / ([dict get $utilization base] / 100.0)}]
set die_h_exact  [expr {($core_margin * ($die_aspect + 1) +
                         sqrt(($core_margin * ($die_aspect - 1)) ** 2 + $die_aspect * $base_core)) /
                        $die_aspect}]
set core_h       [snap [expr {$die_h_exact - 2 * $core_margin}] [expr {2 * $row_height}]]
set die_h        [expr {$core_h + 2 * $core_margin}]
set base_die_w   [expr {$die_aspect * $die_h}]
set base_w       [snap [expr {$base_die_w - 2 * $core_margin}] $site_width]
# Core width, on the site grid, that holds an area at the narrow utilization
proc narrow_core_w {area core_h} {
  global utilization site_width
  return [snap [expr {$area / ([dict get $utilization narrow] / 100.0) / $core_h}] $site_width]
}
set narrow_w     [narrow_core_w $design_area $core_h]
set core_w       [expr {$variant eq "narrow" ? $narrow_w : $base_w}]
set die_w        [expr {$core_w + 2 * $core_margin}]
# North and south pins span the die width that the outline area takes at the
# narrow utilization, which lies inside both outlines.
set pin_span_w   [expr {[narrow_core_w $outline_area $core_h] + 2 * $core_margin}]
if {$pin_span_w > $die_w} {
  stage_fail [format "outline: the north and south pins span %.3f um, beyond the die's %.3f um" \
                $pin_span_w $die_w]
}
if {abs($base_w + 2 * $core_margin - $base_die_w) > 1e-6} {
  stage_fail [format "outline: base core %.3f um is off the site grid" $base_w]
}

initialize_floorplan \
  -site      $site_name \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]]
source $tracks_script

puts [format "outline: %s, cells %.1f um2, banks %.1f um2, core %.2f x %.2f um, %.2f%%, die %.2f x %.2f um (%.4f:1)" \
        $variant $cell_area $macro_area $core_w $core_h \
        [expr {100.0 * $design_area / ($core_w * $core_h)}] $die_w $die_h [expr {$die_w / $die_h}]]

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Writes and reads rotate over the banks, so every bank sees every port alike
# and the slots are filled in bank order: the south row holds banks 0 to 3.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [$inst getName] $inst
  }
}
set bank_names [lsort -dictionary [dict keys $banks]]
if {[llength $bank_names] != 8} {
  stage_fail "expected 8 banks of $bank_master, found [llength $bank_names]"
}

set bank_w  [microns [[$db findMaster $bank_master] getWidth]]
set bank_h  [microns [[$db findMaster $bank_master] getHeight]]

# Register area of each unit, and the logic that the netlist carries per
# register area
set register_area 0.0
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] eq "NULL" || [string match ICG* [$master getName]]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set register_area [expr {$register_area + $area}]
  set unit [lindex [split [string map {\\ ""} [$inst getName]] .] 0]
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}
set logic_per_register [expr {$cell_area / $register_area}]

# The corridor between the rows offers on M4 alone the tracks that global
# routing holds back on M6 over both rows of a column, because its own M6
# carries the traffic that crossed there before.
lassign $bank_route_reserve reserve_layer reserve_share
set tech         [$db getTech]
set m4_pitch     [microns [[$tech findLayer M4] getPitch]]
set m6_pitch     [microns [[$tech findLayer $reserve_layer] getPitch]]
set held_tracks  [expr {$reserve_share * 2 * $bank_h / $m6_pitch}]
set bank_row_gap [expr {ceil($held_tracks * $m4_pitch / $macro_grid_y) * $macro_grid_y}]
set block_h      [expr {2 * $bank_h + $bank_row_gap}]

proc region_width {units count minimum height} {
  global unit_area logic_per_register place_density macro_grid_x
  set area 0.0
  foreach unit $units {
    if {[dict exists $unit_area $unit]} {
      set area [expr {$area + [dict get $unit_area $unit]}]
    }
  }
  set width [expr {$area * $logic_per_register / ($count * $height * $place_density)}]
  return [expr {max($minimum, ceil($width / $macro_grid_x) * $macro_grid_x)}]
}
set bank_channel [region_width $channel_units 2 $bank_channel_min $block_h]
set bank_spine   [region_width $spine_units 1 $bank_spine_min $block_h]
set block_w      [expr {4 * $bank_w + 2 * $bank_channel + $bank_spine}]
set block_x      [expr {$core_margin + ($core_w - $block_w) / 2.0}]
set block_y      [expr {$core_margin + ($core_h - $block_h) / 2.0}]
puts [format "bank block: %.2f x %.2f um, channels %.2f um, spine %.2f um, corridor %.2f um" \
        $block_w $block_h $bank_channel $bank_spine $bank_row_gap]

# Columns 0 and 1 face the west channel, 2 and 3 the east one. The pins sit
# on the west edge of the master, so MY turns them east.
set column_x [list \
  $block_x \
  [expr {$block_x + $bank_w + $bank_channel}] \
  [expr {$block_x + 2 * $bank_w + $bank_channel + $bank_spine}] \
  [expr {$block_x + 3 * $bank_w + 2 * $bank_channel + $bank_spine}]]

# Rows sit on a grid that is common to the cell rows and the M4 tracks, so
# the bank pins land on tracks.
set row_y [list [expr {ceil($block_y / $macro_grid_y) * $macro_grid_y}]]
lappend row_y [expr {ceil(([lindex $row_y 0] + $bank_h + $bank_row_gap) / $macro_grid_y) \
                     * $macro_grid_y}]

# Columns step by 0.432 um, the period shared by the sites and the M3 and M5
# tracks, at a phase for each orientation where the router reaches the M4
# pins clear of the bank's own supply bars. Other phases left M4 spacing
# faults at every pin of a column.
foreach name $bank_names index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set orient [lindex $bank_orient $column]
  set x [expr {floor([lindex $column_x $column] / $macro_grid_x) * $macro_grid_x \
               + [dict get $macro_phase_x $orient]}]
  set y [lindex $row_y [expr {$index / 4}]]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [dict get $banks $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc edge_pins {prefixes} {
  set pins {}
  foreach prefix $prefixes {
    set inputs  {}
    set outputs {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name ne $prefix && ![string match "${prefix}\\\[*" $name] &&
          !([string index $prefix end] eq "_" && [string match "${prefix}*" $name])} {
        continue
      }
      if {[$bterm getIoType] eq "INPUT"} {
        lappend inputs $name
      } else {
        lappend outputs $name
      }
    }
    lappend pins {*}[lsort -dictionary $inputs] {*}[lsort -dictionary $outputs]
  }
  return $pins
}

proc on_track {layer coord axis} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set track [expr {round(([dbu $coord] - $origin) / double($step))}]
  return [microns [expr {$origin + $track * $step}]]
}

# North and south pins keep their places in both variants.
set edge_span(west)  [list $pin_corner_keep [expr {$die_h - $pin_corner_keep}]]
set edge_span(east)  $edge_span(west)
set edge_span(north) [list $pin_corner_keep [expr {$pin_span_w - $pin_corner_keep}]]
set edge_span(south) $edge_span(north)

set placed_pins 0
foreach edge {west east north south} {
  set pins  [edge_pins $pin_groups($edge)]
  lassign $edge_span($edge) start end
  set step  [expr {($end - $start) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set layer [lindex $pin_layers($edge) [expr {$index % 2}]]
    set along [expr {$start + ($index + 0.5) * $step}]
    switch $edge {
      west  { set xy [list 0.0 [on_track $layer $along y]] }
      east  { set xy [list $die_w [on_track $layer $along y]] }
      north { set xy [list [on_track $layer $along x] $die_h] }
      south { set xy [list [on_track $layer $along x] 0.0] }
    }
    place_pin -pin_name $pin -layer $layer -location $xy -force_to_die_boundary
    incr index
    incr placed_pins
  }
}

set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$placed_pins != $signal_ports} {
  stage_fail "pins: $placed_pins of $signal_ports ports have an edge"
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# The halo covers the gap between the two bank rows, which would otherwise
# hold short rows without taps.
set halo_y [expr {max($bank_halo, ([lindex $row_y 1] - [lindex $row_y 0] - $bank_h) / 2.0 + $row_height)}]
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $bank_halo \
  -halo_width_y   $halo_y

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core_grid -pins $pdn_pin_layer
foreach {layer width} $pdn_rails {
  add_pdn_stripe -grid core_grid -layer $layer -width $width -followpins
}
foreach {layer width pitch offset} $pdn_straps {
  add_pdn_stripe -grid core_grid -layer $layer -width $width -pitch $pitch -offset $offset
}

# M6 reaches the mesh through M7 straps. A stacked via from M6 straight to
# M9 leaves M7 pads wider than the M7 width limit and V6 cuts 34 nm apart.
# The V6 and V8 arrays get a wider cut pitch, because the default arrays
# break the kit's cut spacing there.
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch [dict get $pdn_cut_pitch M6]
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch [dict get $pdn_cut_pitch M8]

# The bank supply pins are M4 bars across the macro. M5 straps over each
# bank reach every bar. With only the core M6 and M7 straps above them, the
# banks dropped 30 mV, most of it along M6 to the nearest M7 strap, which
# missed some banks by 4 um. Each bank therefore carries its own M6 straps
# and one M7 pair that lands on the M8 mesh.
define_pdn_grid -name bank_grid -macro -cells $bank_master -grid_over_boundary
foreach {layer width pitch offset} $pdn_bank_grid {
  add_pdn_stripe -grid bank_grid -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid bank_grid -layers {M4 M5}
add_pdn_connect -grid bank_grid -layers {M5 M6}
add_pdn_connect -grid bank_grid -layers {M6 M7} -cut_pitch [dict get $pdn_cut_pitch M6]
add_pdn_connect -grid bank_grid -layers {M7 M8}

pdngen

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set bank_boxes {}
foreach name $bank_names {
  set inst [dict get $banks $name]
  set box  [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    stage_fail "$name: orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    stage_fail "$name: outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [dbu $site_width] != 0 ||
      ([$box yMin] - [$core yMin]) % [dbu $row_height] != 0} {
    stage_fail "$name: off the placement grid"
  }
  foreach other $bank_boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      stage_fail "$name: overlaps another bank"
    }
  }
  lappend bank_boxes $box
  foreach pin {VDD VSS} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $pin} {
      stage_fail "$name/$pin: not on the $pin net"
    }
  }
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} error]} {
    stage_fail "power grid $net: $error"
  }
}
puts "floorplan: 8 banks legal, supplies connected"

save_stage 2_floorplan

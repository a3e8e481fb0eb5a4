# ============================================================================
# settings.tcl : layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and run
# ----------------------------------------------------------------------------
set design        torus_router
set variant       [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "base"}]
set results_dir   $::env(RESULTS_DIR)
set netlist       $::env(NETLIST)
set sdc_file      $::env(SDC)
set threads       [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set platform_dir  [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) \
                                                           : "/opt/orfs/flow/platforms/asap7"}]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set lef_dir       $platform_dir/lef
set lib_dir       $platform_dir/lib/NLDM
set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set bank_master   fakeregfile_128x64
set cell_lefs     [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                        $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
                        $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
                        $lef_dir/$bank_master.lef]
set vt_flavors    {LVT RVT SLVT}
set corner_tags   {slow SS typical TT fast FF}
set bank_lib      $lib_dir/$bank_master.lib
set rc_script     $platform_dir/setRC.tcl
set rcx_rules     $platform_dir/rcx_patterns.rules
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_swap       {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable     scan_en
set test_mode       test_mode
set scan_chains     {clk 8 pclk 1}
set scan_port_units {g_input u_buffer_ctrl.g_arrival u_buffer_ctrl.g_departure g_output}
set scan_gate_cell  AND2x2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site_name      asap7sc7p5t
set site_width     0.054
set row_height     0.27
set utilization    {base 44.0 narrow 48.0}
# The base outline and the span of the north and south pins are sized for
# the frozen netlist of release 1.0 (cells 11,289.7 um2 and banks
# 2,247.2 um2), so that a release with mended RTL keeps the base die and
# every fixed pin. The narrow east edge is placed for the netlist laid out.
set outline_area   13536.9
set die_aspect     1.5
set core_margin    4.32
set macro_grid_y   2.16
set macro_grid_x   0.432
set macro_phase_x  {MY 0.0 R0 0.270}

# Bank block: two rows of four columns. A channel or the spine is at least
# its minimum width, and wider where the registers of its units need more,
# counted with the netlist's logic per register area at the placement
# density. The channels hold the write crossbar and the staging lines.
set bank_channel_min  21.6
set bank_spine_min    17.28
set channel_units     {u_write_xbar}
foreach port {0 1 2 3 4 5 6 7} {
  lappend channel_units "g_stage\[$port\]"
}
set spine_units       {u_switch_alloc u_read_sched}
set bank_halo         1.08
set bank_orient       {MY R0 MY R0}

# Global routing holds back this share of M6 over the banks, so that the
# traffic across the bank columns takes the corridor between the two rows.
set bank_route_reserve {M6 0.25}

# Pins: layers along each edge, west to east or south to north
set pin_layers(west)   {M4 M6}
set pin_layers(east)   {M4 M6}
set pin_layers(north)  {M5 M7}
set pin_layers(south)  {M5 M7}
set pin_groups(west)   {xp_ xm_}
set pin_groups(north)  {yp_ ym_}
set pin_groups(south)  {zp_ clk rst_n scan_en test_mode scan_in scan_out zm_ pclk presetn apb_}
set pin_groups(east)   {mu0_ mu1_}
set pin_corner_keep    6.0

# Taps
set tap_master     TAPCELL_ASAP7_75t_R
set tap_distance   25.0

# Power grid: layer, width, pitch, offset. M8 carries no signal, so its
# straps stand at half the M9 pitch and shorten the M7 runs to the mesh.
# The rails of a channel row end at the bank halos on both sides, so only
# the M5 straps that cross the row feed it. At a 10.8 um pitch, whose phase
# follows the core origin, the narrow outline left one strap for the 19.4 um
# rows of the west channel, and the bank clock buffer at a rail end dropped
# 2.89%. At 5.4 um every channel row is crossed by at least three straps.
set pdn_rails      {M1 0.018 M2 0.018}
set pdn_straps     {M5 0.12 5.4 2.7  M6 0.288 12.0 3.0  M7 0.544 16.0 12.0
                    M8 1.6 8.0 2.0  M9 1.6 16.0 4.0}
set pdn_bank_grid  {M5 0.12 2.0 0.6  M6 0.288 6.0 1.5  M7 0.544 8.0 2.0}
set pdn_pin_layer  M9
set pdn_cut_pitch  {M6 {0.08 0.08} M8 {0.114 0.114}}

# Static drop estimate: typical supply, even activity, fixed bank power
set supply_volts   0.7
set ir_activity    0.2
set bank_power_mw  5.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density  0.62
set clock_ports    {clk pclk}
set scan_buffer    BUFx4_ASAP7_75t_R
set scan_fanout    24
set tie_cells      {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L}
set tie_separation 2.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set cts_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buf      BUFx12f_ASAP7_75t_L
set cts_wire_layer    M5
set cts_max_slew      60
set bank_clock        clk
set bank_clock_pins   {rclk wclk}
set bank_clock_buffer BUFx12f_ASAP7_75t_L
set hold_margin       15

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------
# M1 stays inside the cells. Router wires on M1 across the V0 stub of an
# input pin (OR2x2 B, XNOR2x2) break the kit's V0.M1.AUX.3, which the
# router does not know.
set signal_layers  M2-M7
set clock_layers   M4-M7
set layer_res      {M8 8.4e-3 M9 8.9e-3}
set fill_cells     {}
foreach flavor {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# Highlight group and register names of each unit in the placed view. The
# groups draw in green, yellow, cyan, magenta, red, dark green, dark magenta
# and blue.
set picture_units {0 g_input*  1 g_output*  2 u_buffer_ctrl.g_arrival*  3 u_buffer_ctrl.g_departure*
                   4 u_buffer_ctrl.g_link*  5 u_switch_alloc*  6 u_write_xbar*  7 u_read_sched*}

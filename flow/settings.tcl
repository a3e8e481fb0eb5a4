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
set corner_tags   {slow SS fast FF}
set bank_lib      $lib_dir/$bank_master.lib
set rc_script     $platform_dir/setRC.tcl
set rcx_rules     $platform_dir/rcx_patterns.rules
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site_name      asap7sc7p5t
set site_width     0.054
set row_height     0.27
set utilization    44.0
set aspect         1.5
set narrow_cut     [expr {4.0 / 48.0}]
set core_margin    4.32
set macro_grid_y   2.16
set macro_grid_x   0.432
set macro_phase_x  {MY 0.0 R0 0.270}

# Scan flop swap
set scan_swap      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable    scan_en
set test_mode      test_mode

# Bank block: two rows of four columns
set bank_channel   21.6
set bank_spine     17.28
set bank_row_gap   2.16
set bank_halo      1.08
set bank_orient    {MY R0 MY R0}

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
set pdn_rails      {M1 0.018 M2 0.018}
set pdn_straps     {M5 0.12 10.8 2.7  M6 0.288 12.0 3.0  M7 0.544 16.0 12.0
                    M8 1.6 8.0 2.0  M9 1.6 16.0 4.0}
set pdn_bank_grid  {M5 0.12 2.0 0.6  M6 0.288 6.0 1.5  M7 0.544 8.0 2.0}
set pdn_pin_layer  M9
set pdn_cut_pitch  {M6 {0.08 0.08} M8 {0.114 0.114}}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density  0.62
set scan_chains    {clk 8 pclk 1}
set clock_ports    {clk pclk}
set scan_gate_cell AND2x2_ASAP7_75t_R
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

# DESIGN
set design_top tau_top
set build_dir build/flow
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set sdc_file constraints/func.sdc

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set ring_master fakeram7_128x64
set lut_master fakeram_256x64
foreach master [list $ring_master $lut_master] { lappend cell_lefs $platform_dir/lef/$master.lef }

# Cells in LVT and RVT, macro views last because the first file sets the units. The macros have a
# typical view only, so every corner takes it, with the SDC's 10% derate.
proc corner_liberty {corner} {
  global platform_dir ring_master lut_master
  set files {}
  foreach vt {L R} {
    lappend files \
      $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach master [list $ring_master $lut_master] { lappend files $platform_dir/lib/NLDM/$master.lib }
  return $files
}
set liberty_files [corner_liberty SS]
set corner_files [dict create slow $liberty_files fast [corner_liberty FF]]

# CELL CHOICE
# Flops, latches and clock gates stay LVT. Cells of a third of a track or less crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* SDFL* *DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R DLL*_ASAP7_75t_R DHL*_ASAP7_75t_R ICG*_ASAP7_75t_R}

# FLOORPLAN
# The outline holds the routed cells, taps and macros at the target utilisation. With three lanes the
# placed design held 10,220 um2 of standard cells. The trial outline allowed 6% for the clock tree,
# hold buffers and repair after the tree and routing. On the first full pass they added 3.8%, to
# 10,606 um2 of routed cells. With 91 um2 of taps and 4,274 um2 of macros, (10,606 + 91 + 4,274) / 0.52
# gives a core of 28,790 um2. Snapped to whole M7 bands it is 200.6 um wide and 143.6 um tall.
# The macro area is taken from the netlist.
set cell_area_estimate 10697.0          ;# um2 of routed standard cells and taps
set target_utilisation 0.52
set aspect_ratio 1.4                    ;# width over height
set site_name asap7sc7p5t
set core_margin 1.08                    ;# um between die and core on every side
set macro_halo 1.08                     ;# um of keep-out round every macro
set lut_channel 22.0                    ;# um between facing LUT columns
set lut_column_depth 2                  ;# LUT macros stacked in one column
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25                     ;# um, the kit's tap pitch

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_skew_bound 50                 ;# ps, the tree builder's own bound
set clock_cluster_size 30
set clock_cluster_diameter 40           ;# um
# The mean is set on placement estimates, which read the tree 13 ps slower than the extracted
# routing did on the first full passes, so the target sits about that much above the extracted mean
# we aim at. That mean is kept near 327 ps, so that the latest register stays clear of 350 ps.
set clock_mean_target 340               ;# ps at SS on estimates, for about 327 on extracted wires
set clock_delay_buffer BUFx12_ASAP7_75t_L
set clock_delay_step 20                 ;# ps that one root buffer adds at SS, roughly
set clock_delay_limit 16                ;# root buffers at most, for the register port tree's 250 ps
set clock_delay_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set macro_clock_pin clk
set macro_clock_lead 22                 ;# ps ahead of the registers that drive a macro
set macro_clock_buffers {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set macro_buffer_delays {45 95}         ;# ps at SS, fastest and slowest tap buffer into a macro clock pin
set macro_wire_delay 0.3                ;# ps per um of branch wire, first guess
set macro_tap_reach 80                  ;# um from a macro clock pin to the branches it may tap
set macro_tap_tries 4

# TIMING REPAIR
set setup_margin 5                      ;# ps
set hold_margin 10                      ;# ps, for the top's flat timing

# ROUTING
set top_layer M7
set signal_layers M2-$top_layer
set clock_layers M4-$top_layer
set m7_band_tracks 32                   ;# reserved M7 tracks in each band, one band every three times that
set route_adjustment 0.20               ;# share of each layer's tracks kept back at global route
set route_setup_floor -18               ;# ps, least setup slack at global route for a detailed route (2% of the period)
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# PINS
set tower_pin_layer M6
set tau_pin_layer M4
set south_pin_layer M5
set north_pin_layer M5

# PLACEMENT
set place_density 0.60
set place_seed 1

# SCAN
set scan_chain_count 12
set scan_balance 0.10                   ;# largest spread of chain lengths, as a share of the mean
set lockup_master DLLx1_ASAP7_75t_L
set scan_out_gate AND2x2_ASAP7_75t_L    ;# scan_out is the chain tail AND scan_en
set scan_out_buffer BUFx4_ASAP7_75t_L

# SPARE CELLS
# Groups of spare gates on a regular grid over the standard-cell area, so that a later change of
# function can be made in the metal layers alone. Each group holds the gates that a small control or
# datapath fix needs: inverters and a buffer, 2-input NAND and NOR, AND-OR-invert and OR-AND-invert,
# an XOR, an AND-OR that serves as a 2:1 mux with one of the inverters on its select (the kit has no
# mux cell), and a flop. The flop has no scan input and stays off the chains. Every input is tied low
# through a tie cell of its row, and every output is open. The grid has 8 columns and 6 rows over the
# standard-cell area; points inside a macro keep-out are dropped, and the others go to the nearest
# free place clear of the keep-outs, the channel between the LUT columns and the core edges. A point in
# the channel with no free place within reach is dropped.
set spare_columns 8
set spare_rows 6
set spare_cells {
  flop  DFFHQNx1_ASAP7_75t_L
  xor   XOR2x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  ao22  AO22x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  nand0 NAND2x1_ASAP7_75t_L
  nand1 NAND2x1_ASAP7_75t_L
  nor0  NOR2x1_ASAP7_75t_L
  nor1  NOR2x1_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  inv0  INVx2_ASAP7_75t_L
  inv1  INVx1_ASAP7_75t_L
  inv2  INVx1_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_clock_port clk
set spare_macro_clearance 3.0           ;# um beyond a macro keep-out or the LUT channel
set spare_edge_clearance 6.0            ;# um from the core edges, where the pins and their buffers lie
set spare_search_radius 25.0            ;# um round a grid point in which a free place is sought

# INPUT PORT HOLD
# Every input port's paths get at least this hold slack at FF on placement estimates, by delay
# buffers in front of the registers. The top's flat timing can take 4 to 6 ps off a block's hold, so
# sign-off must show 15 ps; extracted wires read up to 3 ps less than the estimates did on these paths.
set port_hold_target 24                 ;# ps at FF on placement estimates
set port_hold_buffer BUFx2_ASAP7_75t_R
set port_hold_rounds 6
# After routing, the ports are measured on extracted wires, where long port nets read up to 13 ps less
# hold than their placement estimates, and each path still under this target gets its buffers by an
# ECO on the routed database. The margin over 15 ps covers the new routes.
set port_hold_eco_target 18             ;# ps at FF on extracted wires, func and shift modes
set port_hold_signoff_target 15         ;# ps at FF, the block's own sign-off
set port_hold_buffer_delay 8            ;# ps that one buffer adds at FF, roughly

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
set liberty_files {}
foreach vt {L R} {
  lappend liberty_files \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach master [list $ring_master $lut_master] {
  lappend cell_lefs $platform_dir/lef/$master.lef
  lappend liberty_files $platform_dir/lib/NLDM/$master.lib
}

# CELL CHOICE
# Flops, latches and clock gates stay LVT. Cells of a third of a track or less crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* SDFL* *DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R DLL*_ASAP7_75t_R DHL*_ASAP7_75t_R ICG*_ASAP7_75t_R}

# FLOORPLAN
set cell_area_estimate 10000.0          ;# um2 of routed standard cells
set target_utilisation 0.52
set aspect_ratio 1.4                    ;# width over height
set site_name asap7sc7p5t
set core_margin 1.08                    ;# um between die and core on every side
set macro_halo 1.08                     ;# um of keep-out round every macro
set lut_channel 22.0                    ;# um between facing LUT columns
set lut_column_depth 2                  ;# LUT macros stacked in one column
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25                     ;# um, the kit's tap pitch

# ROUTING
set top_layer M7
set signal_layers M2-$top_layer
set clock_layers M4-$top_layer
set m7_band_tracks 32                   ;# reserved M7 tracks in each band, one band every three times that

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
set scan_out_buffer BUFx4_ASAP7_75t_L

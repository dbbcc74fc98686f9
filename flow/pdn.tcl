source flow/common.tcl
open_checkpoint floorplan

# SUPPLY NETS
set_voltage_domain -name Core -power VDD -ground VSS

# CORE GRID
# M7 straps are the block's supply pins. VDD sits in the middle of the free tracks of every
# even band period and VSS of every odd one, so that no strap touches a reserved band.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch [microns [$m7 getPitch]]
set m7_origin [microns [lindex [[$block findTrackGrid $m7] getGridPatternX 0] 0]]
set band_period [expr {3 * $m7_band_tracks * $m7_pitch}]
set m7_width 0.544
set free_middle [expr {$m7_origin + ($m7_band_tracks - 0.5) * $m7_pitch}]
set core_llx [microns [[$block getCoreArea] xMin]]
set m7_offset [expr {$free_middle - $m7_width / 2 - $core_llx}]

define_pdn_grid -name core -voltage_domains Core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$band_period - $m7_width}] \
  -pitch [expr {2 * $band_period}] -offset [format %.3f $m7_offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default M6-M7 cut arrays break the V6 spacing rule, so the cuts are spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# MACRO GRID
# The macros bring their supplies on M4 bars across their width. M5 straps over every macro reach each bar.
# The grid's halo is half the row keep-out, so that the first rail beyond a macro still meets the core straps.
set grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name macros -voltage_domains Core -macro -cells [list $ring_master $lut_master] \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

save_stage pdn

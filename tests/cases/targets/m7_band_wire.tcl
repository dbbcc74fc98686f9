source flow/settings.tcl

# Writes a copy of a routed DEF with one supply strap laid on M7 across the first reserved band,
# which the M7 check must reject.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(IN_DEF)
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set tracks [lsort -integer [[$block findTrackGrid $m7] getGridX]]
set x [lindex $tracks [expr {2 * $m7_band_tracks + 3}]]
set width [$m7 getWidth]
set die [$block getDieArea]
set net [$block findNet VSS]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire $m7 [expr {$x - $width / 2}] [$die yMin] [expr {$x + $width / 2}] [$die yMax] STRIPE
write_def $::env(OUT_DEF)

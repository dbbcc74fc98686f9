source flow/settings.tcl

# Writes a copy of a placed design in which the gate on scan_out[5] takes its chain's tail on both
# inputs, so that output no longer follows scan_en, which the floorplan check must reject.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(IN_DEF)
set gate [[ord::get_db_block] findInst scan_out_gate_5]
set enable [$gate findITerm B]
$enable disconnect
$enable connect [[$gate findITerm A] getNet]
write_def $::env(OUT_DEF)

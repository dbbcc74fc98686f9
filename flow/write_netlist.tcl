source flow/common.tcl
set stage $::env(NETLIST_STAGE)
open_checkpoint $stage
set out_dir $::env(NETLIST_DIR)
file mkdir $out_dir

write_verilog -remove_cells [list $tap_master] $out_dir/$design_top.v

# The copy for the equivalence proof has no scan outputs, which the RTL ties low.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} { odb::dbBTerm_destroy $port }
}
write_verilog -remove_cells [list $tap_master] $out_dir/${design_top}_no_scan_out.v

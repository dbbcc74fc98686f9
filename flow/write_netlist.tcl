source flow/common.tcl
set stage $::env(NETLIST_STAGE)
open_checkpoint $stage
set out_dir $::env(NETLIST_DIR)
file mkdir $out_dir

# A spare flop that a metal revision uses takes the name of the RTL register it holds, from the
# revision's map, in both netlists that this script writes for the equivalence proofs.
if {[info exists ::env(NETLIST_REGISTER_MAP)]} {
  foreach line [split [string trim [read [open $::env(NETLIST_REGISTER_MAP)]]] "\n"] {
    lassign $line instance register
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} { error "no instance $instance to map" }
    $inst rename "$register\$_DFF_P_"
  }
}

write_verilog -remove_cells [list $tap_master] $out_dir/$design_top.v

# The copy for the equivalence proof has no scan outputs, which the RTL ties low.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} { odb::dbBTerm_destroy $port }
}
write_verilog -remove_cells [list $tap_master] $out_dir/${design_top}_no_scan_out.v

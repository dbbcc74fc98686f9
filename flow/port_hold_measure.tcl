source flow/common.tcl
# Input port paths under the ECO target at FF on the routed layout's extracted wires, in one mode.
set mode $::env(PORT_HOLD_MODE)
set stage_dir $build_dir/port_hold_eco
file mkdir $stage_dir
open_checkpoint route {slow fast}
set_wire_parasitics
set_wire_rc -clock -layer M5
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} { write_spef $stage_dir/${mode}_$corner.spef }
set sdc_file constraints/$mode.sdc
read_built_constraints $stage_dir/${mode}_CORNER.spef

set out [open $stage_dir/${mode}_endpoints.txt w]
puts $out "# Input port paths under $port_hold_eco_target ps of hold at FF in $mode mode: endpoint, slack (ps), port"
set worst ""
foreach port [input_ports] {
  foreach path [find_timing_paths -from $port -path_delay min -scenes fast -group_path_count 200 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 1]} { set worst [list [get_full_name $port] $slack] }
    if {$slack >= $port_hold_eco_target} continue
    puts $out [format "%s %.2f %s" [get_full_name [get_property $path endpoint]] $slack [get_full_name $port]]
  }
}
close $out
puts [format "port hold measure: %s mode, worst input port %s at %.1f ps" $mode {*}$worst]

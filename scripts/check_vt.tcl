set limit 0.25                          ;# share of SLVT among the standard cells, taps and fill left out
set def_file [lindex $argv 0]
set channel [open $def_file]
set in_components 0
set cells 0
set slvt 0
set counted 0
while {[gets $channel line] >= 0} {
  if {[regexp {^COMPONENTS (\d+)} $line -> counted]} { set in_components 1; continue }
  if {!$in_components} continue
  if {[string match "END COMPONENTS*" $line]} break
  if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP|fakeram)} $master]} continue
  incr cells
  if {[string match *_SL $master]} { incr slvt }
}
close $channel
if {!$in_components || !$cells} {
  puts "FAIL no standard cells read from $def_file"
  puts "check_vt: FAIL"
  exit 1
}
set share [expr {double($slvt) / $cells}]
set verdict [expr {$share <= $limit ? "pass" : "FAIL"}]
if {$verdict eq "FAIL"} { puts [format "FAIL SLVT share %.3f over %.2f" $share $limit] }
puts [format "check_vt: %s, %d SLVT of %d standard cells, share %.3f, limit %.2f" $verdict $slvt $cells $share $limit]
exit [expr {$verdict ne "pass"}]

set in [open [lindex $argv 0]]

# The copy has every third standard cell swapped for its SLVT twin, which the threshold check must reject.
set out [open [lindex $argv 1] w]
set in_components 0
set count 0
while {[gets $in line] >= 0} {
  if {[string match "COMPONENTS *" $line]} { set in_components 1 }
  if {[string match "END COMPONENTS*" $line]} { set in_components 0 }
  if {$in_components && [regexp {^(\s*-\s+\S+\s+)(\S+_ASAP7_75t_)[LR](\s.*)$} $line -> head stem tail]
      && ![regexp {^(TAPCELL|FILLER|DECAP)} $stem] && [incr count] % 3 == 0} {
    set line "$head${stem}SL$tail"
  }
  puts $out $line
}
close $in
close $out

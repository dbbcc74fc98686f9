source flow/settings.tcl

# The top keeps one M7 track in three for its link buses. Those tracks are the reserved bands, placed
# as the floorplan places them, and every M7 shape of the block (wires, straps, vias and pins) must
# stay clear of them. At most two tracks in three may then carry block metal.
set use_limit [expr {2.0 / 3}]

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]

# TRACKS
set grid [$block findTrackGrid $m7]
set tracks [lsort -integer [$grid getGridX]]
set track_count [llength $tracks]
if {$track_count < 3 * $m7_band_tracks} { fail "M7 has $track_count tracks" }
set half_width [expr {[$m7 getWidth] / 2}]
set period [expr {3 * $m7_band_tracks}]
set reserved {}
for {set index 0} {$index < $track_count} {incr index} {
  if {$index % $period >= 2 * $m7_band_tracks} { dict set reserved $index 1 }
}

# Marks the tracks that a shape from xmin to xmax covers, wire width included.
set used {}
proc mark {xmin xmax what} {
  global tracks half_width used reserved
  set first [lsearch -integer -sorted -bisect $tracks [expr {$xmin - $half_width}]]
  for {set index [expr {max($first, 0)}]} {$index < [llength $tracks]} {incr index} {
    set x [lindex $tracks $index]
    if {$x - $half_width >= $xmax} break
    if {$x + $half_width <= $xmin} continue
    dict set used $index 1
    if {[dict exists $reserved $index]} { fail "M7: $what on reserved track $index at x [format %.3f [expr {$x / 1000.0}]]" }
  }
}

# SHAPES
# A via is a technology via or one of the design's own.
proc via_layers {tech_via block_via} {
  set via [expr {$tech_via ne "NULL" ? $tech_via : $block_via}]
  if {$via eq "NULL"} { return {} }
  return [list [$via getTopLayer] [$via getBottomLayer]]
}

set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layers [expr {[$box isVia] ? [via_layers [$box getTechVia] [$box getBlockVia]] : [list [$box getTechLayer]]}]
      if {$m7 in $layers} { mark [$box xMin] [$box xMax] "supply [$net getName]"; incr shapes }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set layers [via_layers [$shape getTechVia] [$shape getVia]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      if {$m7 in $layers} { mark [$shape xMin] [$shape xMax] "wire [$net getName]"; incr shapes }
    }
  }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $m7} { mark [$box xMin] [$box xMax] "pin [$port getName]"; incr shapes }
    }
  }
}
if {!$shapes} { fail "no M7 shapes read" }

set share [expr {double([dict size $used]) / $track_count}]
set reserved_share [expr {double([dict size $reserved]) / $track_count}]
if {$share > $use_limit} { fail [format "M7: %.3f of the tracks carry block metal" $share] }
if {$reserved_share < 1.0 / 3 - 0.01} { fail [format "M7: only %.3f of the tracks reserved" $reserved_share] }
puts [format "check_m7: %s, %d of %d tracks used (%.3f, limit %.3f), %d reserved, %d shapes, %d faults" \
  [expr {[llength $failures] ? "FAIL" : "pass"}] [dict size $used] $track_count $share $use_limit \
  [dict size $reserved] $shapes [llength $failures]]
exit [expr {[llength $failures] > 0}]

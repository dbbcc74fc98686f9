source flow/common.tcl

# NETLIST
read_libraries
read_verilog $build_dir/synth/$design_top.v
link_design $design_top
read_sdc $sdc_file

# OUTLINE
# The core holds the estimated cells and the netlist's macros at the target utilisation, with the
# long side east-west. Its width is then snapped so that the die holds a whole number of M7 bands.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set m7_pitch [microns [[$tech findLayer M7] getPitch]]
set band_period [expr {3 * $m7_band_tracks * $m7_pitch}]

set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}] }
}
set core_area [expr {($cell_area_estimate + $macro_area) / $target_utilisation}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]
set band_count [expr {round(($core_width + 2 * $core_margin) / $band_period)}]
set die_width [expr {$band_count * $band_period}]
set site_count [expr {int(($die_width - 2 * $core_margin) / $site_width)}]
set core_width [expr {$site_count * $site_width}]
set row_count [expr {round($core_area / $core_width / $row_height)}]
set core_height [expr {$row_count * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [format %.3f $die_width] [format %.3f $die_height]] \
  -core_area [list $core_llx $core_lly [format %.3f $core_urx] [format %.3f $core_ury]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: %.1f um2 of macros, core %.3f x %.3f um, die %.3f x %.3f um, %d M7 bands" \
  $macro_area $core_width $core_height $die_width $die_height $band_count]

# MACRO PIN TRACKS
# The macro pins lie on M4 at the macro's edge and are reached along M4 tracks only. A macro is raised
# by less than one track pitch from its planned place so that its pins sit on the tracks. Both columns
# step by whole pitches, so one raise serves every macro of a column.
proc track_raise {master y} {
  set layer [[ord::get_db_tech] findLayer M4]
  set pattern [[[ord::get_db_block] findTrackGrid $layer] getGridPatternY 0]
  lassign $pattern origin count step
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} continue
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set raise [expr {($origin - ([dbu $y] + $centre)) % $step}]
        return [microns $raise]
      }
    }
  }
  return 0.0
}

proc whole_pitches {length} {
  set pitch [microns [[[ord::get_db_tech] findLayer M4] getPitch]]
  return [expr {ceil($length / $pitch - 1e-6) * $pitch}]
}

# RING MACROS
# One column flush with the west core edge, macro 0 at the south, mirrored so that the pins face east.
set ring [instances_of $ring_master]
if {[llength $ring] != 6} { error "expected six $ring_master macros, found [llength $ring]" }
set ring_width [microns [[[lindex $ring 0] getMaster] getWidth]]
set ring_height [microns [[[lindex $ring 0] getMaster] getHeight]]
set ring_step [whole_pitches [expr {$ring_height + 2 * $macro_halo}]]
if {$core_lly + 6 * $ring_step - 2 * $macro_halo > $core_ury} {
  error "the ring column needs [expr {6 * $ring_step}] um and the core is $core_height um tall"
}
set ring_raise [track_raise [[lindex $ring 0] getMaster] $core_lly]
set ring_bottoms {}
foreach inst $ring {
  set y [expr {$core_lly + $ring_raise + [llength $ring_bottoms] * $ring_step}]
  place_macro -macro_name [$inst getName] -location [list $core_llx $y] -orientation MY -exact
  lappend ring_bottoms $y
}

# LUT MACROS
# Columns of at most two in the south-east corner. The first pair faces a shared channel
# (west column mirrored, east column upright), and a third column faces its own channel.
set luts [instances_of $lut_master]
set lut_width [microns [[[lindex $luts 0] getMaster] getWidth]]
set lut_height [microns [[[lindex $luts 0] getMaster] getHeight]]
set lut_columns [expr {([llength $luts] + $lut_column_depth - 1) / $lut_column_depth}]
set east_x [expr {$core_urx - $lut_width}]
set west_x [expr {$east_x - $lut_channel - $lut_width}]
set column_x [list $west_x $east_x [expr {$west_x - $lut_channel - $lut_width}]]
set column_orient {MY R0 MY}
set lut_boxes {}
for {set column 0} {$column < $lut_columns} {incr column} {
  set x [lindex $column_x $column]
  set members [lrange $luts [expr {$column * $lut_column_depth}] [expr {($column + 1) * $lut_column_depth - 1}]]
  set y [expr {$core_lly + [track_raise [[lindex $members 0] getMaster] $core_lly]}]
  foreach inst $members {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $column_orient $column] -exact
    set y [expr {$y + [whole_pitches [expr {$lut_height + 2 * $macro_halo}]]}]
  }
  lappend lut_boxes [list $x $core_lly [expr {$x + $lut_width}] [expr {$y - 2 * $macro_halo}]]
}
foreach inst [concat $ring $luts] { $inst setPlacementStatus FIRM }

# KEEP-OUTS
# The ring column is blocked whole, gaps included, so that no short rows are left between its macros.
proc add_keepout {llx lly urx ury} {
  odb::dbBlockage_create [ord::get_db_block] [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]
}
add_keepout $core_llx $core_lly [expr {$core_llx + $ring_width + $macro_halo}] \
  [expr {[lindex $ring_bottoms end] + $ring_height + $macro_halo}]
foreach box $lut_boxes {
  lassign $box llx lly urx ury
  add_keepout [expr {$llx - $macro_halo}] $lly [expr {min($urx + $macro_halo, $core_urx)}] [expr {$ury + $macro_halo}]
}

# PINS
# Pins are spread evenly between two points of an edge, each on a track of its layer, in list order.
proc spread_pins {names layer_name edge from to} {
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set width [microns [$layer getWidth]]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [$block findTrackGrid $layer]
  if {$edge in {west east}} {
    set origin [microns [lindex [$grid getGridPatternY 0] 0]]
  } else {
    set origin [microns [lindex [$grid getGridPatternX 0] 0]]
  }
  set pitch [microns [$layer getPitch]]
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set depth [expr {4 * $width}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list [expr {[microns [$die xMin]] + $depth / 2}] $along]; set size [list $depth $width] }
      east  { set location [list [expr {[microns [$die xMax]] - $depth / 2}] $along]; set size [list $depth $width] }
      south { set location [list $along [expr {[microns [$die yMin]] + $depth / 2}]]; set size [list $width $depth] }
      north { set location [list $along [expr {[microns [$die yMax]] - $depth / 2}]]; set size [list $width $depth] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    incr index
  }
}

proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

# Tower bus: each 64-bit slice over its ring macro, framing bits in the gap at the middle of the bus.
set tower_pitch [expr {$ring_height / 64}]
for {set slice 0} {$slice < 6} {incr slice} {
  set bottom [expr {[lindex $ring_bottoms $slice] + $tower_pitch / 2}]
  spread_pins [bits tower_data [expr {64 * $slice}] [expr {64 * $slice + 63}]] $tower_pin_layer west \
    $bottom [expr {$bottom + 63 * $tower_pitch}]
}
set gap_middle [expr {[lindex $ring_bottoms 3] - $macro_halo}]
spread_pins {tower_valid tower_first} $tower_pin_layer west [expr {$gap_middle - 0.5}] [expr {$gap_middle + 0.5}]

# Tau bus: upper half of the east edge, south to north, framing bits in the middle.
set tau_pins [concat [bits tau_data 0 63] {tau_valid tau_first tau_error} [bits tau_data 64 127]]
spread_pins $tau_pins $tau_pin_layer east [expr {($core_lly + $core_ury) / 2 + 1}] [expr {$core_ury - 1}]

# South edge: register port west of the middle, then the clock at the middle, then resets and the register clock.
set middle [expr {($core_llx + $core_urx) / 2}]
set register_pins [concat {reg_req reg_write} [bits reg_addr 0 15] [bits reg_wdata 0 31] reg_ack [bits reg_rdata 0 31]]
spread_pins $register_pins $south_pin_layer south [expr {$core_llx + $ring_width + 4}] [expr {$middle - 2}]
spread_pins {clk rst_n reg_clk reg_rst_n} $south_pin_layer south $middle [expr {$middle + 3}]

# North edge, west half: test pins. The east half stays free for the late change of the tau bus.
set test_pins [concat [bits scan_in 0 11] [bits scan_out 0 11] {scan_en test_mode}]
spread_pins $test_pins $north_pin_layer north [expr {$core_llx + 4}] [expr {$middle - 4}]

# M7 RESERVATION
# The top routes its link buses over the block on one M7 track in three. Those tracks are kept as
# evenly spaced bands of whole tracks, one at the east end of every band period, blocked to all block metal.
set m7 [$tech findLayer M7]
set m7_origin [microns [lindex [[$block findTrackGrid $m7] getGridPatternX 0] 0]]
for {set band 0} {$band < $band_count} {incr band} {
  set first_track [expr {(3 * $band + 2) * $m7_band_tracks}]
  set llx [expr {$m7_origin + $first_track * $m7_pitch - $m7_pitch / 2}]
  set urx [expr {$llx + $m7_band_tracks * $m7_pitch}]
  odb::dbObstruction_create $block $m7 [dbu $llx] 0 [dbu $urx] [dbu $die_height]
}

# SUPPLY NETS
# The rules stay in the database, so every later stage connects its new cells the same way.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage floorplan

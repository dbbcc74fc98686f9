source flow/common.tcl
open_checkpoint stitch

set block [ord::get_db_block]
set db [ord::get_db]

# STANDARD-CELL AREA
# The core, less a keep-out that spans the whole core height at its west or east edge (the ring column).
set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]
set keepouts [spare_keepouts]
set area_llx $core_llx
set area_urx $core_urx
foreach box $keepouts {
  lassign $box kind llx lly urx ury
  if {$kind ne "keepout" || $ury - $lly < 0.9 * ($core_ury - $core_lly)} continue
  if {$llx <= $core_llx + 0.01} { set area_llx [expr {max($area_llx, $urx)}] }
  if {$urx >= $core_urx - 0.01} { set area_urx [expr {min($area_urx, $llx)}] }
}
set pitch_x [expr {($area_urx - $area_llx) / $spare_columns}]
set pitch_y [expr {($core_ury - $core_lly) / $spare_rows}]
puts [format "spares: standard-cell area %.2f to %.2f um wide, grid pitch %.2f x %.2f um" $area_llx $area_urx $pitch_x $pitch_y]

# ROWS AND FIXED CELLS
# Rows by their bottom edge, and the fixed cells (taps) of each row as site ranges.
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set rows $y $row
}
set row_ys [lsort -integer [dict keys $rows]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set fixed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
}

# GROUP LAYOUT
# The cells are dealt to two rows, widest first, each to the shorter row; each row starts with its tie.
set masters {}
foreach {suffix name} $spare_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "spares: no master $name" }
  lappend masters [list $suffix $master]
}
set masters [lsort -decreasing -integer -command {apply {{a b} {expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}}}} $masters]
set tie_master [$db findMaster $spare_tie]
set layout [list [list [list tie0 $tie_master]] [list [list tie1 $tie_master]]]
set widths [list [$tie_master getWidth] [$tie_master getWidth]]
foreach entry $masters {
  set row [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
  lset layout $row [concat [lindex $layout $row] [list $entry]]
  lset widths $row [expr {[lindex $widths $row] + [[lindex $entry 1] getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$widths]

# A place is free when the group's box, with the clearances, stays inside the core and out of every
# keep-out and channel, and overlaps no fixed cell and no group placed before.
set placed_boxes {}
proc free_place {x y} {
  global group_width row_height keepouts fixed placed_boxes core_llx core_lly core_urx core_ury
  global spare_macro_clearance spare_edge_clearance
  set llx [microns $x]
  set lly [microns $y]
  set urx [microns [expr {$x + $group_width}]]
  set ury [microns [expr {$y + 2 * $row_height}]]
  if {$llx < $core_llx + $spare_edge_clearance || $urx > $core_urx - $spare_edge_clearance} { return 0 }
  if {$lly < $core_lly + $spare_edge_clearance || $ury > $core_ury - $spare_edge_clearance} { return 0 }
  set c $spare_macro_clearance
  foreach box [concat $keepouts $placed_boxes] {
    lassign $box kind bllx blly burx bury
    if {$llx < $burx + $c && $urx > $bllx - $c && $lly < $bury + $c && $ury > $blly - $c} { return 0 }
  }
  foreach row_y [list $y [expr {$y + $row_height}]] {
    if {![dict exists $fixed $row_y]} continue
    foreach span [dict get $fixed $row_y] {
      if {$x < [lindex $span 1] && $x + $group_width > [lindex $span 0]} { return 0 }
    }
  }
  return 1
}

# The nearest free place to a point: rows outward from the nearest, sites outward along each row.
proc nearest_place {cx cy} {
  global row_ys rows site_width row_height group_width spare_search_radius
  set target_x [dbu $cx]
  set target_y [dbu $cy]
  set reach [dbu $spare_search_radius]
  set best ""
  set best_distance 1e18
  for {set index 0} {$index < [llength $row_ys] - 1} {incr index} {
    set y [lindex $row_ys $index]
    set dy [expr {abs($y + $row_height - $target_y)}]
    if {$dy > $reach || $dy >= $best_distance} continue
    lassign [[dict get $rows $y] getOrigin] origin_x
    set first [expr {round(($target_x - $group_width / 2 - $origin_x) / double($site_width))}]
    for {set step 0} {$step * $site_width <= $reach} {incr step} {
      if {hypot($dy, $step * $site_width) >= $best_distance} break
      foreach sign {1 -1} {
        set x [expr {$origin_x + ($first + $sign * $step) * $site_width}]
        if {[free_place $x $y]} {
          set distance [expr {hypot($dy, $step * $site_width)}]
          if {$distance < $best_distance} { set best [list $x $y]; set best_distance $distance }
        }
      }
    }
  }
  return $best
}

# GROUPS
set clock_net [[$block findBTerm $spare_clock_port] getNet]
set dropped {}
set moved {}
set count 0
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set group [format "r%dc%d" $row $column]
    set cx [expr {$area_llx + ($column + 0.5) * $pitch_x}]
    set cy [expr {$core_lly + ($row + 0.5) * $pitch_y}]
    set inside ""
    foreach box $keepouts {
      lassign $box kind llx lly urx ury
      if {$cx > $llx && $cx < $urx && $cy > $lly && $cy < $ury} { set inside $kind }
    }
    if {$inside eq "keepout"} { lappend dropped $group; continue }
    # A point in the channel goes to the channel's mouth, if that lies within reach.
    set place [nearest_place $cx $cy]
    if {$place eq "" && $inside eq "channel"} { lappend dropped $group; continue }
    if {$place eq ""} { error "spares: no free place within $spare_search_radius um of group $group" }
    lassign $place x y
    set shift [expr {hypot([microns $x] + [microns $group_width] / 2 - $cx, [microns $y] + [microns $row_height] - $cy)}]
    if {$shift > 1.0} { lappend moved [format "%s %.1f" $group $shift] }
    lappend placed_boxes [list group [microns $x] [microns $y] [microns [expr {$x + $group_width}]] [microns [expr {$y + 2 * $row_height}]]]
    for {set layout_row 0} {$layout_row < 2} {incr layout_row} {
      set row_y [expr {$y + $layout_row * $row_height}]
      set orient [[dict get $rows $row_y] getOrient]
      set tie_net [odb::dbNet_create $block spare_${group}_low$layout_row]
      set cell_x $x
      foreach entry [lindex $layout $layout_row] {
        lassign $entry suffix master
        set inst [odb::dbInst_create $block $master spare_${group}_$suffix]
        $inst setOrient $orient
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus LOCKED
        set cell_x [expr {$cell_x + [$master getWidth]}]
        foreach term [$inst getITerms] {
          set mterm [$term getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} continue
          if {[$mterm getIoType] eq "OUTPUT"} {
            if {[string match TIE* [$master getName]]} { $term connect $tie_net }
          } elseif {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
            $term connect $clock_net
          } else {
            $term connect $tie_net
          }
        }
        # The flop stays free of dont-touch, which the tree builder refuses on a sink.
        if {![$master isSequential]} { $inst setDoNotTouch 1 }
      }
      $tie_net setDoNotTouch 1
    }
    incr count
  }
}
puts "spares: $count groups of [expr {[llength $spare_cells] / 2}] cells and 2 ties, dropped inside a keep-out or out of reach in the channel: $dropped"
puts "spares: moved from their grid points (um): $moved"

file mkdir $build_dir/spares
write_spare_report $build_dir/spares/spares.rpt spares
save_stage spares

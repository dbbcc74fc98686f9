source flow/settings.tcl

# TARGETS
set utilisation_limit 0.52
set routed_tolerance 0.015
set aspect_target 1.4
set aspect_tolerance 0.05
set least_keepout 1.0                   ;# um round every macro
set channel_range {20.0 24.0}           ;# um between facing LUT columns
set column_limit 2
set chain_target 12
set chain_spread_limit 0.10
set reserved_share [expr {1.0 / 3}]
set track_tolerance 0.048               ;# um, one M4 pitch, by which a macro may be raised onto the tracks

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
set unit [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::unit}] }

set die [$block getDieArea]
set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set core_middle_x [expr {($core_llx + $core_urx) / 2}]
set core_middle_y [expr {($core_lly + $core_ury) / 2}]

# SETTINGS
if {$target_utilisation != $utilisation_limit} { fail "settings: target utilisation $target_utilisation" }
if {$aspect_ratio != $aspect_target} { fail "settings: aspect ratio $aspect_ratio" }
if {$top_layer ne "M7" || ![string match *-M7 $signal_layers] || ![string match *-M7 $clock_layers]} {
  fail "settings: routing layers $signal_layers, clock $clock_layers, top $top_layer"
}
if {$scan_chain_count != $chain_target || $scan_balance > $chain_spread_limit} {
  fail "settings: $scan_chain_count chains within $scan_balance"
}
if {$lut_column_depth > $column_limit} { fail "settings: LUT columns of $lut_column_depth" }

# OUTLINE AND UTILISATION
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $aspect_target) > $aspect_tolerance} { fail "outline: aspect [format %.3f $aspect]" }

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The placed design may hold up to the target. The routed design, with its tree and hold buffers,
# must land on the target within the routed tolerance.
set stage placed
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { set stage routed; break }
}
set utilisation [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$stage eq "placed"} {
  set utilisation_range [list 0.0 $utilisation_limit]
} else {
  set utilisation_range [list [expr {$utilisation_limit - $routed_tolerance}] [expr {$utilisation_limit + $routed_tolerance}]]
}
lassign $utilisation_range least most
puts [format "utilisation %.3f of the core at the %s stage, allowed %.3f to %.3f" $utilisation $stage $least $most]
if {$utilisation < $least || $utilisation > $most} { fail [format "utilisation %.3f at the %s stage" $utilisation $stage] }

# MACROS
proc by_name {master_name} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}
proc box_um {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set ring [by_name $ring_master]
if {[llength $ring] != 6} { fail "ring: [llength $ring] macros" }
set previous_top -1
set index 0
foreach inst $ring {
  lassign [box_um $inst] llx lly urx ury
  if {[$inst getOrient] ne "MY"} { fail "ring: [$inst getName] is [$inst getOrient], pins must face east" }
  if {abs($llx - $core_llx) > 0.01} { fail "ring: [$inst getName] not flush with the west core edge" }
  if {$index == 0 && ($lly < $core_lly || $lly - $core_lly > $track_tolerance)} { fail "ring: macro 0 not at the south core edge" }
  if {$lly < $previous_top} { fail "ring: [$inst getName] not north of the macro before it" }
  set previous_top $ury
  incr index
}

set luts [by_name $lut_master]
if {![llength $luts]} { fail "LUT: no macros" }
set columns {}
foreach inst $luts {
  lassign [box_um $inst] llx lly urx ury
  dict lappend columns [format %.3f $llx] $inst
  if {$llx < $core_middle_x || $lly > $core_middle_y} { fail "LUT: [$inst getName] is not in the south-east" }
}
set column_x [lsort -real [dict keys $columns]]
dict for {x members} $columns {
  if {[llength $members] > $column_limit} { fail "LUT: column at $x holds [llength $members]" }
  set bottom [tcl::mathfunc::min {*}[lmap inst $members { lindex [box_um $inst] 1 }]]
  if {$bottom < $core_lly || $bottom - $core_lly > $track_tolerance} { fail "LUT: column at $x does not start at the south core edge" }
}
set east [lindex $column_x end]
set east_members [dict get $columns $east]
if {abs([lindex [box_um [lindex $east_members 0]] 2] - $core_urx) > 0.01} { fail "LUT: east column not flush with the east core edge" }
foreach inst $east_members {
  if {[$inst getOrient] ne "R0"} { fail "LUT: [$inst getName] is [$inst getOrient], pins must face west" }
}
if {[llength $column_x] >= 2} {
  set west [lindex $column_x end-1]
  foreach inst [dict get $columns $west] {
    if {[$inst getOrient] ne "MY"} { fail "LUT: [$inst getName] is [$inst getOrient], pins must face east" }
  }
  set channel [expr {$east - [lindex [box_um [lindex [dict get $columns $west] 0]] 2]}]
  lassign $channel_range least most
  if {$channel < $least || $channel > $most} { fail "LUT: channel of [format %.2f $channel] um" }
}

# KEEP-OUTS
set keepouts [lmap blockage [$block getBlockages] { $blockage getBBox }]
proc covered {x y} {
  set point [list [expr {round($x * $::unit)}] [expr {round($y * $::unit)}]]
  foreach box $::keepouts {
    lassign $point px py
    if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} { return 1 }
  }
  return 0
}
foreach inst $macros {
  lassign [box_um $inst] llx lly urx ury
  set reach $least_keepout
  foreach {x y} [list [expr {max($llx - $reach, $core_llx)}] [expr {($lly + $ury) / 2}] \
                      [expr {min($urx + $reach, $core_urx)}] [expr {($lly + $ury) / 2}] \
                      [expr {($llx + $urx) / 2}] [expr {max($lly - $reach, $core_lly)}] \
                      [expr {($llx + $urx) / 2}] [expr {min($ury + $reach, $core_ury)}]] {
    if {![covered $x $y]} { fail "keep-out: none at ([format %.2f $x], [format %.2f $y]) by [$inst getName]"; break }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  lassign [box_um $inst] llx lly urx ury
  foreach macro $macros {
    lassign [box_um $macro] mllx mlly murx mury
    if {$llx < $murx + $least_keepout && $urx > $mllx - $least_keepout && $lly < $mury + $least_keepout && $ury > $mlly - $least_keepout} {
      if {[$master getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [$master getName]]} {
        fail "keep-out: [$inst getName] within $least_keepout um of [$macro getName]"
      }
    }
  }
}

# PINS
proc pin_place {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} { fail "pins: no port $name"; return {} }
  set pins [$port getBPins]
  if {![llength $pins]} { fail "pins: $name is not placed"; return {} }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set die [$::block getDieArea]
  set edge ""
  if {[$box xMin] == [$die xMin]} { set edge west }
  if {[$box xMax] == [$die xMax]} { set edge east }
  if {[$box yMin] == [$die yMin]} { set edge south }
  if {[$box yMax] == [$die yMax]} { set edge north }
  return [list $edge $x $y [[$box getTechLayer] getName]]
}
proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}
# Pins of a group lie on one edge, in list order along it (south to north or west to east).
proc check_group {label names edge {layer ""}} {
  set previous -1e9
  foreach name $names {
    set place [pin_place $name]
    if {![llength $place]} continue
    lassign $place found x y found_layer
    if {$found ne $edge} { fail "pins: $name on the $found edge, not $edge"; continue }
    if {$layer ne "" && $found_layer ne $layer} { fail "pins: $name on $found_layer, not $layer" }
    set along [expr {$edge in {west east} ? $y : $x}]
    if {$along <= $previous} { fail "pins: $name out of order in the $label" }
    set previous $along
  }
}

set tower_pins [concat [bits tower_data 0 191] {tower_valid tower_first} [bits tower_data 192 383]]
check_group "tower bus" $tower_pins west M6
for {set slice 0} {$slice < [llength $ring]} {incr slice} {
  lassign [box_um [lindex $ring $slice]] llx lly urx ury
  foreach name [bits tower_data [expr {64 * $slice}] [expr {64 * $slice + 63}]] {
    set y [lindex [pin_place $name] 2]
    if {$y ne "" && ($y < $lly || $y > $ury)} { fail "pins: $name not over ring macro $slice" }
  }
}
# The late change moves the tau bus to the east half of the north edge.
set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "base"}]
set tau_pins [concat [bits tau_data 0 63] {tau_valid tau_first tau_error} [bits tau_data 64 127]]
if {$revision eq "eco"} {
  check_group "tau bus" $tau_pins north
  foreach name $tau_pins {
    lassign [pin_place $name] edge x y
    if {$edge eq "north" && $x < $core_middle_x} { fail "pins: $name in the west half of the north edge" }
  }
} else {
  check_group "tau bus" $tau_pins east
  foreach name $tau_pins {
    lassign [pin_place $name] edge x y
    if {$edge eq "east" && $y < $core_middle_y} { fail "pins: $name in the lower half of the east edge" }
  }
}
set south_pins [concat {reg_req reg_write} [bits reg_addr 0 15] [bits reg_wdata 0 31] reg_ack [bits reg_rdata 0 31] {clk rst_n reg_clk reg_rst_n}]
check_group "south edge" $south_pins south
set clock_x [lindex [pin_place clk] 1]
if {$clock_x ne "" && abs($clock_x - $core_middle_x) > 2.0} { fail "pins: clk at [format %.2f $clock_x], not the middle of the south edge" }
set north_pins [concat [bits scan_in 0 11] [bits scan_out 0 11] {scan_en test_mode}]
check_group "test pins" $north_pins north
foreach port [$block getBTerms] {
  set place [pin_place [$port getName]]
  if {$revision eq "eco" && [$port getName] in $tau_pins} continue
  if {[lindex $place 0] eq "north" && [lindex $place 1] > $core_middle_x} {
    fail "pins: [$port getName] in the east half of the north edge"
  }
}

# ROUTING LAYERS
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { fail "layers: pin [$port getName] above M7" }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { fail "layers: [$net getName] supply wire on [$layer getName]"; break }
    }
  }
}

# M7 RESERVATION
set m7 [$tech findLayer M7]
set m7_pitch [$m7 getPitch]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} { fail "M7: band at [um [$box xMin]] does not span the block" }
  lappend bands [list [$box xMin] [$box xMax]]
}
set bands [lsort -integer -index 0 $bands]
set reserved 0
foreach band $bands { incr reserved [expr {([lindex $band 1] - [lindex $band 0]) / $m7_pitch}] }
set tracks [expr {([$die xMax] - [$die xMin]) / $m7_pitch}]
set share [expr {double($reserved) / $tracks}]
if {$share < $reserved_share - 0.001} { fail "M7: [format %.3f $share] of the tracks reserved" }
set widths [lsort -unique [lmap band $bands { expr {[lindex $band 1] - [lindex $band 0]} }]]
set steps {}
for {set index 1} {$index < [llength $bands]} {incr index} {
  lappend steps [expr {[lindex $bands $index 0] - [lindex $bands $index-1 0]}]
}
if {[llength $widths] != 1 || [llength [lsort -unique $steps]] > 1} { fail "M7: bands are not evenly spaced" }
proc in_band {xmin xmax} {
  foreach band $::bands {
    if {$xmin < [lindex $band 1] && $xmax > [lindex $band 0]} { return 1 }
  }
  return 0
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m7 && [in_band [$box xMin] [$box xMax]]} { fail "M7: [$net getName] strap in a reserved band"; break }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set found 0
  while {!$found && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [$shape getTechLayer] eq $m7 && [in_band [$shape xMin] [$shape xMax]]} {
        fail "M7: [$net getName] wire in a reserved band"
        set found 1
        break
      }
    }
  }
}

# SCAN CHAINS
# Each chain is walked from its scan input through SI pins, and the lockup latch, to its scan output.
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
    if {$driver eq ""} { return "" }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set term [$driver findITerm $input]
    if {$term eq "NULL"} { return "" }
    set net [$term getNet]
  }
  return ""
}
set scan_flops 0
foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops } }
# Whether a net carries a port's value through buffers and pairs of inverters alone.
proc from_port {net port_name} {
  set inverted 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {$port_name in [lmap bterm [$net getBTerms] { $bterm getName }]} { return [expr {!$inverted}] }
    set driver ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Scan pins and scan outputs behind a net, through buffers and inverters that repair may have put in
# between (clock inverters among them), and through the gate on the scan output.
set gates {}
proc chain_loads {net port_name} {
  global gates
  set found {}
  set reached 0
  set queue [list $net]
  while {[llength $queue] && [llength $queue] < 10000} {
    set queue [lassign $queue net]
    if {$port_name in [lmap bterm [$net getBTerms] { $bterm getName }]} { set reached 1 }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set pin [[$term getMTerm] getName]
      set master [[[$term getInst] getMaster] getName]
      if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
        lappend found $term
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set out [[[$term getInst] findITerm Y] getNet]
        if {$out ne "NULL"} { lappend queue $out }
      } elseif {[string match AND2* $master] && $pin eq "A" && [from_port [[[$term getInst] findITerm B] getNet] scan_en]} {
        # The scan output gate passes the chain only while scan_en is high.
        lappend gates [$term getInst]
        set out [[[$term getInst] findITerm Y] getNet]
        if {$out ne "NULL"} { lappend queue $out }
      }
    }
  }
  return [list $found $reached]
}

set lengths {}
for {set chain 0} {$chain < $chain_target} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} { fail "scan: no scan_in\[$chain\]"; continue }
  set net [$port getNet]
  set domains {}
  set length 0
  set reached 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    lassign [chain_loads $net "scan_out\[$chain\]"] next reached
    if {[llength $next] > 1} { fail "scan: chain $chain forks at [$net getName]"; break }
    if {![llength $next]} break
    set inst [[lindex $next 0] getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      lappend domains latch
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend domains [clock_port [[$inst findITerm CLK] getNet]]
      incr length
      set net [[$inst findITerm QN] getNet]
    }
  }
  if {!$reached} { fail "scan: chain $chain does not reach scan_out\[$chain\]" }
  lappend lengths $length
  set order [join [lsort -unique $domains] ,]
  if {$chain == 0} {
    set latch [lsearch $domains latch]
    if {$latch < 1 || [lsort -unique [lrange $domains 0 $latch-1]] ne "reg_clk" || [lsort -unique [lrange $domains $latch+1 end]] ne "clk"} {
      fail "scan: chain 0 is not register-domain flops, a lockup latch, then core flops"
    }
  } elseif {$order ne "clk"} {
    fail "scan: chain $chain holds $order"
  }
}
if {[llength [lsort -unique $gates]] != $chain_target} { fail "scan: [llength [lsort -unique $gates]] scan outputs gated by scan_en, not $chain_target" }
set chained [tcl::mathop::+ {*}$lengths]
if {$chained != $scan_flops} { fail "scan: $chained of $scan_flops scan flops are on the chains" }
set mean [expr {double($chained) / $chain_target}]
set spread [expr {$mean > 0 ? ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / $mean : 1}]
if {$spread > $chain_spread_limit} { fail "scan: chain lengths spread by [format %.3f $spread]" }

# SPARE CELLS
# The groups of the spare-cell grid, each complete, fixed in place, with every input tied low by a tie
# cell of its own group and every output open; the flop is clocked from the core clock port through the
# tree. Every flop of the design outside the LUT channel lies within the coverage limit of a group.
set spare_groups_expected 45            ;# an 8 x 6 grid less two points in the east LUT column and one in the channel
set spare_coverage_limit 20.0           ;# um from a flop outside the LUT channel to the nearest group centre
set spare_expected [dict create tie0 $spare_tie tie1 $spare_tie]
foreach {suffix name} $spare_cells { dict set spare_expected $suffix $name }
# A metal revision names the spares that it uses, from its spare report. Those drive logic and are
# no longer tied, and every other spare must still be.
set spare_used {}
if {[info exists ::env(CHECK_SPARES_USED)]} {
  set report [open $::env(CHECK_SPARES_USED)]
  foreach line [split [read $report] "\n"] {
    if {[lindex $line 0] eq "cell" && [lindex $line 7] eq "used:"} { lappend spare_used [lindex $line 2] }
  }
  close $report
  if {![llength $spare_used]} { fail "spares: $::env(CHECK_SPARES_USED) names no used spare" }
}
set spare_members {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(r\d+c\d+)_(\w+)$} [$inst getName] -> group suffix]} { dict set spare_members $group $suffix $inst }
}
set spare_centres {}
dict for {group members} $spare_members {
  set xs {}
  set ys {}
  dict for {suffix expected} $spare_expected {
    if {![dict exists $members $suffix]} { fail "spares: group $group lacks its $suffix"; continue }
    set inst [dict get $members $suffix]
    set master [[$inst getMaster] getName]
    if {$master ne $expected} { fail "spares: [$inst getName] is $master, not $expected" }
    if {![$inst isFixed]} { fail "spares: [$inst getName] is not fixed in place" }
    lassign [box_um $inst] llx lly urx ury
    lappend xs $llx $urx
    lappend ys $lly $ury
    if {[$inst getName] in $spare_used} {
      set drives 0
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set drives 1 }
      }
      if {!$drives} { fail "spares: [$inst getName] is listed as used but drives nothing" }
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && ([$clock getNet] eq "NULL" || [clock_port [$clock getNet]] ne $spare_clock_port)} {
        fail "spares: [$inst getName] is not clocked from $spare_clock_port"
      }
      continue
    }
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$term getNet]
      set pin [$mterm getName]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {[string match tie* $suffix]} continue
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          fail "spares: [$inst getName]/$pin is not open"
        }
      } elseif {$pin eq "CLK"} {
        if {$net eq "NULL" || [clock_port $net] ne $spare_clock_port} { fail "spares: [$inst getName] is not clocked from $spare_clock_port" }
      } else {
        set tied 0
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match spare_${group}_tie* [[$other getInst] getName]]} { set tied 1 }
          }
        }
        if {!$tied} { fail "spares: [$inst getName]/$pin is not tied by its group" }
      }
    }
  }
  if {[llength $xs]} {
    dict set spare_centres $group [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  }
}
set spare_group_count [dict size $spare_members]
if {$spare_group_count != $spare_groups_expected} { fail "spares: $spare_group_count groups, not $spare_groups_expected" }
# The LUT channel is the gap between two keep-outs that face each other across less than 30 um.
set channels {}
foreach a $keepouts {
  foreach b $keepouts {
    set low [expr {max([$a yMin], [$b yMin])}]
    set high [expr {min([$a yMax], [$b yMax])}]
    if {[$b xMin] > [$a xMax] && [um [expr {[$b xMin] - [$a xMax]}]] < 30.0 && $high > $low} {
      lappend channels [list [um [$a xMax]] [um $low] [um [$b xMin]] [um $high]]
    }
  }
}
set spare_farthest 0.0
set spare_farthest_outside 0.0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  lassign [box_um $inst] llx lly urx ury
  set fx [expr {($llx + $urx) / 2}]
  set fy [expr {($lly + $ury) / 2}]
  set nearest 1e9
  dict for {group centre} $spare_centres {
    set nearest [expr {min($nearest, hypot($fx - [lindex $centre 0], $fy - [lindex $centre 1]))}]
  }
  set spare_farthest [expr {max($spare_farthest, $nearest)}]
  set in_channel 0
  foreach box $channels {
    lassign $box cllx clly curx cury
    if {$fx > $cllx && $fx < $curx && $fy > $clly && $fy < $cury} { set in_channel 1 }
  }
  if {!$in_channel && $nearest > $spare_farthest_outside} {
    set spare_farthest_outside $nearest
    if {$nearest > $spare_coverage_limit} { fail [format "spares: [$inst getName] lies %.1f um from the nearest group" $nearest] }
  }
}
puts [format "spares: %d groups of %d cells, %d used, farthest flop %.1f um from a group, %.1f um outside the LUT channel" \
  $spare_group_count [dict size $spare_expected] [llength $spare_used] $spare_farthest $spare_farthest_outside]

puts [format "check_floorplan: %s, utilisation %.3f, aspect %.3f, M7 reserved %.3f, chains %s (spread %.3f), %d spare groups, %d faults" \
  [expr {[llength $failures] ? "FAIL" : "pass"}] $utilisation $aspect $share $lengths $spread $spare_group_count [llength $failures]]
exit [expr {[llength $failures] > 0}]

source flow/common.tcl
source flow/metal_settings.tcl
set parent $::env(METAL_PARENT)
set metal_dir $::env(METAL_DIR)
file mkdir $metal_dir
read_libraries
read_db $parent/$design_top.odb
set block [ord::get_db_block]

# METAL REVISION 1
# Two changes of function, made on spare cells with every cell left where it is: a run of stray words
# adds one to the framing error count, and the ID register's bits [15:8] read 0x01. The gates come
# from the cones of the changed registers, found from the registers' names, so that the script serves
# the base layout and the late change alike. Each cone is checked for the structure the mapping
# assumes, and the stage stops if it differs.

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "[$inst getName]/$pin is not connected" }
  return [$term getNet]
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  error "net [$net getName] has no driving cell"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc expect_master {inst pattern what} {
  if {![string match $pattern [master_of $inst]]} {
    error "$what: [$inst getName] is [master_of $inst], not $pattern"
  }
}

# The inverter among a net's loads, whose output is then the net's complement.
proc inverted {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [string match INVx* [master_of [$term getInst]]]} {
      return [pin_net [$term getInst] Y]
    }
  }
  error "net [$net getName] feeds no inverter"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# HELD LAYERS
# A net whose connections change loses its wires and is routed again on M2 to M5. It must have no wire
# or via on the held layers, so each signal is taken from a net that has none.
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      foreach box [$via getBoxes] { lappend layers [[$box getTechLayer] getName] }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc clear_of_held {net} {
  global metal_held_layers
  foreach layer [wire_layers $net] {
    if {$layer in $metal_held_layers} { return 0 }
  }
  return 1
}

# Every net that carries the same signal as the given one through buffers and inverters, each with 1
# where it has the same polarity and 0 where it is inverted.
proc same_signal_nets {net} {
  set root $net
  set polarity 1
  while {1} {
    set driver [net_driver $root]
    set master [master_of $driver]
    if {![string match BUFx* $master] && ![string match INVx* $master]} break
    if {[string match INVx* $master]} { set polarity [expr {!$polarity}] }
    set root [pin_net $driver A]
  }
  set found {}
  set todo [list [list $root $polarity]]
  while {[llength $todo]} {
    lassign [lindex $todo 0] current sense
    set todo [lrange $todo 1 end]
    dict set found [$current getName] $sense
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      set master [master_of [$term getInst]]
      if {[string match BUFx* $master]} {
        lappend todo [list [pin_net [$term getInst] Y] $sense]
      } elseif {[string match INVx* $master]} {
        lappend todo [list [pin_net [$term getInst] Y] [expr {!$sense}]]
      }
    }
  }
  return $found
}

# Of the nets with the signal's own polarity and no wire on the held layers, the one with a load
# nearest the point.
proc nearest_copy {net x y} {
  set best ""
  set best_distance 1e9
  dict for {name sense} [same_signal_nets $net] {
    if {!$sense} continue
    set candidate [[ord::get_db_block] findNet $name]
    if {![clear_of_held $candidate]} continue
    foreach term [$candidate getITerms] {
      lassign [centre [$term getInst]] load_x load_y
      set distance [expr {hypot($load_x - $x, $load_y - $y)}]
      if {$distance < $best_distance} { set best $candidate; set best_distance $distance }
    }
  }
  if {$best eq ""} { error "no copy of [$net getName] is clear of the held layers" }
  puts [format "metal: %s stands for %s, a load %.1f um from (%.1f %.1f)" [$best getName] [$net getName] $best_distance $x $y]
  return $best
}

# SPARE CELLS
# The parent's spare report gives the groups and their cells. A spare is free while every input is on
# its group's tie net and its output is open, which the database is asked for.
proc spare_is_free {inst} {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$term getNet]
    set pin [[$term getMTerm] getName]
    if {$pin eq "CLK"} continue
    if {[$term isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {$net eq "NULL" || ![string match spare_*_low* [$net getName]]} {
      return 0
    }
  }
  return 1
}

set groups {}
set group_cells {}
set report [open $parent/spares.rpt]
foreach line [split [read $report] "\n"] {
  if {[lindex $line 0] eq "group"} {
    lassign $line - group x y
    dict set groups $group [list $x $y]
  } elseif {[lindex $line 0] eq "cell"} {
    lassign $line - group name master
    dict lappend group_cells $group [list $name $master]
  }
}
close $report
if {![dict size $groups]} { error "no spare groups in $parent/spares.rpt" }

# The group nearest a point that still has free cells of every master asked for, and those cells.
proc take_spares {x y masters} {
  global groups group_cells taken
  set best ""
  set best_distance 1e9
  dict for {group place} $groups {
    set distance [expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y)}]
    if {$distance >= $best_distance} continue
    set chosen {}
    set ok 1
    foreach master $masters {
      set found ""
      foreach cell [dict get $group_cells $group] {
        lassign $cell name cell_master
        if {![string match $master $cell_master] || $name in $chosen || [info exists taken($name)]} continue
        if {![spare_is_free [find_inst $name]]} continue
        set found $name
        break
      }
      if {$found eq ""} { set ok 0; break }
      lappend chosen $found
    }
    if {$ok} { set best $chosen; set best_distance $distance; set best_group $group }
  }
  if {$best eq ""} { error "no spare group with $masters" }
  foreach name $best { set taken($name) $best_group }
  puts [format "metal: group %s at %.1f um from (%.1f %.1f) gives %s" $best_group $best_distance $x $y $best]
  return [lmap name $best { find_inst $name }]
}

# CONNECTIONS
# Every net whose connections change is recorded, so that it alone loses its wires and is routed again.
set changed {}
proc touch {net} {
  global changed
  if {$net ne "NULL" && [$net getName] ni $changed} { lappend changed [$net getName] }
}

# Spares, their ties and tie nets are kept from repair by dont_touch, which also bars these edits. It
# is lifted for each edit and set again after it.
proc with_touch {objects body} {
  set kept {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} { $object setDoNotTouch 0; lappend kept $object }
  }
  uplevel 1 $body
  foreach object $kept { $object setDoNotTouch 1 }
}

proc connect {inst pin net} {
  set term [$inst findITerm $pin]
  set old [$term getNet]
  touch $old
  with_touch [list $inst $old $net] {
    if {$old ne "NULL"} { $term disconnect }
    $term connect $net
  }
  touch $net
}

proc disconnect {inst pin} {
  set term [$inst findITerm $pin]
  set old [$term getNet]
  touch $old
  with_touch [list $inst $old] { $term disconnect }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "net $name exists" }
  $net setSigType SIGNAL
  return $net
}

set usage {}
proc use_spare {inst purpose} {
  global usage
  lappend usage [list [$inst getName] [master_of $inst] $purpose]
}

# FRAMING ERROR
# Before: framing_error <= (fault && !error_q) || stray, with stray = valid && !first && !running.
# After: a stray word counts only if the word before was not stray, so stray_q keeps last cycle's stray
# under the core reset like the other control flops. The AND-OR gate that forms the stray term takes
# !running && !stray_q on its third input in place of !running.
set framing [find_inst {u_rx.framing_error$_DFF_P_}]
set gate [net_driver [pin_net $framing D]]
expect_master $gate AND2x* "framing error reset gate"
foreach pin {A B} {
  set net [pin_net $gate $pin]
  if {[string match AO32x* [master_of [net_driver $net]]]} { set andor [net_driver $net] } else { set core_run $net }
}
if {![info exists andor] || ![info exists core_run]} { error "framing error: no AND-OR gate behind [$gate getName]" }
set running_n [pin_net [find_inst {u_rx.running_q$_DFF_P_}] QN]
set first_n [pin_net [find_inst {u_rx.tower_first_q$_DFF_P_}] QN]
set valid [inverted [pin_net [find_inst {u_rx.tower_valid_q$_SDFF_PP0_}] QN]]
foreach {pin net} [list A1 $valid A2 $first_n A3 $running_n] {
  if {[pin_net $andor $pin] ne $net} { error "framing error: [$andor getName]/$pin is not on [$net getName]" }
}

lassign [centre $andor] x y
lassign [take_spares $x $y {NAND2x1* NAND2x1* NOR2x1* AO22x1* DFFHQNx1*}] nand_run nand_word nor_stray andor_stray flop
lassign [centre $nand_run] x y
set core_run [nearest_copy $core_run $x $y]
set run_valid_n [new_net metal_stray_run_valid_n]
set first_running_n [new_net metal_stray_first_running_n]
set stray_next [new_net metal_stray_next]
set stray_q_n [new_net metal_stray_q_n]
set stray_allowed [new_net metal_stray_allowed]
connect $nand_run A $core_run
connect $nand_run B $valid
connect $nand_run Y $run_valid_n
connect $nand_word A $first_n
connect $nand_word B $running_n
connect $nand_word Y $first_running_n
connect $nor_stray A $run_valid_n
connect $nor_stray B $first_running_n
connect $nor_stray Y $stray_next
connect $flop D $stray_next
connect $flop QN $stray_q_n
connect $andor_stray A1 $running_n
connect $andor_stray A2 $stray_q_n
connect $andor_stray Y $stray_allowed
connect $andor A3 $stray_allowed
use_spare $nand_run "stray_q next state: NAND of the core reset release and valid"
use_spare $nand_word "stray_q next state: NAND of !first and !running"
use_spare $nor_stray "stray_q next state: reset release, valid, !first and !running"
use_spare $flop "stray_q, the stray word of the cycle before (QN)"
set register_map [list [$flop getName] u_rx.stray_q]
use_spare $andor_stray "!running && !stray_q into the framing error's stray term"
if {[[$flop findITerm CLK] getNet] eq "NULL" || [[[$flop findITerm CLK] getNet] getSigType] ne "CLOCK"} {
  error "spare flop [$flop getName] has no clock"
}

# ID REGISTER
# Bit 8 of the read data takes ID bit 8, now 1, when the ID register is read. The select of the ID
# register is the constant term of bit 16, whose ID bit is 1 in both revisions. The inverter that
# drives bit 8 becomes a NAND with the complement of that select.
set bit8 [find_inst {u_config.read_data_q[8]$_DFFE_PP_}]
set inverter [net_driver [pin_net $bit8 D]]
expect_master $inverter INVx* "read data bit 8 driver"
set bit16_gate [net_driver [pin_net [find_inst {u_config.read_data_q[16]$_DFFE_PP_}] D]]
expect_master $bit16_gate AO221x* "read data bit 16 driver"
set id_select [pin_net $bit16_gate C]
expect_master [net_driver $id_select] AND3x* "ID register select"
set bit8_next [pin_net $bit8 D]
set bit8_rest [pin_net $inverter A]

# The select's own complement runs on M6, so a spare inverter makes one from the select.
lassign [centre $inverter] x y
lassign [take_spares $x $y {INVx1* NAND2x1*}] inverter_id nand_id
set id_select_n [new_net metal_id_select_n]
disconnect $inverter Y
connect $inverter_id A $id_select
connect $inverter_id Y $id_select_n
connect $nand_id A $bit8_rest
connect $nand_id B $id_select_n
connect $nand_id Y $bit8_next
use_spare $inverter_id "complement of the ID register select"
use_spare $nand_id "read data bit 8: ID bit 8 set when the ID register is read"
puts "metal: [$inverter getName] freed, its output left open"

# WIRES
# Only the nets whose connections changed lose their wires. The routing stage then routes them alone,
# with every other net held.
set changed [lsort $changed]
foreach name $changed {
  set net [$block findNet $name]
  if {![clear_of_held $net]} { error "changed net $name has wires on [wire_layers $net]" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set out [open $metal_dir/changed_nets.txt w]
puts $out [join $changed "\n"]
close $out
set out [open $metal_dir/spares_used.txt w]
foreach entry $usage {
  lassign $entry name master purpose
  puts $out [format "%s %s %s %s" $name $master $taken($name) $purpose]
}
close $out
# The spare flop keeps its name in the layout. The equivalence proof pairs it with the RTL's register
# by this map.
set out [open $metal_dir/register_map.txt w]
puts $out $register_map
close $out
puts "metal: [llength $usage] spare cells used, [llength $changed] nets change connections"

write_db $metal_dir/edit.odb
write_def $metal_dir/edit.def

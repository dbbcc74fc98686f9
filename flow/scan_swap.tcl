source flow/common.tcl
open_checkpoint pdn

# MUX-D SCAN FLOPS
# Every DFFHQN flop becomes the SDFH of the same drive and threshold. The reset synchroniser flops
# keep their asynchronous reset and stay out of the chains, because no scan flop of the kit has one.
# SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

# The kit's scan flop has two more pins, so the instance is made anew under the same name and nets.
proc replace_flop {inst scan_master scan_enable} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL"} { dict set nets [[$term getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_enable
}

set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} $name -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    replace_flop $inst $scan_master $scan_enable
    incr swapped
  } elseif {![string match SDFH* $name] && ![string match ICG* $name]} {
    lappend unscanned "[$inst getName] ($name)"
  }
}
puts "scan swap: $swapped flops to SDFH, [llength $unscanned] left out"
foreach entry $unscanned { puts "  left out: $entry" }

# CLOCK GATES
# The RTL instantiates the RVT gate. Every clock cell is LVT, so each gate takes its LVT twin, which has
# the same footprint and pins.
set gates 0
foreach inst [$block getInsts] {
  if {![regexp {^(ICGx\d+_ASAP7_75t)_R$} [[$inst getMaster] getName] -> stem]} continue
  $inst swapMaster [$db findMaster ${stem}_L]
  incr gates
}
puts "clock gates: $gates to LVT"

save_stage scan

source flow/common.tcl

# Writes a copy of a stage whose core reset skips the two flops behind its synchroniser: every load of
# the last of them moves to the synchroniser's own output, which clears asynchronously. Both outputs
# are inverted, so the function is kept and only the timing of the assertion changes.
open_checkpoint $::env(IN_STAGE)
set block [ord::get_db_block]
set settled [[[$block findInst {u_reset_core.u_sync_assert.sync_q$_DFF_P_}] findITerm QN] getNet]
set cleared [[[$block findInst {u_reset_core.stage2_q$_DFF_PN0_}] findITerm QN] getNet]
set loads [lmap term [$settled getITerms] { if {![$term isInputSignal]} continue; set term }]
foreach term $loads {
  $term disconnect
  $term connect $cleared
}
file mkdir $build_dir/$::env(OUT_STAGE)
write_db $build_dir/$::env(OUT_STAGE)/$design_top.odb

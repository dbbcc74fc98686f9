#!/usr/bin/env bash
set -euo pipefail

mkdir -p "$CHECK_DIR"

# MISSING PORT, UNCONSTRAINED BUS
broken_sdc=$CHECK_DIR/broken_func.sdc
log=$CHECK_DIR/broken_constraints.log
tclsh tests/cases/floorplan/break_constraints.tcl constraints/func.sdc "$broken_sdc"
if MODE_SDC=$broken_sdc CHECK_STAGE=stitch $PLACE_AND_ROUTE scripts/check_constraints.tcl > "$log" 2>&1; then
  echo "check_constraints passed broken constraints"
  exit 1
fi
grep -q "port 'rst_n_gone' not found" "$log"
grep -q "unconstrained endpoint.* tau_data" "$log"
echo "check_constraints rejects a missing port and the unconstrained tau bus, as it must"

# RESET PAST ITS SYNCHRONISER
log=$CHECK_DIR/broken_reset.log
IN_STAGE=stitch OUT_STAGE=broken_reset $PLACE_AND_ROUTE tests/cases/floorplan/bypass_reset_sync.tcl \
  > "$CHECK_DIR/broken_reset_build.log" 2>&1
if MODE_SDC=constraints/func.sdc CHECK_STAGE=broken_reset $PLACE_AND_ROUTE scripts/check_constraints.tcl \
  > "$log" 2>&1; then
  echo "check_constraints passed a reset that skips its synchroniser"
  exit 1
fi
grep -q "rst_n reaches the data pin of" "$log"
echo "check_constraints rejects a core reset that skips the flops behind its synchroniser, as it must"

# OVERLAP AND OPEN SUPPLY
log=$CHECK_DIR/broken_layout.log
IN_STAGE=stitch OUT_STAGE=broken_layout $PLACE_AND_ROUTE tests/cases/floorplan/break_layout.tcl \
  > "$CHECK_DIR/broken_layout_build.log" 2>&1
if CHECK_STAGE=broken_layout $PLACE_AND_ROUTE scripts/check_layout.tcl > "$log" 2>&1; then
  echo "check_layout passed a broken layout"
  exit 1
fi
grep -q "overlaps" "$log"
grep -q "supply pins are on no supply net" "$log"
echo "check_layout rejects an overlapping macro and an open supply pin, as it must"

# INVERTED TAU DATA BIT
# The proof of the broken netlist is the make target broken-equiv, because the equivalence
# checker's job is set up there.
if $MAKE --no-print-directory broken-equiv > "$CHECK_DIR/broken_equiv.log" 2>&1; then
  echo "the equivalence proof passed a broken netlist"
  exit 1
fi
grep -q "NOT-EQUIVALENT" "$BROKEN_EQUIV_DIR/run.out"
echo "the equivalence proof rejects an inverted tau_data bit, as it must"

#!/usr/bin/env bash
set -euo pipefail

status=0
mkdir -p "$CHECK_DIR"

# ROUTED DESIGN
log=$CHECK_DIR/clock.log
CHECK_STAGE=final CHECK_PARASITICS=$FINAL/${TOP}_CORNER.spef $PLACE_AND_ROUTE scripts/check_clock.tcl \
  > "$log" 2>&1 || status=$?
grep -hE '^(FAIL|check_clock)' "$log"

# PLANTED CLOCK FAULTS
broken_log=$CHECK_DIR/broken_clock.log
IN_STAGE=cts OUT_STAGE=broken_clock $PLACE_AND_ROUTE tests/cases/targets/break_clock.tcl \
  > "$CHECK_DIR/broken_clock_build.log" 2>&1
if CHECK_STAGE=broken_clock CHECK_PARASITICS=placement $PLACE_AND_ROUTE scripts/check_clock.tcl \
    > "$broken_log" 2>&1 \
  || ! grep -q '^FAIL port register' "$broken_log" \
  || ! grep -q '^FAIL macro' "$broken_log" \
  || ! grep -q '^FAIL register clock mean' "$broken_log"; then
  echo "check_clock did not reject a late port register, an early macro tap and an early register port tree"
  exit 1
fi
echo "check_clock rejects a late port register, an early macro tap and an early register port tree, as it must"

# ROUTED DESIGN RESULT
exit "$status"

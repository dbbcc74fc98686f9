#!/usr/bin/env bash
set -euo pipefail

# EVERY MODE ON STITCH
# The planted faults for this check run in check_flow_cases.sh.
status=0
mkdir -p "$CHECK_DIR"
for sdc in $MODE_FILES; do
  log=$CHECK_DIR/$(basename "$sdc" .sdc).log
  MODE_SDC=$sdc CHECK_STAGE=stitch $PLACE_AND_ROUTE scripts/check_constraints.tcl > "$log" 2>&1 || status=1
  grep -hE '^(FAULT|constraints)' "$log"
done

# RESULT OF ALL MODES
exit "$status"

#!/usr/bin/env bash
set -euo pipefail

# STITCHED LAYOUT
# The planted faults for this check run in check_flow_cases.sh.
status=0
mkdir -p "$CHECK_DIR"
log=$CHECK_DIR/layout.log
CHECK_STAGE=stitch $PLACE_AND_ROUTE scripts/check_layout.tcl > "$log" 2>&1 || status=$?
grep -hE '^(FAULT|layout)' "$log"

# STITCHED LAYOUT RESULT
exit "$status"

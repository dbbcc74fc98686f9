#!/usr/bin/env bash
set -euo pipefail

status=0
mkdir -p "$CHECK_DIR"

# LATE CHANGE LAYOUT
log=$CHECK_DIR/floorplan_eco.log
CHECK_DEF=$ECO/$TOP.def CHECK_REVISION=eco openroad -exit scripts/check_floorplan.tcl > "$log" 2>&1 || status=$?
grep -hE '^(FAIL|utilisation|check_floorplan)' "$log"

# BASE LAYOUT AS ECO
# The base layout keeps its tau bus on the east edge, so it must fail the late change's pin targets.
base_log=$CHECK_DIR/floorplan_eco_base.log
if CHECK_DEF=$FINAL/$TOP.def CHECK_REVISION=eco openroad -exit scripts/check_floorplan.tcl > "$base_log" 2>&1 \
  || ! grep -q '^FAIL pins: tau_data\[0\] on the east edge, not north' "$base_log"; then
  echo "check_floorplan passed the base layout as the late change"
  exit 1
fi
echo "check_floorplan rejects the base layout's tau bus as the late change's, as it must"

# LATE CHANGE RESULT
exit "$status"

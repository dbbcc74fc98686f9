#!/usr/bin/env bash
set -euo pipefail

status=0
mkdir -p "$CHECK_DIR"

# ROUTED DESIGN
def=$FINAL/$TOP.def
log=$CHECK_DIR/floorplan_final.log
CHECK_DEF=$def openroad -exit scripts/check_floorplan.tcl > "$log" 2>&1 || status=$?
grep -hE '^(FAIL|utilisation|spares|check_floorplan)' "$log"

# PLANTED LOW UTILISATION
thin_def=$CHECK_DIR/thin_routed.def
thin_log=$CHECK_DIR/floorplan_thin_routed.log
IN_DEF=$def OUT_DEF=$thin_def openroad -exit tests/cases/floorplan/thin_routed.tcl \
  > "$CHECK_DIR/thin_routed.log" 2>&1
if CHECK_DEF=$thin_def openroad -exit scripts/check_floorplan.tcl > "$thin_log" 2>&1 \
  || ! grep -q '^FAIL utilisation .* at the routed stage' "$thin_log"; then
  echo "check_floorplan did not reject a routed design under its utilisation band"
  exit 1
fi
echo "check_floorplan rejects a routed design under its utilisation band, as it must"

# ROUTED DESIGN RESULT
exit "$status"

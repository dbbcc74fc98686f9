#!/usr/bin/env bash
set -euo pipefail

status=0
mkdir -p "$CHECK_DIR"

# PLACED DESIGN
def=$BUILD/place/$TOP.def
log=$CHECK_DIR/floorplan.log
CHECK_DEF=$def openroad -exit scripts/check_floorplan.tcl > "$log" 2>&1 || status=$?
grep -E '^(FAIL|utilisation|spares|check_floorplan)' "$log"

# PLANTED MOVED PIN
moved_def=$CHECK_DIR/moved_pin.def
moved_log=$CHECK_DIR/floorplan_moved_pin.log
IN_DEF=$def OUT_DEF=$moved_def openroad -exit tests/cases/floorplan/move_pin.tcl \
  > "$CHECK_DIR/moved_pin.log" 2>&1
if CHECK_DEF=$moved_def openroad -exit scripts/check_floorplan.tcl > "$moved_log" 2>&1 \
  || ! grep -q '^FAIL pins: tau_valid' "$moved_log"; then
  echo "check_floorplan did not reject the moved tau_valid pin"
  exit 1
fi
echo "check_floorplan rejects the moved tau_valid pin, as it must"

# PLANTED UNGATED SCAN OUTPUT
ungated_def=$CHECK_DIR/ungated.def
ungated_log=$CHECK_DIR/floorplan_ungated.log
IN_DEF=$def OUT_DEF=$ungated_def openroad -exit tests/cases/floorplan/ungate_scan_out.tcl \
  > "$CHECK_DIR/ungated.log" 2>&1
if CHECK_DEF=$ungated_def openroad -exit scripts/check_floorplan.tcl > "$ungated_log" 2>&1 \
  || ! grep -q '^FAIL scan: 11 scan outputs gated by scan_en' "$ungated_log"; then
  echo "check_floorplan did not reject an ungated scan output"
  exit 1
fi
echo "check_floorplan rejects an ungated scan output, as it must"

# PLANTED MISSING SPARE GROUP
gap_def=$CHECK_DIR/spare_gap.def
gap_log=$CHECK_DIR/floorplan_spare_gap.log
IN_DEF=$def OUT_DEF=$gap_def openroad -exit tests/cases/floorplan/remove_spare_group.tcl \
  > "$CHECK_DIR/spare_gap.log" 2>&1
if CHECK_DEF=$gap_def openroad -exit scripts/check_floorplan.tcl > "$gap_log" 2>&1 \
  || ! grep -q '^FAIL spares: 44 groups, not 45' "$gap_log"; then
  echo "check_floorplan did not reject a layout without spare group r2c3"
  exit 1
fi
echo "check_floorplan rejects a layout without spare group r2c3, as it must"

# PLACED DESIGN RESULT
exit "$status"

#!/usr/bin/env bash
set -euo pipefail

status=0
mkdir -p "$CHECK_DIR"

# ROUTED DESIGN
def=$FINAL/$TOP.def
log=$CHECK_DIR/m7.log
CHECK_DEF=$def openroad -exit scripts/check_m7.tcl > "$log" 2>&1 || status=$?
grep -hE '^(FAIL|check_m7)' "$log" | tail -5

# PLANTED STRAP IN A RESERVED BAND
band_def=$CHECK_DIR/m7_band_wire.def
band_log=$CHECK_DIR/m7_band_wire.log
IN_DEF=$def OUT_DEF=$band_def openroad -exit tests/cases/targets/m7_band_wire.tcl \
  > "$CHECK_DIR/m7_band_wire_build.log" 2>&1
if CHECK_DEF=$band_def openroad -exit scripts/check_m7.tcl > "$band_log" 2>&1 \
  || ! grep -q '^FAIL M7: supply VSS on reserved track' "$band_log"; then
  echo "check_m7 did not reject a strap in a reserved band"
  exit 1
fi
echo "check_m7 rejects a strap in a reserved band, as it must"

# ROUTED DESIGN RESULT
exit "$status"

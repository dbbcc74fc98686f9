#!/usr/bin/env bash
set -euo pipefail

status=0
mkdir -p "$CHECK_DIR"

# ROUTED DESIGN
def=$FINAL/$TOP.def
tclsh scripts/check_vt.tcl "$def" || status=$?

# PLANTED SLVT SHARE
heavy_def=$CHECK_DIR/slvt_heavy.def
tclsh tests/cases/targets/slvt_heavy.tcl "$def" "$heavy_def"
if tclsh scripts/check_vt.tcl "$heavy_def" > "$CHECK_DIR/slvt_heavy.log" 2>&1; then
  echo "check_vt passed a design with a third of its cells SLVT"
  exit 1
fi
echo "check_vt rejects a third of the cells in SLVT, as it must"

# ROUTED DESIGN RESULT
exit "$status"

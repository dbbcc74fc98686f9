#!/usr/bin/env bash
set -euo pipefail

# Floorplan and spare targets of both metal revisions, each with the spares that its report lists as
# used. Each revision must fail when judged as revision 0, and each revision 0 layout must fail when
# judged with the used spares of its metal revision.
status=0
check_dir=$METAL/check
mkdir -p "$check_dir"

floorplan() {
  CHECK_DEF=$1 CHECK_REVISION=$2 CHECK_SPARES_USED=${3:-} openroad -exit scripts/check_floorplan.tcl > "$4" 2>&1
}

for revision in base eco; do
  used=doc/spares-metal.rpt
  parent=$PARENT_BASE
  [ "$revision" = eco ] && { used=doc/spares-eco-metal.rpt; parent=$PARENT_ECO; }

  # METAL REVISION
  log=$check_dir/floorplan_$revision.log
  echo "== metal revision 1 of the $revision layout"
  floorplan "$METAL/$revision/$TOP.def" "$revision" "$used" "$log" || status=1
  grep -hE '^(FAIL|spares|check_floorplan)' "$log"

  # METAL REVISION AS REVISION 0
  log=$check_dir/floorplan_${revision}_as_revision0.log
  if (unset CHECK_SPARES_USED; CHECK_DEF=$METAL/$revision/$TOP.def CHECK_REVISION=$revision \
      openroad -exit scripts/check_floorplan.tcl > "$log" 2>&1) || ! grep -q '^FAIL spares: .* is not tied by its group' "$log"; then
    echo "check_floorplan passed metal revision 1 without its used spares"
    exit 1
  fi
  echo "check_floorplan rejects metal revision 1 as revision 0, as it must"

  # REVISION 0 WITH THE USED SPARES
  log=$check_dir/floorplan_${revision}_revision0_used.log
  if floorplan "$parent/$TOP.def" "$revision" "$used" "$log" \
      || ! grep -q '^FAIL spares: .* is listed as used but drives nothing' "$log"; then
    echo "check_floorplan passed revision 0 with the spares of metal revision 1 as used"
    exit 1
  fi
  echo "check_floorplan rejects revision 0 with metal revision 1's used spares, as it must"
done

exit "$status"

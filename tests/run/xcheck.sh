#!/usr/bin/env bash
set -euo pipefail

# SIMULATION HELPERS
# The simulator's command comes from make and takes $1 to $4 as the file list, top, seed and plusargs.
simulate_netlist() { bash -c "$SIMULATE_NETLIST" simulate_netlist "$@"; }
sim_list() { { cat "$DFT/cells/cells.f"; printf '%s\n' $SIM_MACROS "$1" "$2"; } > "$3"; }

# NETLIST COPIES
# The flow may write new netlists meanwhile, so the run takes its own copies.
xcheck_dir=${DFT_OUT:-$DFT}/xcheck
mkdir -p "$xcheck_dir"
cp "$BUILD/synth/$TOP.v" "$xcheck_dir/synth.v"
cp "$FINAL/$TOP.v" "$xcheck_dir/final.v"

# RESET FROM UNKNOWN STATE
# The planted reset fault for this check runs in check_dft_cases.sh.
status=0
for stage in synth final; do
  log=$xcheck_dir/$stage.log
  sim_list "$xcheck_dir/$stage.v" "${XCHECK_TB:-tb/xcheck_tb.sv}" "$xcheck_dir/$stage.f"
  simulate_netlist "$xcheck_dir/$stage.f" xcheck_tb 1 > "$log" 2>&1 || status=1
  echo "== $stage netlist"
  sed -n '/^before reset/,/^register read/p' "$log"
  grep -q '^XCHECK PASS' "$log" || status=1
done

# RESULT OF BOTH NETLISTS
if [ "$status" -ne 0 ]; then
  echo "XCHECK FAIL"
  exit 1
fi
echo "XCHECK PASS"

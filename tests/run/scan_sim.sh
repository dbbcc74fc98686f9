#!/usr/bin/env bash
set -euo pipefail

# SIMULATION HELPERS
# The simulator's command comes from make and takes $1 to $4 as the file list, top, seed and plusargs.
simulate_netlist() { bash -c "$SIMULATE_NETLIST" simulate_netlist "$@"; }
sim_list() { { cat "$DFT/cells/cells.f"; printf '%s\n' $SIM_MACROS "$1" "$2"; } > "$3"; }

# NETLIST COPY
# The flow may write a new netlist meanwhile, so the run takes its own copy.
scan_dir=${DFT_OUT:-$DFT}/scan
netlist=$scan_dir/$TOP.v
mkdir -p "$scan_dir"
cp "$FINAL/$TOP.v" "$netlist"

# CHAIN TRACE
# The planted chain faults for this check run in check_dft_cases.sh.
chains=$scan_dir/chains.txt
tclsh scripts/scan_chains.tcl "$netlist" "$chains" "$scan_dir/order.txt" > "$scan_dir/chains.log" 2>&1 \
  || { grep -h FAIL "$scan_dir/chains.log"; echo "SCAN FAIL"; exit 1; }

# SHIFT EVERY CHAIN
status=0
log=$scan_dir/sim.log
sim_list "$netlist" tb/scan_shift_tb.sv "$scan_dir/files.f"
simulate_netlist "$scan_dir/files.f" scan_shift_tb 1 "+chains=$chains" > "$log" 2>&1 || status=$?
sed -n '/^chain  flops/,/chains pass$/p' "$log"

# SHIFT RESULT
if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS' "$log"; then
  echo "SCAN FAIL"
  exit 1
fi
echo "SCAN PASS"

#!/usr/bin/env bash
set -euo pipefail

# SIMULATION HELPERS
# The simulator's command comes from make and takes $1 to $4 as the file list, top, seed and plusargs.
# The RTL instantiates the kit's clock gate, so the cell models come first, then the memory models,
# the RTL and the bench.
simulate_netlist() { bash -c "$SIMULATE_NETLIST" simulate_netlist "$@"; }
rtl_files=$(grep -v '^\s*\(#\|$\)' "$RTL_LIST")
sim_list() { { cat "$DFT/cells/cells.f"; printf '%s\n' $SIM_MACROS $rtl_files tb/xcheck_tb.sv; } > "$1"; }

xcheck_dir=${DFT_OUT:-$DFT}/xcheck_rtl
rm -rf "$xcheck_dir"
mkdir -p "$xcheck_dir"

# RTL FROM UNKNOWN STATE
# In four states a port that the RTL leaves undriven is unknown, and the bench counts it.
log=$xcheck_dir/rtl.log
sim_list "$xcheck_dir/rtl.f"
status=0
simulate_netlist "$xcheck_dir/rtl.f" xcheck_tb 1 > "$log" 2>&1 || status=1
echo "== RTL"
sed -n '/^before reset/,/^register read/p' "$log"
grep -q '^XCHECK PASS' "$log" || status=1
if [ "$status" -ne 0 ]; then
  echo "XCHECK FAIL"
  exit 1
fi

# PLANTED CASE: SCAN OUTPUTS LEFT UNDRIVEN
# A copy of the top without the line that ties scan_out must fail on scan_out and on no other control.
top_file=$(printf '%s\n' $rtl_files | grep '/tau_top\.sv$')
untied_dir=$xcheck_dir/untied
mkdir -p "$untied_dir"
if [ "$(grep -c '^\s*assign scan_out\b' "$top_file")" -ne 1 ]; then
  echo "XCHECK FAIL: the planted case needs exactly one assignment of scan_out in $top_file"
  exit 1
fi
sed '/^\s*assign scan_out\b/d' "$top_file" > "$untied_dir/tau_top.sv"
rtl_files=$(printf '%s\n' $rtl_files | sed "s|^$top_file\$|$untied_dir/tau_top.sv|")
log=$untied_dir/rtl.log
sim_list "$untied_dir/rtl.f"
if simulate_netlist "$untied_dir/rtl.f" xcheck_tb 1 > "$log" 2>&1 || ! grep -q '^XCHECK FAIL' "$log"; then
  echo "XCHECK FAIL: the run did not reject an RTL whose scan_out is left undriven"
  exit 1
fi
unknown_rows=$(awk '$2 == "control" && $4 > 0 { print $1 }' "$log")
if [ "$unknown_rows" != "scan_out" ]; then
  echo "XCHECK FAIL: the undriven scan_out was judged on '$(echo $unknown_rows)', not on scan_out alone"
  exit 1
fi
grep -h '^  scan_out' "$log"
echo "the RTL run rejects a scan_out left undriven, as it must"
echo "XCHECK PASS"

#!/usr/bin/env bash
set -euo pipefail

# SIMULATION HELPERS
# The simulator's command comes from make and takes $1 to $4 as the file list, top, seed and plusargs.
simulate_netlist() { bash -c "$SIMULATE_NETLIST" simulate_netlist "$@"; }
sim_list() { { cat "$DFT/cells/cells.f"; printf '%s\n' $SIM_MACROS "$1" "$2"; } > "$3"; }

# CASE INPUTS
# The cases start from the netlist copies that scan-sim and xcheck took.
netlist=$DFT/scan/$TOP.v
order=$DFT/scan/order.txt
case_dir=$DFT/cases
mkdir -p "$case_dir"

# TWO CROSSED CHAINS
swapped=$case_dir/swapped
tclsh tests/cases/dft/swap_chain_cells.tcl "$netlist" "$order" "$swapped.v"
if tclsh scripts/scan_chains.tcl "$swapped.v" "${swapped}_chains.txt" > "${swapped}_chains.log" 2>&1 \
  || ! grep -q '^FAIL chain 3 ends on scan_out\[7\]' "${swapped}_chains.log"; then
  echo "the chain trace did not reject two crossed chains"
  exit 1
fi
sim_list "$swapped.v" tb/scan_shift_tb.sv "$swapped.f"
if simulate_netlist "$swapped.f" scan_shift_tb 1 "+chains=$DFT/scan/chains.txt" > "$swapped.log" 2>&1 \
  || ! grep -q '^SCAN FAIL' "$swapped.log"; then
  echo "the shift passed two crossed chains"
  exit 1
fi
echo "the chain trace and the shift reject two crossed chains, as they must"

# FLOP ON FALLING EDGE
falling=$case_dir/falling_edge
tclsh tests/cases/dft/falling_edge_flop.tcl "$netlist" "$order" "$falling.v"
tclsh scripts/scan_chains.tcl "$falling.v" "${falling}_chains.txt" > "${falling}_chains.log" 2>&1
sim_list "$falling.v" tb/scan_shift_tb.sv "$falling.f"
if simulate_netlist "$falling.f" scan_shift_tb 1 "+chains=${falling}_chains.txt" > "$falling.log" 2>&1 \
  || ! grep -q '^SCAN FAIL' "$falling.log"; then
  echo "the shift passed a flop on the falling edge"
  exit 1
fi
echo "the shift rejects a flop on the falling edge, as it must"

# CONTROL FLOP WITHOUT RESET
reset_cut=$case_dir/reset_cut
tclsh tests/cases/dft/cut_control_reset.tcl "$DFT/xcheck/synth.v" "$reset_cut.v"
sim_list "$reset_cut.v" tb/xcheck_tb.sv "$reset_cut.f"
if simulate_netlist "$reset_cut.f" xcheck_tb 1 > "$reset_cut.log" 2>&1 \
  || ! grep -q '^XCHECK FAIL' "$reset_cut.log"; then
  echo "the unknown-state check passed a control flop without reset"
  exit 1
fi
grep -h '^ tau_valid' "$reset_cut.log"
echo "the unknown-state check rejects a control flop without reset, as it must"

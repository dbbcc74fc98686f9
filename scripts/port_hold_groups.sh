#!/usr/bin/env bash
# Worst hold slack of each port group in one mode and corner, read from a sign-off run's table of
# per-endpoint slacks: inputs by the port that starts an endpoint's worst path, outputs by the port
# that ends one. A report for the integration notes; it judges nothing.
#   bash scripts/port_hold_groups.sh build/signoff/tau func FF
set -euo pipefail
table=$1/timing/$2/$3/sta.tsv
[ -s "$table" ] || { echo "port_hold_groups: no table $table" >&2; exit 1; }
grep -P '^slack\tmin' "$table" | awk -F'\t' '
  $7 ~ /^(tower_|reg_|scan_in|scan_en|test_mode|rst_n)/ { port = $7; direction = "input" }
  $6 ~ /^(tau_|reg_ack|reg_rdata|scan_out)/ { port = $6; direction = "output" }
  port != "" {
    group = port; sub(/\[.*/, "", group)
    if (!(group in worst) || $5 * 1000 < worst[group]) { worst[group] = $5 * 1000; name[group] = port; kind[group] = direction }
    port = ""
  }
  END { for (group in worst) printf "%-12s %-6s %7.1f %s\n", group, kind[group], worst[group], name[group] }' | sort

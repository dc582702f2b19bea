#!/usr/bin/env bash
# Idle window simulated with every clock gate held open
set -euo pipefail

bench_dir=$1
out_dir=$2
cycles=$3
mkdir -p "$out_dir"

# Run the idle window of the power check's own bench, gates open from the window's start
echo "Simulating the idle window with every clock gate held open"
"$bench_dir/obj/bench" +test=workload +seed=1 +period_ns=0.88889 +power_cycles="$cycles" \
  +power_dump="$out_dir/idle_gates_open.vcd" +power_window=idle +power_gates_open \
  > "$out_dir/idle_gates_open.log" 2>&1 || true
grep "^POWER" "$out_dir/idle_gates_open.log"

# Bench errors are expected once the gates are open, an unfinished window is not
if ! grep -q "^POWER window idle closes" "$out_dir/idle_gates_open.log"; then
  echo "FAIL the idle window did not close, see $out_dir/idle_gates_open.log"
  exit 1
fi
echo "Wrote $out_dir/idle_gates_open.vcd"

#!/usr/bin/env bash
# Idle-to-full standard-cell power ratio
set -euo pipefail

top_netlist=build/bitonto_rrb/final.v
top_spef=build/bitonto_rrb/final.spef
port_netlist=build/rrb_port/final.v
port_spef=build/rrb_port/final.spef
out_dir=build/power/idle
idle_vcd=""
full_vcd=""
cycles=2048
limit=0.18
min_annotated=0.95
jobs=2

usage() {
  echo "usage: $0 [--top-netlist V] [--top-spef SPEF|none] [--port-netlist V] [--port-spef SPEF|none]"
  echo "       [--out DIR] [--idle-vcd VCD] [--full-vcd VCD] [--cycles N] [--jobs N]"
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --top-netlist) top_netlist=$2 ;;
    --top-spef) top_spef=$2 ;;
    --port-netlist) port_netlist=$2 ;;
    --port-spef) port_spef=$2 ;;
    --out) out_dir=$2 ;;
    --idle-vcd) idle_vcd=$2 ;;
    --full-vcd) full_vcd=$2 ;;
    --cycles) cycles=$2 ;;
    --jobs) jobs=$2 ;;
    *) usage ;;
  esac
  shift 2 || usage
done

fail() {
  echo "IDLE POWER FAIL: $*"
  exit 1
}

# Check the inputs
for file in "$top_netlist" "$port_netlist"; do
  [ -f "$file" ] || fail "no netlist $file"
done
for file in "$top_spef" "$port_spef"; do
  [ "$file" = none ] || [ -f "$file" ] || fail "no parasitics $file"
done
if [ "$top_spef" = none ] || [ "$port_spef" = none ]; then
  echo "note: parasitics left out, the figures are estimates"
fi
mkdir -p "$out_dir"

# Build the gate-level bench when a window needs simulating
if [ -z "$idle_vcd" ] || [ -z "$full_vcd" ]; then
  bench=$out_dir/obj/bench
  sources=("$port_netlist" "$top_netlist" tb/sim_cells.sv tb/rrb_ref_model.sv tb/rrb_tb.sv scripts/power_dump.sv)
  stale=0
  [ -x "$bench" ] || stale=1
  for file in "${sources[@]}" scripts/gate_models.py; do
    if [ "$stale" = 0 ] && [ "$file" -nt "$bench" ]; then
      stale=1
    fi
  done
  if [ "$stale" = 1 ]; then
    echo "Writing cell models from the typical Liberty files"
    "${PYTHON_EXE:-python3}" scripts/gate_models.py --lib-dir "$FLOW_HOME/platforms/asap7/lib/NLDM" \
      --macros tb/sim_cells.sv --output "$out_dir/cells.v" "$port_netlist" "$top_netlist" \
      || fail "cell models"
    echo "Building the gate-level bench in $out_dir/obj"
    rm -rf "$out_dir/obj"
    # Trace names with a leading underscore too, since most gate names have one. Compile without
    # optimization, because the compiler's time on the netlist outweighs the run's.
    verilator --binary --timing --timescale 1ns/1ps --trace --trace-underscore -j "$jobs" --top-module rrb_tb -o bench \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN \
      --x-initial unique --x-assign unique --output-split 20000 --output-split-cfuncs 2000 \
      --Mdir "$out_dir/obj" -Itb rtl/rrb_pkg.sv "$out_dir/cells.v" "$port_netlist" "$top_netlist" \
      tb/rrb_ref_model.sv tb/rrb_tb.sv scripts/power_dump.sv > "$out_dir/build.log" 2>&1 \
      || { tail -n 20 "$out_dir/build.log"; fail "gate-level bench build"; }
  fi
fi

# Simulate a window of the workload run and dump its activity
simulate() {
  local window=$1
  local vcd=$out_dir/$window.vcd
  local log=$out_dir/$window.log
  echo "Simulating the $window window of the workload run, $cycles cycles"
  "$bench" +test=workload +seed=1 +period_ns=0.88889 +power_cycles="$cycles" \
    +power_dump="$vcd" +power_window="$window" > "$log" 2>&1 || true
  grep "^POWER window" "$log" || true
  if grep -qE "BENCH FAIL|%Error|Assertion failed|ERROR" "$log"; then
    grep -m 5 -E "BENCH FAIL|%Error|Assertion failed|ERROR" "$log"
    fail "$window simulation reported an error, see $log"
  fi
  grep -q "^POWER window $window closes" "$log" || fail "$window window did not close, see $log"
}
if [ -z "$idle_vcd" ]; then
  simulate idle
  idle_vcd=$out_dir/idle.vcd
fi
if [ -z "$full_vcd" ]; then
  simulate full
  full_vcd=$out_dir/full.vcd
fi

# Keep the design's scope of each window, then report its power in OpenSTA
for window in idle full; do
  vcd=$idle_vcd
  [ "$window" = full ] && vcd=$full_vcd
  [ -s "$vcd" ] || fail "no activity file $vcd"
  echo "Reading the design's activity from $vcd"
  "${PYTHON_EXE:-python3}" scripts/vcd_scope.py "$vcd" "$out_dir/$window.dut.vcd" rrb_tb/dut \
    || fail "no design activity in $vcd"
  echo "Reporting $window power"
  POWER_WINDOW=$window POWER_VCD=$out_dir/$window.dut.vcd POWER_REPORT=$out_dir/$window.power.txt \
    TOP_NETLIST=$top_netlist PORT_NETLIST=$port_netlist TOP_SPEF=$top_spef PORT_SPEF=$port_spef \
    sta -no_init -no_splash -exit scripts/idle_power.tcl > "$out_dir/$window.sta.log" 2>&1 \
    || { tail -n 20 "$out_dir/$window.sta.log"; fail "OpenSTA on the $window window"; }
  grep -q "^macro_end" "$out_dir/$window.power.txt" || fail "incomplete power report $out_dir/$window.power.txt"
done

# Compare the windows
"${PYTHON_EXE:-python3}" - "$out_dir/idle.power.txt" "$out_dir/full.power.txt" "$limit" "$min_annotated" \
  <<'PYTHON' | tee "$out_dir/summary.txt"
import re, sys

idle_path, full_path, limit, min_annotated = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])

def section(text, name):
    match = re.search(rf"^{name}_begin\n(.*?)^{name}_end", text, re.M | re.S)
    if not match:
        sys.exit(f"IDLE POWER FAIL: no {name} section")
    return match.group(1)

def read(path):
    text = open(path).read()
    window = re.search(r"^window (\w+)", text, re.M).group(1)

    # Count pins annotated from the simulation
    counts = {origin: int(count) for origin, count in
              re.findall(r"^\s*([a-z_]+)\s+(\d+)\s*$", section(text, "annotation"), re.M)}
    if not counts:
        sys.exit(f"IDLE POWER FAIL: unparsed activity annotation of the {window} window")
    pins, annotated = sum(counts.values()), counts.get("vcd", 0)

    # Read total and macro power
    total_line = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", section(text, "power"), re.M)
    if not total_line:
        sys.exit(f"IDLE POWER FAIL: unparsed power report of the {window} window")
    total_watts = float(total_line.group(4))
    clock = re.search(r"^clock_pins (\d+) missing (\d+)", text, re.M)
    if not clock or int(clock.group(1)) == 0:
        sys.exit(f"IDLE POWER FAIL: no clock pin count in the {window} window")
    clock_pins, clock_missing = int(clock.group(1)), int(clock.group(2))
    macro_count = int(re.search(r"^macros (\d+)", text, re.M).group(1))
    macro_lines = re.findall(r"^\s*\S+\s+\S+\s+\S+\s+([0-9.eE+-]+)\s+(\S+)\s*$", section(text, "macro"), re.M)
    if len(macro_lines) != macro_count or macro_count == 0:
        sys.exit(f"IDLE POWER FAIL: read {len(macro_lines)} of {macro_count} macro power lines in the {window} window")
    macro_watts = sum(float(line[0]) for line in macro_lines)
    return window, pins, annotated, clock_pins, clock_missing, total_watts, macro_watts

rows = [read(idle_path), read(full_path)]
failed = False
print(f"{'window':8} {'pins':>9} {'annotated':>10} {'clock pins':>11} {'total mW':>10} {'macros mW':>10} {'cells mW':>10}")
for window, pins, annotated, clock_pins, clock_missing, total_watts, macro_watts in rows:
    share = annotated / pins if pins else 0.0
    print(f"{window:8} {pins:9d} {100 * share:9.1f}% {clock_pins - clock_missing:5d}/{clock_pins:<5d} "
          f"{1e3 * total_watts:10.3f} {1e3 * macro_watts:10.3f} {1e3 * (total_watts - macro_watts):10.3f}")
    if share < min_annotated:
        print(f"FAIL {window} activity covers {100 * share:.1f}% of pins, under {100 * min_annotated:.0f}%")
        failed = True
    if clock_missing:
        print(f"FAIL {window} activity misses {clock_missing} register clock or clock gate pins")
        failed = True

idle_cells = rows[0][5] - rows[0][6]
full_cells = rows[1][5] - rows[1][6]
if full_cells <= 0:
    sys.exit("IDLE POWER FAIL: no full-load standard-cell power")
ratio = idle_cells / full_cells
print(f"FIGURE idle_power_pct {100 * ratio:.1f}")
if ratio > limit:
    print(f"FAIL idle standard-cell power is {100 * ratio:.1f}% of full load, over {100 * limit:.0f}%")
    failed = True
if failed:
    print("IDLE POWER FAIL")
    sys.exit(1)
print(f"IDLE POWER PASS: {100 * ratio:.1f}% of full load, limit {100 * limit:.0f}%")
PYTHON

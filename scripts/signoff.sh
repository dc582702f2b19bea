#!/usr/bin/env bash
# Sign-off of both levels from a clean build
set -uo pipefail

cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

# Run one step, keep its log, and count it
step() {
  local name=$1
  shift
  local log=build/signoff_logs/$name.log
  mkdir -p build/signoff_logs
  echo "signoff: $name"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "signoff: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 15 "$log"
  fi
}

# Partition to GDS, its routed views, and its sign-off
step port-build make final-rrb_port abstract-final-rrb_port
step port-signoff signoff run signoff/rrb_port.toml
step port-clock-report make clock-report-rrb_port CLOCK_STAGE=final
step port-scan-shift make scan-shift-rrb_port
step port-scan-shift-fails make scan-shift-fails-rrb_port

# Top to GDS and its sign-off
step top-build make final-bitonto_rrb
step top-signoff signoff run signoff/bitonto_rrb.toml
step top-scan-shift make scan-shift-bitonto_rrb
step top-scan-shift-fails make scan-shift-fails-bitonto_rrb

# Hand-off views of both levels
step views make views

# Checks across both levels
step flat-timing make flat-timing
step flat-timing-fails make flat-timing-fails
step clock-arrivals make clock-arrivals
step clock-arrivals-fails make clock-arrivals-fails
step clock-arrivals-enable-fails make clock-arrivals-enable-fails
step idle-power make idle-power
step idle-power-fails make idle-power-fails
step top-ir-floorplan make top-ir-floorplan
step top-ir-floorplan-fails make top-ir-floorplan-fails
step vt-share-port tclsh scripts/vt_share.tcl build/rrb_port/final.v
step vt-share-top tclsh scripts/vt_share.tcl build/bitonto_rrb/final.v
step reset-xcheck scripts/reset_xcheck.sh -o build/signoff_logs/xcheck

echo "signoff: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail

cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

# Run one step, keep its log, and count it
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  mkdir -p build/ci
  echo "ci: $name"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log"
  fi
}

# Locked limits
step lock signoff lock

# Design, testbench, coverage and mutants at both levels
step port-function signoff run signoff/rrb_port.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_port
step top-function signoff run signoff/bitonto_rrb.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top

# Partition through global placement, with the floorplan and scan check
step port-flow make ci-flow
step floorplan-check-fails make check-floorplan-fails

# Constraints and taps before routing
step port-early signoff run signoff/rrb_port.toml --early build/rrb_port/6_global_place.odb --out build/ci/early_port
step top-synth make synth-bitonto_rrb
step top-early signoff run signoff/bitonto_rrb.toml --early build/bitonto_rrb/synth.v --out build/ci/early_top

# Project checks and their bad inputs
step reset-xcheck scripts/reset_xcheck.sh -o build/ci/xcheck
step reset-xcheck-fails scripts/reset_xcheck.sh -p tests/cases/xcheck_bad/axi_awready_no_reset.patch -o build/ci/xcheck_bad -x axi_awready
step cdc-reset scripts/cdc_reset.sh -o build/ci/cdc_reset
step cdc-reset-fails bash -c '! scripts/cdc_reset.sh -p tests/cases/cdc_reset_bad/one_step_clear.patch -o build/ci/cdc_reset_bad > build/ci/cdc_reset_bad.out 2>&1 && grep -q "^CDC RESET FAIL: .* [1-9][0-9]* with a spurious word" build/ci/cdc_reset_bad.out'
step cdc-reset-wait-fails bash -c '! scripts/cdc_reset.sh -p tests/cases/cdc_reset_bad/flush_without_wait.patch -o build/ci/cdc_reset_wait > build/ci/cdc_reset_wait.out 2>&1 && grep -q "^CDC RESET FAIL: .* [1-9][0-9]* with an overcount" build/ci/cdc_reset_wait.out'
# Count threshold flavours after placement repair, where SLVT enters besides the synthesis
# mapping. make signoff counts the final netlist.
step port-place make build/rrb_port/7_place.odb
step port-place-netlist env NETLIST_DB=build/rrb_port/7_place.odb NETLIST_OUT=build/ci/rrb_port_placed.v \
  openroad -no_init -no_splash -threads 4 -exit scripts/placed_netlist.tcl
step vt-share tclsh scripts/vt_share.tcl build/ci/rrb_port_placed.v
step vt-share-fails bash -c '! tclsh scripts/vt_share.tcl tests/cases/vt_share_bad/slvt_heavy.v > build/ci/vt_share_bad.out 2>&1 && grep -q "^VT SHARE FAIL: SLVT is 60.0%" build/ci/vt_share_bad.out'

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

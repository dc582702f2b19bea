#!/usr/bin/env bash
# Four-state reset check of bitonto_rrb

set -u -o pipefail

usage() {
  echo "usage: $0 [-s SOURCE_DIR] [-p PATCH] [-o OUT_DIR] [-x SIGNAL] [NETLIST...]" >&2
  echo "  -s  tree holding design.json, rtl/ and tb/ (default: this checkout)" >&2
  echo "  -p  apply PATCH with patch -p1 to a copy of the tree first" >&2
  echo "  -o  output folder (default: build/checks/xcheck)" >&2
  echo "  -x  expect the check to fail on SIGNAL, and exit 0 only then" >&2
  exit 2
}

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=$root
patch_file=""
out_dir=$root/build/checks/xcheck
expect_signal=""
time_limit=600

while getopts "s:p:o:x:h" option; do
  case $option in
    s) source_dir=$(cd "$OPTARG" 2>/dev/null && pwd) || fail "no source folder $OPTARG" ;;
    p) patch_file=$(realpath -e "$OPTARG" 2>/dev/null) || fail "no patch $OPTARG" ;;
    o) out_dir=$OPTARG ;;
    x) expect_signal=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
netlists=("$@")

# Check the tools
for tool in jq yosys iverilog vvp patch timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

mkdir -p "$out_dir" || fail "cannot create $out_dir"
out_dir=$(cd "$out_dir" && pwd)

# Copy and patch the tree for a deliberate bad case
if [ -n "$patch_file" ]; then
  echo "xcheck: applying $(basename "$patch_file") to a copy of $source_dir"
  rm -rf "$out_dir/src"
  mkdir -p "$out_dir/src"
  cp -r "$source_dir/design.json" "$source_dir/rtl" "$source_dir/tb" "$out_dir/src/" || fail "cannot copy $source_dir"
  (cd "$out_dir/src" && patch -p1 --quiet < "$patch_file") || fail "patch $patch_file does not apply"
  source_dir=$out_dir/src
fi

design_json=$source_dir/design.json
bench=$source_dir/tb/rrb_xcheck_tb.sv
cell_models=$source_dir/tb/sim_cells.sv

[ -r "$design_json" ] || fail "cannot read $design_json"
[ -r "$bench" ] || fail "cannot read $bench"
[ -r "$cell_models" ] || fail "cannot read $cell_models"

top=$(jq -er '.top' "$design_json") || fail "no top in $design_json"
mapfile -t rtl_files < <(jq -er '.files[]' "$design_json") || fail "no file list in $design_json"
mapfile -t include_dirs < <(jq -r '.inc[]?' "$design_json")
[ "${#rtl_files[@]}" -gt 0 ] || fail "empty file list in $design_json"

for file in "${rtl_files[@]}"; do
  [ -r "$source_dir/$file" ] || fail "cannot read $source_dir/$file"
done

# Refuse netlist runs
# Gate-level runs need Liberty-based models of each cell flavour and of the hardened
# partitions. The PDK does not provide them, so these runs fail here.
if [ "${#netlists[@]}" -gt 0 ]; then
  for netlist in "${netlists[@]}"; do
    [ -r "$netlist" ] || fail "cannot read $netlist"
  done
  fail "netlist runs are not supported yet: no Verilog models of the kit's cells for every flavour"
fi

# Elaborate the RTL with the synthesis front end
# Icarus 13 cannot read the RTL directly (variable indices into packed arrays
# of arrays, struct members of array elements), so the hierarchy elaborated
# by read_slang is simulated instead. Registers keep no initial value, and the
# library cells and macros stay black boxes for the models in sim_cells.sv.
echo "xcheck: elaborating $top from ${#rtl_files[@]} files in $source_dir"
blackboxes=()
for cell in $(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$cell_models"); do
  blackboxes+=(--blackboxed-module "$cell")
done
[ "${#blackboxes[@]}" -gt 0 ] || fail "no cell models in $cell_models"

includes=()
for dir in "${include_dirs[@]}"; do
  includes+=(-I "$source_dir/$dir")
done

sources=()
for file in "${rtl_files[@]}"; do
  sources+=("$source_dir/$file")
done

elaborated=$out_dir/${top}_elab.v
cat > "$out_dir/elaborate.ys" <<EOF
read_slang --keep-hierarchy --top $top ${blackboxes[*]} ${includes[*]} ${sources[*]} $cell_models
hierarchy -top $top
proc
bwmuxmap
write_verilog -noattr $elaborated
EOF
rm -f "$elaborated"
timeout $time_limit yosys -q -l "$out_dir/elaborate.log" "$out_dir/elaborate.ys" > /dev/null 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$elaborated" ]; then
  tail -n 20 "$out_dir/elaborate.log"
  fail "elaboration of $top stopped with status $status"
fi

# Compile the bench, the design and the cell models
echo "xcheck: compiling with $(iverilog -V 2>&1 | head -n 1)"
image=$out_dir/xcheck.vvp
rm -f "$image"
timeout $time_limit iverilog -g2012 -o "$image" -s rrb_xcheck_tb \
  "$bench" "$elaborated" "$cell_models" > "$out_dir/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$image" ]; then
  cat "$out_dir/compile.log"
  fail "compile stopped with status $status"
fi

# Run the simulation
echo "xcheck: simulating"
timeout $time_limit vvp -n "$image" 2>&1 | tee "$out_dir/simulation.log"
status=$?

# Judge from exit status and bench verdict
verdict=pass
if [ $status -ne 0 ]; then
  verdict=fail
  [ $status -eq 124 ] && echo "xcheck: simulation timed out after $time_limit s"
fi
grep -q "^XCHECK PASS" "$out_dir/simulation.log" || verdict=fail
grep -q "^XCHECK FAIL" "$out_dir/simulation.log" && verdict=fail
if grep -q "^ERROR:" "$out_dir/simulation.log"; then
  echo "xcheck: a design assertion failed during the run"
  verdict=fail
fi

# Turn the verdict round for a deliberate bad case
if [ -n "$expect_signal" ]; then
  if [ $verdict = fail ] && grep -Eq "^xcheck: $expect_signal +unknown on" "$out_dir/simulation.log"; then
    echo "xcheck: failed on $expect_signal as expected"
    exit 0
  fi
  echo "xcheck: expected a failure on $expect_signal, got none"
  exit 1
fi

if [ $verdict = fail ]; then
  grep -q "^XCHECK FAIL" "$out_dir/simulation.log" || echo "XCHECK FAIL: no verdict from the bench"
  exit 1
fi
exit 0

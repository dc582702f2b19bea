#!/usr/bin/env bash
# Receive crossing reset simulation

set -u -o pipefail

usage() {
  echo "usage: $0 [-s SOURCE_DIR] [-p PATCH] [-o OUT_DIR] [-r SEED]" >&2
  echo "  -s  tree holding rtl/ and tb/ (default: this checkout)" >&2
  echo "  -p  apply PATCH with patch -p1 to a copy of the tree first" >&2
  echo "  -o  output folder (default: build/checks/cdc_reset)" >&2
  echo "  -r  seed of the testbench (default: 1)" >&2
  exit 2
}

fail() {
  echo "CDC RESET FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=$root
patch_file=""
out_dir=$root/build/checks/cdc_reset
seed=1
time_limit=120

while getopts "s:p:o:r:h" option; do
  case $option in
    s) source_dir=$(cd "$OPTARG" 2>/dev/null && pwd) || fail "no source folder $OPTARG" ;;
    p) patch_file=$(realpath -e "$OPTARG" 2>/dev/null) || fail "no patch $OPTARG" ;;
    o) out_dir=$OPTARG ;;
    r) seed=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -eq 0 ] || usage

# Check the tools
for tool in iverilog vvp patch timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

mkdir -p "$out_dir" || fail "cannot create $out_dir"
out_dir=$(cd "$out_dir" && pwd)

# Copy and patch the tree
if [ -n "$patch_file" ]; then
  echo "cdc: applying $(basename "$patch_file") to a copy of $source_dir"
  rm -rf "$out_dir/src"
  mkdir -p "$out_dir/src"
  cp -r "$source_dir/rtl" "$source_dir/tb" "$out_dir/src/" || fail "cannot copy $source_dir"
  (cd "$out_dir/src" && patch -p1 --quiet < "$patch_file") || fail "patch $patch_file does not apply"
  source_dir=$out_dir/src
fi

# The testbench's own rrb_sync replaces rtl/rrb_sync.sv. Modules that the listed files
# instantiate are found in rtl/ by name, but Icarus cannot take a file that imports rrb_pkg
# in its header from the library path, so those files are listed.
sources=(
  "$source_dir/rtl/rrb_pkg.sv"
  "$source_dir/rtl/rrb_cdc_fifo.sv"
  "$source_dir/rtl/rrb_port_rx.sv"
  "$source_dir/tb/rrb_sync_model.sv"
  "$source_dir/tb/rrb_cdc_tb.sv"
)
for file in "${sources[@]}"; do
  [ -r "$file" ] || fail "cannot read $file"
done

# Compile the testbench
echo "cdc: compiling with $(iverilog -V 2>&1 | head -n 1)"
image=$out_dir/cdc_reset.vvp
rm -f "$image"
timeout $time_limit iverilog -g2012 -o "$image" -s rrb_cdc_tb -y "$source_dir/rtl" -Y .sv \
  "${sources[@]}" > "$out_dir/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$image" ]; then
  cat "$out_dir/compile.log"
  fail "compile stopped with status $status"
fi

# Run the resets
echo "cdc: simulating, seed $seed"
start=$SECONDS
timeout $time_limit vvp -n "$image" +seed="$seed" 2>&1 | tee "$out_dir/simulation.log"
status=$?
echo "cdc: simulation took $((SECONDS - start)) s"

# Judge from exit status and the testbench verdict
if [ $status -ne 0 ]; then
  [ $status -eq 124 ] && fail "simulation timed out after $time_limit s"
  fail "simulation stopped with status $status"
fi
grep -q "^CDC RESET FAIL" "$out_dir/simulation.log" && exit 1
grep -q "^CDC RESET PASS" "$out_dir/simulation.log" || fail "no verdict from the testbench"
exit 0

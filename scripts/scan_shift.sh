#!/usr/bin/env bash
# Scan shift through every chain
set -euo pipefail

# Check the arguments
if [ $# -ne 3 ] && [ $# -ne 5 ]; then
  echo "FAIL usage: $0 NETLIST CHAINS OUT_DIR [PARTITION_NETLIST PARTITION_CHAINS]"
  exit 1
fi
netlist=$1
chains=$2
out_dir=$3
partition_netlist=${4:-}
partition_chains=${5:-}
partition=rrb_port
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out_dir"
for file in "$netlist" "$chains" $partition_netlist $partition_chains; do
  if [ ! -s "$file" ]; then
    echo "FAIL missing or empty $file"
    exit 1
  fi
done

# Read chain lengths from a stitching report
plusargs=()
count=0
read_chains() {
  local report=$1 offset=$2 label=$3 found=0
  local index clock flops length scan_in scan_out bit
  echo "Reading chain lengths for $label from $report"
  while read -r index clock flops length scan_in scan_out; do
    bit=$((offset + ${scan_in//[^0-9]/}))
    plusargs+=("+length$bit=$flops")
    echo "  chain $bit, $label $scan_in to $scan_out: $flops flops on $clock"
    found=$((found + 1))
  done < <(grep -E '^[0-9]+ +[a-z_]+ +[0-9]+ ' "$report")
  if [ "$found" -eq 0 ]; then
    echo "FAIL no chains found in $report"
    exit 1
  fi
  count=$((count + found))
  chains_read=$found
}

# Number the top's chains first, then each partition instance's in turn
netlists=("$netlist")
if [ -n "$partition_netlist" ]; then
  top=bitonto_rrb
  partition_instances=$(grep -cE "^\s*$partition\s+\S+\s*\(" "$netlist" || true)
  echo "Found $partition_instances instances of $partition in $netlist"
  read_chains "$chains" 0 "$top"
  top_chains=$chains_read
  for ((instance = 0; instance < partition_instances; instance++)); do
    read_chains "$partition_chains" $((top_chains + instance * chains_read)) "u_port$instance"
  done
  netlists+=("$partition_netlist")
  defines=(-DTOP_LEVEL "-Pscan_shift_tb.CHAINS=$count")
else
  top=$partition
  read_chains "$chains" 0 "$top"
  defines=(-DDUT=$top "-Pscan_shift_tb.CHAINS=$count")
fi

# Check the count against the scan ports of the netlist
width=$(grep -oE "^\s*(input|wire)\s*\[([0-9]+):0\]\s*scan_in\s*;" "$netlist" | head -1 | grep -oE "[0-9]+" | head -1 || true)
if [ -z "$width" ] || [ $((width + 1)) -ne "$count" ]; then
  echo "FAIL the reports give $count chains, the netlist's scan_in has ${width:+$((width + 1))} bits"
  exit 1
fi

# Write cell models from the Liberty functions
echo "Writing cell models into $out_dir/cells.v"
"${PYTHON_EXE:-python3}" - "$out_dir/cells.v" "$lib_dir" "${netlists[@]}" <<'PYTHON'
import glob, gzip, re, sys

output, lib_dir = sys.argv[1:3]
used = set()
for netlist in sys.argv[3:]:
    used |= set(re.findall(r'^\s*([A-Za-z][A-Za-z0-9_]*ASAP7_75t_[A-Z]+|fakeram7_\w+)\s+\S+\s*\(', open(netlist).read(), re.M))
print(f"  {len(used)} cell types in the netlists")

cells = {}
for path in sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_*_TT_nldm_*.lib*")):
    text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)]
    for (start, name), following in zip(starts, starts[1:] + [(len(text), None)]):
        if name not in used or name in cells:
            continue
        body = text[start:following[0]]
        pins = []
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            rest = body[pin.end():pin.end() + 4000]
            rest = rest[:re.search(r'\bpin\s*\(|$', rest).start()] if re.search(r'\bpin\s*\(', rest) else rest
            direction = re.search(r'direction\s*:\s*"?(\w+)', rest).group(1)
            function = re.search(r'\bfunction\s*:\s*"([^"]+)"', rest)
            pins.append((pin.group(1), direction, function.group(1) if function else None))
        cells[name] = pins

def verilog(expression):
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r'\)\s*\(', ') & (', expression)

lines = ["`timescale 1ns/1ps", ""]
for name in sorted(used):
    if name.startswith("fakeram"):
        # Macros hold no scan flops, so their read data is held at zero
        rows, width = (int(value) for value in re.match(r'fakeram7_(\d+)x(\d+)$', name).groups())
        address = (rows - 1).bit_length()
        lines += [f"module {name} (input clk, input ce_in, input we_in, input [{address - 1}:0] addr_in,",
                  f"  input [{width - 1}:0] wd_in, output [{width - 1}:0] rd_out);",
                  f"  assign rd_out = {width}'b0;", "endmodule", ""]
        continue
    if name not in cells:
        sys.exit(f"FAIL no Liberty cell for {name}")
    pins = cells[name]
    ports = ", ".join(f"{'input' if d == 'input' else 'output'} {p}" for p, d, f in pins)
    lines.append(f"module {name} ({ports});")
    if name.startswith("SDFH") or name.startswith("SDFL"):
        edge = "posedge" if name.startswith("SDFH") else "negedge"
        lines += ["  reg state;", f"  always @({edge} CLK) state <= #0.05 SE ? SI : D;", "  assign QN = ~state;"]
    elif name.startswith("DFFH") or name.startswith("DFFL"):
        edge = "posedge" if name.startswith("DFFH") else "negedge"
        lines += ["  reg state;", f"  always @({edge} CLK) state <= #0.05 D;", "  assign QN = ~state;"]
    elif name.startswith("DFFASRHQN"):
        lines += ["  reg state;",
                  "  always @(posedge CLK or negedge RESETN or negedge SETN)",
                  "    if (!RESETN) state <= #0.05 1'b0;",
                  "    else if (!SETN) state <= #0.05 1'b1;",
                  "    else state <= #0.05 D;",
                  "  assign QN = ~state;"]
    elif name.startswith("DLL") or name.startswith("DHL"):
        level = "!CLK" if name.startswith("DLL") else "CLK"
        lines += ["  reg state;", f"  always @(CLK or D) if ({level}) state <= #0.05 D;", "  assign Q = state;"]
    elif name.startswith("ICG"):
        lines += ["  reg open;", "  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;", "  assign GCLK = CLK & open;"]
    else:
        for pin, direction, function in pins:
            if direction == "output":
                if function is None:
                    sys.exit(f"FAIL {name}/{pin} has no function")
                lines.append(f"  assign {pin} = {verilog(function)};")
    lines += ["endmodule", ""]
open(output, "w").write("\n".join(lines))
PYTHON

# Compile and run the shift
echo "Compiling ${netlists[*]} for $count chains"
iverilog -g2012 -o "$out_dir/shift.vvp" -s scan_shift_tb "${defines[@]}" \
  "$out_dir/cells.v" "${netlists[@]}" tb/scan_shift_tb.sv 2> "$out_dir/compile.log" \
  || { tail -n 20 "$out_dir/compile.log"; echo "FAIL compile"; exit 1; }
echo "Shifting"
vvp -n "$out_dir/shift.vvp" "${plusargs[@]}" | tee "$out_dir/shift.log"
passed=$(grep -c '^PASS chain' "$out_dir/shift.log" || true)
if grep -q '^FAIL' "$out_dir/shift.log" || [ "$passed" -ne "$count" ]; then
  echo "FAIL scan shift: $passed of $count chains passed"
  exit 1
fi
echo "PASS scan shift: $count chains"

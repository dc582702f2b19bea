#!/usr/bin/env python3
"""Simulation models of the kit cells in gate-level netlists"""
import argparse
import glob
import gzip
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lib-dir", required=True)
parser.add_argument("--macros", help="Verilog file whose fakeram models are copied")
parser.add_argument("--output", required=True)
parser.add_argument("netlists", nargs="+")
args = parser.parse_args()

# Collect the cell types that the netlists instantiate
defined = set()
used = {}
for path in args.netlists:
    text = open(path).read()
    defined |= set(re.findall(r"^\s*module\s+\\?(\S+?)\s*[(;#]", text, re.M))
    for cell, ports in re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\((\s*\)|\s*\.)", text, re.M):
        used.setdefault(cell, ports.strip() != ")")
macro_models = {}
if args.macros:
    for text, name in re.findall(r"^(module\s+(fakeram\w+).*?^endmodule)", open(args.macros).read(), re.M | re.S):
        macro_models[name] = text
needed = sorted(cell for cell in used if cell not in defined and cell != "module")
print(f"{len(used)} cell types in {len(args.netlists)} netlists, {len(needed)} to model")


# Read the needed cells from the typical Liberty files
def groups(body, keyword):
    found = []
    for match in re.finditer(keyword + r"\s*\(([^)]*)\)\s*\{", body):
        depth = 1
        index = match.end()
        while depth and index < len(body):
            depth += {"{": 1, "}": -1}.get(body[index], 0)
            index += 1
        found.append((match.group(1), body[match.end():index - 1]))
    return found


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


cells = {}
for path in sorted(glob.glob(f"{args.lib_dir}/asap7sc7p5t_*_TT_nldm_*.lib*")):
    if "FAKE" in path:
        continue
    text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
    for name, body in groups(text, r"\bcell"):
        name = name.strip().strip('"')
        if name not in needed or name in cells:
            continue
        pins = []
        for pin, pin_body in groups(body, r"\bpin"):
            while True:
                stripped = re.sub(r"\w+\s*\([^)]*\)\s*\{[^{}]*\}", "", pin_body)
                if stripped == pin_body:
                    break
                pin_body = stripped
            direction = attribute(pin_body, "direction")
            if direction in ("input", "output"):
                pins.append((pin.strip().strip('"'), direction, attribute(pin_body, "function")))
        state = [("ff",) + tuple(v.split(",")) + (b,) for v, b in groups(body, r"\bff")]
        state += [("latch",) + tuple(v.split(",")) + (b,) for v, b in groups(body, r"\blatch")]
        cells[name] = (pins, state, "clock_gating_integrated_cell" in body)


# Translate a Liberty Boolean expression, where juxtaposition is AND
def expression(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()']", text)
    out = []
    previous = None
    for token in tokens:
        operand_start = token not in "*+^)'"
        if previous is not None and previous not in "!*+^(" and operand_start:
            out.append("&")
        if token == "'":
            out[-1] = f"~({out[-1]})"
        else:
            out.append({"!": "~", "*": "&", "+": "|", "^": "^", "0": "1'b0", "1": "1'b1"}.get(token, token))
        previous = token
    return " ".join(out)


lines = ["`timescale 1ns/1ps", "", "package power_control;", "  bit gates_open;", "endpackage", ""]
for name in needed:
    if name in macro_models:
        lines += [macro_models[name], ""]
        continue
    if name not in cells:
        if not used[name]:
            # Model cells without signal pins, such as taps and fillers, as empty modules
            lines += [f"module {name} ();", "endmodule", ""]
            continue
        sys.exit(f"FAIL no Liberty cell for {name}")
    pins, state, clock_gate = cells[name]
    ports = ", ".join(f"{d} logic {p}" for p, d, f in pins)
    lines.append(f"module {name} ({ports});")
    if clock_gate:
        # The enable latch is open while the clock is low
        clock = next(p for p, d, f in pins if p == "CLK")
        enables = [p for p, d, f in pins if d == "input" and p != clock]
        output = next(p for p, d, f in pins if d == "output")
        # The power dump can hold every gate open, which gives the idle check its bad input
        lines += ["  logic open;", f"  always_latch if (!{clock}) open = {' | '.join(enables)} | power_control::gates_open;",
                  f"  assign {output} = {clock} & open;"]
    for kind, variable, inverse, body in state:
        variable, inverse = variable.strip(), inverse.strip()
        lines += [f"  logic {variable};", f"  wire {inverse} = ~{variable};"]
        clear = attribute(body, "clear")
        preset = attribute(body, "preset")
        if kind == "ff":
            clocked = attribute(body, "clocked_on")
            edge = "negedge" if clocked.startswith("!") else "posedge"
            clock = clocked.lstrip("!").strip()
            events = [f"{edge} {clock}"]
            if clear:
                lines.append(f"  wire clear = {expression(clear)};")
                events.append("posedge clear")
            if preset:
                lines.append(f"  wire preset = {expression(preset)};")
                events.append("posedge preset")
            lines.append(f"  always @({' or '.join(events)})")
            branch = "    "
            if clear:
                lines.append(f"{branch}if (clear) {variable} <= 1'b0;")
                branch = "    else "
            if preset:
                lines.append(f"{branch}if (preset) {variable} <= 1'b1;")
                branch = "    else "
            lines.append(f"{branch}{variable} <= {expression(attribute(body, 'next_state'))};")
        else:
            lines.append(f"  always_latch if ({expression(attribute(body, 'enable'))}) "
                         f"{variable} = {expression(attribute(body, 'data_in'))};")
    if not clock_gate:
        for pin, direction, function in pins:
            if direction == "output":
                if function is None:
                    sys.exit(f"FAIL {name}/{pin} has no function")
                lines.append(f"  assign {pin} = {expression(function)};")
    lines += ["endmodule", ""]

open(args.output, "w").write("\n".join(lines))
print(f"wrote {args.output}")

#!/usr/bin/env python3
"""Cut a VCD down to one scope"""
import sys

# Verilator dumps every scope whatever $dumpvars names, and OpenSTA stops on the bench's real
# variables, so keep only the design's scope with the scopes that lead to it.
source, target, scope = sys.argv[1], sys.argv[2], sys.argv[3].split("/")

kept_ids = set()
path = []
header = []
with open(source) as vcd:
    for line in vcd:
        words = line.split()
        if words[:1] == ["$scope"]:
            path.append(words[2])
            if path[:len(scope)] == scope[:len(path)]:
                header.append(line)
        elif words[:1] == ["$upscope"]:
            if path[:len(scope)] == scope[:len(path)]:
                header.append(line)
            path.pop()
        elif words[:1] == ["$var"]:
            if len(path) >= len(scope) and path[:len(scope)] == scope:
                kept_ids.add(words[3])
                header.append(line)
        elif words[:1] == ["$enddefinitions"]:
            header.append(line)
            break
        elif not path:
            header.append(line)
    if not kept_ids:
        sys.exit(f"FAIL no signals under {'/'.join(scope)} in {source}")

    with open(target, "w") as out:
        out.writelines(header)
        changes = 0
        for line in vcd:
            first = line[:1]
            if first == "#" or first == "$":
                out.write(line)
            elif first in "01xzXZ":
                if line[1:].strip() in kept_ids:
                    out.write(line)
                    changes += 1
            elif first in "bBrR":
                if line.split()[1] in kept_ids:
                    out.write(line)
                    changes += 1
print(f"kept {len(kept_ids)} signals under {'/'.join(scope)}, {changes} value changes")

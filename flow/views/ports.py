#!/usr/bin/env python3
import re
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: ports.py NETLIST DESIGN")
netlist, design = Path(sys.argv[1]), sys.argv[2]
if not netlist.is_file():
    sys.exit(f"ports.py: {netlist} is missing")

# The design's module, and each bit of its ports, in the names sta gives them.
text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", netlist.read_text(), flags=re.S)
found = re.search(rf"\bmodule\s+{re.escape(design)}\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S)
if not found:
    sys.exit(f"ports.py: {netlist} has no module {design}")
header = [name.strip() for name in found.group(1).split(",") if name.strip()]
ports = {}
for direction, left, right, names in re.findall(
    r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", found.group(2)
):
    for name in (name.strip() for name in names.split(",")):
        if left:
            low, high = sorted((int(left), int(right)))
            for index in range(low, high + 1):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
if set(header) != declared:
    sys.exit(f"ports.py: {design}'s header and declarations differ: {sorted(set(header) ^ declared)[:3]}")
for name in sorted(ports):
    print(f"{name} {ports[name]}")

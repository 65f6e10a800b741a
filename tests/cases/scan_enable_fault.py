#!/usr/bin/env python3
# ============================================================================
# scan_enable_fault.py : netlist copy with one scan flop's SE tied low
# ============================================================================
# Usage: scan_enable_fault.py NETLIST OUT
# The chosen flop keeps its SI connection, so the chain traces as whole,
# but it captures D while shifting and the pattern breaks at it.

import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

flops = list(re.finditer(r"SDFHx\d_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.S))
if not flops:
    sys.exit(f"{source}: no scan flops")
flop = flops[len(flops) // 2]
body = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", flop.group(2), count=1)
if body == flop.group(2):
    sys.exit(f"{source}: {flop.group(1)} has no SE connection")

with open(target, "w") as handle:
    handle.write(text[:flop.start(2)] + body + text[flop.end(2):])
print(f"SE of {flop.group(1)} tied low in {target}")

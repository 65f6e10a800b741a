#!/usr/bin/env python3
# ============================================================================
# spef_fault.py : SPEF copy with nets dropped or made resistive
# ============================================================================
# Usage: spef_fault.py SPEF OUT drop COUNT
#        spef_fault.py SPEF OUT scale NET_REGEX FACTOR
# drop leaves the first COUNT nets without parasitics. scale multiplies
# every resistance of the matching nets, to slow a clock leaf for example.

import re
import sys

source, target, fault = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

names = dict(re.findall(r"(?m)^(\*\d+) (\S+)$", text.split("*PORTS")[0].split("*D_NET")[0]))
head, *nets = re.split(r"(?m)^(?=\*D_NET )", text)

if fault == "drop":
    count = int(sys.argv[4])
    kept = nets[count:]
    print(f"dropped {count} of {len(nets)} nets")
elif fault == "scale":
    pattern, factor = re.compile(sys.argv[4]), float(sys.argv[5])
    kept = []
    scaled = 0
    for net in nets:
        name = net.split()[1]
        if pattern.search(names.get(name, name)):
            resistances = net.split("*RES\n")
            if len(resistances) == 2:
                body, rest = resistances[1].split("*END", 1)
                body = re.sub(r"(?m)^(\d+ \S+ \S+ )(\S+)[ \t]*$",
                              lambda match: f"{match.group(1)}{float(match.group(2)) * factor:g}", body)
                net = f"{resistances[0]}*RES\n{body}*END{rest}"
                scaled += 1
        kept.append(net)
    print(f"scaled the resistance of {scaled} nets by {factor:g}")
else:
    sys.exit(f"unknown fault {fault}")

with open(target, "w") as handle:
    handle.write(head + "".join(kept))

#!/usr/bin/env python3
"""Deliberate test bug: the clock tree's nets carry 50 times their extracted capacitance in the final SPEF."""

import os
import sys
from pathlib import Path

FACTOR = 50.0

spef = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/final.spef")
partial = spef.with_name(spef.name + ".partial")

clock_nets = set()
loaded = 0
section = None
in_clock_net = False
with open(spef) as source, open(partial, "w") as target:
    for line in source:
        words = line.split()
        if line.startswith("*NAME_MAP"):
            section = "names"
        elif line.startswith("*D_NET"):
            section = None
            in_clock_net = words[1] in clock_nets
            if in_clock_net:
                loaded += 1
                line = f"*D_NET {words[1]} {float(words[2]) * FACTOR:g}\n"
        elif line.startswith("*END"):
            in_clock_net = False
        elif line.startswith("*"):
            if section == "names" and len(words) == 2 and words[1].startswith("clknet_"):
                clock_nets.add(words[0])
            if words[0] in ("*CAP", "*RES", "*CONN"):
                section = words[0]
        elif in_clock_net and section == "*CAP" and len(words) >= 3:
            line = " ".join(words[:-1] + [f"{float(words[-1]) * FACTOR:g}"]) + "\n"
        target.write(line)
if loaded == 0:
    partial.unlink()
    sys.exit(f"{spef}: no clock tree net (clknet_*) found")

# A new file replaces the old one, which may be a link to the real build.
os.replace(partial, spef)
print(f"{spef}: {loaded} clock tree nets loaded {FACTOR:g} times")

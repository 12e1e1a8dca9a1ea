#!/usr/bin/env python3
"""Deliberate test bug: one inverter of the final netlist becomes a banned fractional-drive cell."""

import os
import re
import sys
from pathlib import Path

netlist = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/final.v")
text = netlist.read_text()
damaged, swapped = re.subn(r"^(\s*)INVx1_ASAP7_75t_R(\s+\S+)", r"\1INVxp33_ASAP7_75t_R\2", text, count=1, flags=re.M)
if swapped != 1:
    sys.exit(f"{netlist}: no INVx1_ASAP7_75t_R instance to swap")
instance = re.search(r"^\s*INVxp33_ASAP7_75t_R\s+(\S+)", damaged, re.M).group(1)

# Write a new file rather than into the old one, which may be a link to the real build.
partial = netlist.with_name(netlist.name + ".partial")
partial.write_text(damaged)
os.replace(partial, netlist)
print(f"{netlist}: {instance} is now INVxp33_ASAP7_75t_R")

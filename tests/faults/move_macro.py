#!/usr/bin/env python3
"""Deliberate test bug: one macro of the south row is lifted off the core edge in the placed DEF."""

import os
import re
import sys
from pathlib import Path

LIFT_UM = 10.0
MACRO = re.compile(r"^(\s*-\s+(\S+)\s+(fakeram\w+|fakeregfile\w+)\s+\+\s+FIXED\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\).*)$")

def_file = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/place.def")
lines = def_file.read_text().splitlines(keepends=True)
units = next(float(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))

# the lowest macro, westmost among equals
macros = []
for index, line in enumerate(lines):
    match = MACRO.match(line)
    if match:
        macros.append((int(match.group(5)), int(match.group(4)), index, match))
if not macros:
    sys.exit(f"{def_file}: no fixed macro")
y, x, index, match = min(macros)
lifted = y + round(LIFT_UM * units)
lines[index] = f"{match.group(1)}{x} {lifted}{match.group(6)}"
if not lines[index].endswith("\n"):
    lines[index] += "\n"

# Write a new file rather than into the old one, which may be a link to the real build.
partial = def_file.with_name(def_file.name + ".partial")
partial.write_text("".join(lines))
os.replace(partial, def_file)
print(f"{def_file}: {match.group(2)} moved from y {y / units:g} to {lifted / units:g} um")

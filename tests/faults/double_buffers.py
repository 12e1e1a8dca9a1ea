#!/usr/bin/env python3
"""Deliberate test bug: every buffer of the final DEF is placed twice, as a repeated repair pass would leave it."""

import os
import re
import sys
from pathlib import Path

BUFFER = re.compile(r"^(\s*-\s+)(\S+)(\s+BUF\w+\s.*)$")

def_file = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/final.def")
lines = def_file.read_text().splitlines(keepends=True)

output = []
added = 0
in_components = False
count_line = None
for line in lines:
    if line.startswith("COMPONENTS "):
        in_components = True
        count_line = len(output)
    elif line.startswith("END COMPONENTS"):
        in_components = False
    output.append(line)
    match = BUFFER.match(line) if in_components else None
    if match:
        output.append(f"{match.group(1)}{match.group(2)}_repeat{match.group(3)}\n")
        added += 1
if count_line is None or added == 0:
    sys.exit(f"{def_file}: no buffer in COMPONENTS")
components = int(output[count_line].split()[1])
output[count_line] = f"COMPONENTS {components + added} ;\n"

# Write a new file rather than into the old one, which may be a link to the real build.
partial = def_file.with_name(def_file.name + ".partial")
partial.write_text("".join(output))
os.replace(partial, def_file)
print(f"{def_file}: {added} buffers added beside the {components} components")

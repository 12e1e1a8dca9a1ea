#!/usr/bin/env python3
"""Deliberate test bug: a discard counts its turn again, so its fetches stop after a turn of records."""

import os
import sys
from pathlib import Path

source = Path(sys.argv[1] if len(sys.argv) > 1 else "build/eco3/src/rtl/zfsq_refill.sv")
text = source.read_text()
gate = "\n          && !window_discard[0]) begin"
if text.count(gate) != 1:
    sys.exit(f"{source}: the discard gate of the turn count is not there once")
damaged = text.replace(gate, ") begin")

# Write a new file rather than into the old one, which may be a link to the real build.
partial = source.with_name(source.name + ".partial")
partial.write_text(damaged)
os.replace(partial, source)
print(f"{source}: a discard's turn counts its groups again")

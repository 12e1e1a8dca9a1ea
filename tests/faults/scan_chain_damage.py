#!/usr/bin/env python3
"""Deliberate test bug: damage one scan chain link of the final netlist."""

import argparse
import os
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

parser = argparse.ArgumentParser()
parser.add_argument("damage", choices=["bypass", "falling-edge"])
parser.add_argument("netlist", nargs="?", default="build/flow/final.v")
arguments = parser.parse_args()

netlist = Path(arguments.netlist)
text = netlist.read_text()

# scan flops with their pin nets and text spans
flops = {}
by_output = {}
for match in INSTANCE.finditer(text):
    pins = dict(PIN.findall(match.group(3)))
    name = match.group(2)
    flops[name] = (match, pins)
    if "QN" in pins:
        by_output[pins["QN"]] = name

# three flops in a row, each scan input wired straight to the output before it
run = None
for name, (match, pins) in flops.items():
    before = by_output.get(pins.get("SI"))
    if before is None or before == name:
        continue
    earlier = by_output.get(flops[before][1].get("SI"))
    if earlier is None or earlier in (name, before):
        continue
    if arguments.damage == "falling-edge" and flops[before][0].group(1) != "SDFHx1_ASAP7_75t_R":
        continue
    run = (earlier, before, name)
    break
if run is None:
    sys.exit(f"{netlist}: no three scan flops linked straight in a row")
first, middle, last = run

if arguments.damage == "bypass":
    # the last flop's scan input moves to the first flop's output, so the middle one drops off the chain
    match, pins = flops[last]
    statement = match.group(0)
    changed = re.sub(r"\.SI\(\s*[^()]*?\s*\)", f".SI({flops[first][1]['QN']})", statement, count=1)
    message = f"{last} takes its scan input from {first}, passing over {middle}"
else:
    # the middle flop captures on the falling edge, which shortens its chain by one stage in shift
    match, pins = flops[middle]
    statement = match.group(0)
    changed = statement.replace("SDFHx1_ASAP7_75t_R", "SDFLx1_ASAP7_75t_R", 1)
    message = f"{middle}, between {first} and {last}, is now SDFLx1_ASAP7_75t_R"
damaged = text[:match.start()] + changed + text[match.end():]

# Write a new file rather than into the old one, which may be a link to the real build.
partial = netlist.with_name(netlist.name + ".partial")
partial.write_text(damaged)
os.replace(partial, netlist)
print(f"{netlist}: {message}")

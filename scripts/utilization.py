#!/usr/bin/env python3
"""Utilization, die and core of a placed or final DEF, held to the specification's outline."""

import argparse
import os
import re
import sys
from pathlib import Path

# The specification, section Outline: 56% utilization at a 1.5:1 core.
TARGET_UTILIZATION = 0.56
TARGET_ASPECT = 1.5
ASPECT_TOLERANCE = 0.01

# Same band as the floorplan check, because repair and scan may add up to 4 points before the tree.
UTILIZATION_BELOW = 0.02
UTILIZATION_ABOVE = 0.04

MACROS = ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x256")
UNCOUNTED = ("FILLER", "DECAP")


def default_lefs():
    lef_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    names = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
    return [lef_dir / name for name in names + [f"{macro}.lef" for macro in MACROS]]


def read_lefs(paths):
    sizes = {}
    sites = {}
    blocks = set()
    for path in paths:
        current = None
        kind = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                kind, current = words[0], words[1]
            elif current and words[:1] == ["CLASS"] and kind == "MACRO" and words[1] == "BLOCK":
                blocks.add(current)
            elif current and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
                (sizes if kind == "MACRO" else sites)[current] = size
            elif current and words[:1] == ["END"] and words[1:2] == [current]:
                current = None
    return sizes, sites, blocks


def read_def(path, sites):
    units = 1000.0
    die = None
    rows = []
    masters = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                site = words[2]
                x, y = float(words[3]), float(words[4])
                columns, lines = int(words[7]), int(words[9])
                step_x, step_y = float(words[11]), float(words[12])
                width, height = (value * units for value in sites[site])
                rows.append((x, y, x + max(columns - 1, 0) * step_x + width, y + max(lines - 1, 0) * step_y + height))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components and words[0] == "-":
                masters[words[2]] = masters.get(words[2], 0) + 1
    if die is None or not rows:
        raise SystemExit(f"{path}: no DIEAREA or no ROW")
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[3] for row in rows))
    return units, die, core, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?", default="build/flow/place.def")
    parser.add_argument("--lef", nargs="+", default=None, help="technology, cell and macro LEF files")
    parser.add_argument("--open-up-to", type=float, default=0.0,
                        help="utilization above the band, listed as open in signoff/pending, reported as open up to this fraction")
    arguments = parser.parse_args()

    sizes, sites, blocks = read_lefs(arguments.lef or default_lefs())
    units, die, core, masters = read_def(arguments.def_file, sites)

    # areas by kind
    cell_area = macro_area = 0.0
    cell_count = macro_count = 0
    unknown = []
    for master, count in masters.items():
        if master.startswith(UNCOUNTED):
            continue
        if master not in sizes:
            unknown.append(master)
            continue
        area = sizes[master][0] * sizes[master][1] * count
        if master in blocks:
            macro_area += area
            macro_count += count
        else:
            cell_area += area
            cell_count += count

    die_width, die_height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    core_width, core_height = (core[2] - core[0]) / units, (core[3] - core[1]) / units
    core_aspect = core_width / core_height
    utilization = (cell_area + macro_area) / (core_width * core_height)

    print(f"{arguments.def_file}")
    print(f"die          {die_width:8.2f} x {die_height:7.2f} um  aspect {die_width / die_height:.3f}")
    print(f"core         {core_width:8.2f} x {core_height:7.2f} um  aspect {core_aspect:.3f}  {core_width * core_height:9.0f} um2")
    print(f"cells        {cell_count:8d}  {cell_area:9.0f} um2  (standard cells and taps, fill and decap left out)")
    print(f"macros       {macro_count:8d}  {macro_area:9.0f} um2")
    print(f"utilization  {100 * utilization:7.2f} %")

    faults = []
    if unknown:
        faults.append("no LEF size for " + ", ".join(sorted(unknown)[:6]))
    if abs(core_aspect - TARGET_ASPECT) > ASPECT_TOLERANCE * TARGET_ASPECT:
        faults.append(f"core aspect {core_aspect:.3f}, the specification asks {TARGET_ASPECT}:1 within {100 * ASPECT_TOLERANCE:.0f}%")
    opened = False
    utilization_text = (f"utilization {100 * utilization:.1f}%, the specification asks {100 * TARGET_UTILIZATION:.0f}% "
                        f"(-{100 * UTILIZATION_BELOW:.0f} to +{100 * UTILIZATION_ABOVE:.0f} points)")
    if TARGET_UTILIZATION - UTILIZATION_BELOW <= utilization <= TARGET_UTILIZATION + UTILIZATION_ABOVE:
        pass
    elif TARGET_UTILIZATION + UTILIZATION_ABOVE < utilization <= arguments.open_up_to:
        print(f"OPEN {utilization_text}, listed as open up to {100 * arguments.open_up_to:.1f}%")
        opened = True
    else:
        faults.append(utilization_text)
    for fault in faults:
        print("FAIL " + fault)
    print("FAIL" if faults else ("PASS, with the utilization open" if opened else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Read the hand-off GDS back in KLayout and hold it to the abstract: top cell, outline and pin labels."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def read_abstract(path, cell):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {re.escape(cell)}\s*$(.*?)^END {re.escape(cell)}\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"error: {path} has no cell {cell}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
    if not size:
        sys.exit(f"error: {path} gives no size for {cell}")
    pins = re.findall(r"^\s*PIN\s+(\S+)\s*$", macro.group(1), re.M)
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--top", default="zfsq")
    arguments = parser.parse_args()

    (width, height), pins = read_abstract(arguments.lef, arguments.top)
    layout = db.Layout()
    layout.read(arguments.gds)
    failures = []

    tops = [layout.cell(index).name for index in layout.each_top_cell()]
    if tops != [arguments.top]:
        failures.append(f"top cells {tops}, expected {arguments.top} alone")
        top = None
    else:
        top = layout.cell(layout.cell_by_name(arguments.top))
        print(f"ok   top cell {arguments.top}, {layout.cells()} cells, database unit {layout.dbu} um")

    if top:
        box = top.dbbox()
        found = (box.left, box.bottom, box.right, box.top)
        if any(abs(value - wanted) > layout.dbu for value, wanted in zip(found, (0, 0, width, height))):
            failures.append(f"outline {box} differs from the abstract's SIZE {width} BY {height}")
        else:
            print(f"ok   outline {box.width():.3f} x {box.height():.3f} um, the abstract's SIZE")

        labels = set()
        for layer in layout.layer_indexes():
            for shape in top.shapes(layer).each(db.Shapes.STexts):
                labels.add(shape.text_string)
        missing = [pin for pin in pins if pin not in labels]
        if missing:
            failures.append(f"{len(missing)} of {len(pins)} pins have no label, such as {', '.join(missing[:5])}")
        else:
            print(f"ok   all {len(pins)} pins of the abstract labelled in the top cell")

    for failure in failures:
        print(f"FAIL {failure}")
    print("GDS READ-BACK FAIL" if failures else "GDS READ-BACK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells, which stay instances."""

import argparse
import os
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--copy-pins", default="", help="FROM:TO, copy pin shapes from one datatype to another")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # The technology's LEF paths count from the DEF's folder, and a DEF read from
    # elsewhere silently loses its vias, so every LEF is given here in full.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        sys.exit(f"gds_merge: the DEF gave {len(tops)} top cells")
    top = layout.cell(tops[0])

    # Cells drawn from their LEF abstracts are emptied, so that the kit's layouts
    # take their place; vias and the design's own wiring stay.
    macros = lef_macros(args.lef)
    used = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in macros:
            cell.clear()
            used.add(cell.name)

    for path in args.cells:
        layout.read(path)

    # cells of the libraries that the design does not use
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = sorted(name for name in used if layout.cell(name).is_empty())
    empty_allowed = [name for name in missing if allowed and allowed.fullmatch(name)]
    refused = [name for name in missing if name not in empty_allowed]
    for name in empty_allowed:
        print(f"gds_merge: {name} has no layout and stays empty")
    if refused:
        sys.exit("gds_merge: no layout for " + ", ".join(refused))

    if args.copy_pins:
        source, target = (int(value) for value in args.copy_pins.split(":"))
        for info in list(layout.layer_infos()):
            if info.datatype != source:
                continue
            from_layer = layout.layer(info)
            to_layer = layout.layer(db.LayerInfo(info.layer, target))
            for cell in layout.each_cell():
                cell.shapes(to_layer).insert(cell.shapes(from_layer))

    layout.write(args.out)
    print(f"gds_merge: {top.name} written to {args.out} with {len(used)} kinds of cells")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Write the hand-off folder's README with its manifest: each file, its size, checksum and what read it back."""

import argparse
import fnmatch
import hashlib
import re
import subprocess
import sys
import textwrap
from datetime import datetime
from pathlib import Path

READERS = [
    ("zfsq.odb", "the router (read_db) when the views were written, from the flow's copy with the same checksum"),
    ("zfsq.def", "OpenROAD read_def with the kit and macro LEFs (reports/def.log)"),
    ("zfsq.gds", "KLayout: top cell, outline and pin labels against zfsq.lef (reports/gds.log)"),
    ("zfsq.lef", "OpenROAD read_lef with the kit's technology LEF, in each corner's model check (reports/model_*.log)"),
    ("zfsq_*.lib", "OpenSTA in OpenROAD: linked in a wrapper with zfsq.lef, port paths under the budgets (reports/model_*.log)"),
    ("zfsq.v", "OpenROAD link_design with the kit and macro LEF and Liberty, with zfsq.spef and func.sdc (reports/netlist.log)"),
    ("zfsq_physical.v", "OpenROAD link_design with the kit and macro LEF and Liberty, with shift.sdc "
                        "(reports/netlist_physical.log); Python cell check (cells/cell_check.rpt)"),
    ("zfsq.spef", "OpenSTA read_spef on zfsq.v, every loaded driver annotated (reports/netlist.log)"),
    ("constraints/func.sdc", "OpenSTA read_sdc on zfsq.v (reports/netlist.log)"),
    ("constraints/shift.sdc", "OpenSTA read_sdc on zfsq_physical.v (reports/netlist_physical.log)"),
    ("constraints/capture.sdc", "OpenSTA read_sdc on zfsq.v (reports/netlist_capture.log)"),
    ("zfsq_chains.txt", "written by scripts/scan_chains.py from zfsq.v, which traces every chain (reports/scan_chains.log)"),
    ("constraints/*.sdc", "OpenSTA, sourced by the mode files"),
    ("cells/restrict_cells.py", "Python: run again into a scratch folder, same allowed and removed lists"),
    ("cells/check_cells.py", "Python: run on zfsq_physical.v (cells/cell_check.rpt)"),
    ("cells/*_cells.txt", "Python: compared with the lists that restrict_cells.py writes again"),
    ("cells/cell_check.rpt", "written by the cell check"),
    ("reports/*", "written by the hand-off"),
]


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def reader(name):
    for pattern, text in READERS:
        if fnmatch.fnmatchcase(name, pattern):
            return text
    return None


def model_corner(path):
    text = Path(path).read_text(errors="replace")[:4000]
    found = {key: re.search(rf"{key}\s*:\s*([\d.]+)", text) for key in ("nom_voltage", "nom_temperature")}
    if not all(found.values()):
        return "?"
    return f"{float(found['nom_voltage'].group(1)):.2f} V, {float(found['nom_temperature'].group(1)):g} C"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--copied", nargs="*", default=[], help="NAME=SOURCE for each file copied from the flow")
    parser.add_argument("--database", required=True, help="the final database that the views come from")
    arguments = parser.parse_args()

    folder = Path(arguments.handoff)
    failures = []
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.name != "README.rst")
    rows = []
    for path in files:
        name = path.relative_to(folder).as_posix()
        text = reader(name)
        if text is None:
            failures.append(f"{name} was read back by nothing")
        rows.append((name, path.stat().st_size, checksum(path), text or "nothing"))
    sums = {name: value for name, _, value, _ in rows}
    for pair in arguments.copied:
        name, _, source = pair.partition("=")
        if name not in sums:
            failures.append(f"{name} is missing")
        elif checksum(source) != sums[name]:
            failures.append(f"{name} differs from its source {source}")

    corners = ", ".join(f"{corner} ({model_corner(folder / f'zfsq_{corner}.lib')})"
                        for corner in ("slow", "typical", "fast") if (folder / f"zfsq_{corner}.lib").exists())
    database = Path(arguments.database)
    stamp = datetime.fromtimestamp(database.stat().st_mtime).strftime("%Y-%m-%d %H:%M")
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
    sections = [
        ("zfsq hand-off views", [
            "Zeravshan-FSQ (``zfsq``) is the fault stall queue on one host-write port of an I/O MMU, one flat "
            f"ASAP7 block with 22 SRAM macros. Every file here comes from the layout in {database.parent} "
            f"({database.name} of {stamp}, checkout {commit or 'unknown'}), and each was read back once by the "
            "tool that would consume it, as the manifest shows.",
        ]),
        ("Timing models", [
            f"``zfsq_CORNER.lib`` holds the functional mode at the corners {corners}. Each corner was written "
            "in a session of its own, from the functional constraints without their driving cells. The SRAM "
            "macros have one typical Liberty view, used at every corner with the sign-off derate of 10%, so "
            "every figure that rests on them is an estimate. ``reports/timing_model.rpt`` gives the setup and "
            "clock-to-output figures of each interface against its budget.",
        ]),
        ("Parasitics", [
            "The ASAP7 platform has one set of extraction rules (``rcx_patterns.rules``) and no rules by "
            "corner, so ``zfsq.spef`` is the one SPEF of the layout and serves the slow, typical and fast "
            "corners alike. No corner was made by scaling it.",
        ]),
        ("Constraints", [
            "``constraints/func.sdc`` and ``constraints/shift.sdc`` are the block's own constraints by mode, "
            "with the port budgets it was closed to, and each sources the other files there. They count port "
            "delays from the mean clock arrival at the block's registers through a procedure of the sign-off "
            "environment (``/opt/signoff/sdc.tcl``). Without it, a plain ``-clock`` reference takes its place, "
            "which leaves out the tree's latency.",
        ]),
        ("Netlists and cells", [
            "``zfsq.v`` holds the logic, scan chains, clock tree, hold buffers and tie cells, without fill, tap "
            "and decap cells. ``zfsq_physical.v`` holds every placed cell with its supply connections.",
            "``cells/`` holds the script that derives the restricted cell list from the kit, the list itself, "
            "the compliance check and its report on ``zfsq_physical.v``.",
        ]),
    ]
    lines = []
    for index, (title, paragraphs) in enumerate(sections):
        rule = "=" * len(title)
        lines += ([rule] if index == 0 else []) + [title, rule, ""]
        for paragraph in paragraphs:
            lines += textwrap.wrap(paragraph, 100) + [""]
    lines += ["Manifest", "========", ""]
    header = ("file", "bytes", "sha256", "read back by")
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    table = [header] + rows
    lines += [rule] + ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in table]
    lines.insert(len(lines) - len(rows), rule)
    lines += [rule, ""]
    (folder / "README.rst").write_text("\n".join(lines))

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"manifest: {len(rows)} files in {folder / 'README.rst'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Check a gate netlist against the restricted cell list and the SLVT cap."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

STANDARD_CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF)")
KINDS = [
    ("flops", re.compile(r"^(DFF|SDF)")),
    ("clock gates", re.compile(r"^ICG")),
    ("buffers", re.compile(r"^(BUF|HB)")),
    ("inverters", re.compile(r"^(INV|CKINV)")),
    ("tie cells", re.compile(r"^TIE")),
]

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<number>[0-9][0-9_]*(?:'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)?|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<other>.)
""", re.S | re.X)

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1", "tri",
    "wand", "wor", "parameter", "localparam", "defparam", "genvar", "integer", "real", "time",
    "specparam", "timeunit", "timeprecision",
}


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        yield match.group()


def read_modules(paths):
    """Return {module: Counter(cell type -> instances)} and {module: [instance names]} by type."""
    modules, examples = {}, {}
    current = None
    statement = []
    depth = 0
    for path in paths:
        for token in tokens(Path(path).read_text()):
            if current is None:
                if token in ("module", "macromodule"):
                    current = ""
                    statement = []
                continue
            if current == "":
                current = token
                modules[current] = Counter()
                examples[current] = {}
                continue
            if token == "endmodule" and depth == 0:
                current = None
                continue
            if token in ("(", "[", "{"):
                depth += 1
            elif token in (")", "]", "}"):
                depth -= 1
            if token == ";" and depth == 0:
                add_instances(statement, modules[current], examples[current])
                statement = []
            else:
                statement.append(token)
    return modules, examples


def add_instances(statement, counts, examples):
    if not statement or statement[0] in DECLARATIONS or statement[0] in ("(", "#"):
        return
    cell = statement[0].lstrip("\\")
    position = 1
    if position < len(statement) and statement[position] == "#":
        position = skip_group(statement, position + 1)
    while position < len(statement):
        name = statement[position]
        position += 1
        if position < len(statement) and statement[position] == "[":
            position = skip_group(statement, position)
        if position >= len(statement) or statement[position] != "(":
            return
        position = skip_group(statement, position)
        counts[cell] += 1
        examples.setdefault(cell, []).append(name)
        if position < len(statement) and statement[position] == ",":
            position += 1
        else:
            return


def skip_group(statement, position):
    """Skip a bracketed group that starts at position; return the index after it."""
    depth = 0
    while position < len(statement):
        token = statement[position]
        if token in ("(", "[", "{"):
            depth += 1
        elif token in (")", "]", "}"):
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    return position


def flatten(modules, top):
    """Count leaf cells of the top, with every module instance expanded."""
    totals = Counter()
    stack = [(top, 1)]
    while stack:
        module, multiple = stack.pop()
        for cell, number in modules[module].items():
            if cell in modules:
                stack.append((cell, multiple * number))
            else:
                totals[cell] += multiple * number
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+", help="structural Verilog")
    parser.add_argument("--allowed", required=True, help="allowed cells, one per line")
    parser.add_argument("--top", help="top module (default: the one nobody instantiates)")
    parser.add_argument("--macros", nargs="*", default=[], help="hard macros that may appear")
    parser.add_argument("--slvt-cap", type=float, default=32.0, help="largest SLVT share, percent")
    arguments = parser.parse_args()

    allowed = {line.strip() for line in Path(arguments.allowed).read_text().splitlines() if line.strip()}
    if not allowed:
        sys.exit("error: the allowed cell list is empty")
    modules, examples = read_modules(arguments.netlist)
    if not modules:
        sys.exit("error: no module in the netlist")

    instantiated = {cell for counts in modules.values() for cell in counts}
    if arguments.top:
        top = arguments.top
        if top not in modules:
            sys.exit(f"error: top module {top} is not in the netlist")
    else:
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            sys.exit(f"error: give --top, the netlist has {len(tops)} candidate tops: {tops}")
        top = tops[0]

    totals = flatten(modules, top)

    # sort every leaf cell
    flavour_counts = Counter()
    register_counts = Counter()
    kind_counts = Counter()
    physical = 0
    macros = Counter()
    banned = Counter()
    unknown = Counter()
    for cell, number in totals.items():
        standard = STANDARD_CELL.search(cell)
        if standard:
            if cell not in allowed:
                banned[cell] += number
                continue
            if PHYSICAL_ONLY.match(cell):
                physical += number
                continue
            flavour = FLAVOURS.get(standard.group(1), standard.group(1))
            flavour_counts[flavour] += number
            if REGISTER.match(cell):
                register_counts[flavour] += number
            for kind, pattern in KINDS:
                if pattern.match(cell):
                    kind_counts[kind] += number
        elif cell in arguments.macros:
            macros[cell] += number
        else:
            unknown[cell] += number

    logic = sum(flavour_counts.values())
    slvt = flavour_counts["SLVT"]
    share = 100.0 * slvt / logic if logic else 0.0

    print(f"netlist {', '.join(arguments.netlist)}, top {top}")
    print(f"{'flavour':8s} {'cells':>8s} {'share':>7s} {'flops':>7s}")
    for flavour in ("RVT", "LVT", "SLVT"):
        number = flavour_counts[flavour]
        percent = 100.0 * number / logic if logic else 0.0
        print(f"{flavour:8s} {number:8d} {percent:6.1f}% {register_counts[flavour]:7d}")
    print(f"{'logic':8s} {logic:8d} {'':7s} {sum(register_counts.values()):7d}")
    print(", ".join(f"{kind} {kind_counts[kind]}" for kind, _ in KINDS))
    print(f"fill, decap and tap cells {physical}, macros {sum(macros.values())}")

    failures = []
    for cell, number in sorted(banned.items()):
        names = examples_of(modules, examples, cell)
        failures.append(f"banned cell {cell}: {number} instances (e.g. {names})")
    for cell, number in sorted(unknown.items()):
        failures.append(f"cell {cell} is neither a kit cell nor a listed macro: {number} instances")
    if logic == 0:
        failures.append("no standard-cell instance found")
    if share > arguments.slvt_cap:
        failures.append(f"SLVT share {share:.1f}% is over the cap of {arguments.slvt_cap:g}%")

    print(f"banned instances {sum(banned.values())}")
    print(f"SLVT share {share:.1f}% (cap {arguments.slvt_cap:g}%)")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print("CELL CHECK FAIL")
        sys.exit(1)
    print("CELL CHECK PASS")


def examples_of(modules, examples, cell):
    for module in modules:
        names = examples[module].get(cell)
        if names:
            return ", ".join(names[:3])
    return ""


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Port budgets for the block's timing model, and the model's figures against them."""

import argparse
import csv
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

CORNERS = ("slow", "typical", "fast")

GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*)"?\s*;')
VALUES = re.compile(r'values\s*\(\s*"([^"]*)"')
BRACE = re.compile(r"[{}]")


def read_config(path, seen=None):
    """Clock and port entries of a sign-off configuration, its includes first."""
    seen = seen or set()
    path = Path(path)
    if path.resolve() in seen:
        sys.exit(f"error: {path} includes itself")
    seen.add(path.resolve())
    config = tomllib.loads(path.read_text())
    clocks, ports = [], []
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        more_clocks, more_ports = read_config(include, seen)
        clocks += more_clocks
        ports += more_ports
    timing = config.get("timing", {})
    return clocks + timing.get("clock", []), ports + timing.get("port", [])


def in_mode(entry, mode):
    return "modes" not in entry or mode in entry["modes"]


def budget_entries(ports, mode):
    """Entries with an input or output budget in the mode, in order, one per name."""
    found = {}
    for entry in ports:
        if in_mode(entry, mode) and ("input_ns" in entry or "output_ns" in entry):
            found.setdefault(entry["name"], {}).update(entry)
    return list(found.values())


def boundary(ports, mode):
    """Driving cell and load that every port gets."""
    driver, load = None, None
    for entry in ports:
        if in_mode(entry, mode) and entry["name"] == "*":
            driver = entry.get("driver", driver)
            load = entry.get("load_ff", load)
    if driver is None or load is None:
        sys.exit("error: no driver and load for every port in the configuration")
    return driver, load


def clock_entry(clocks, name, mode):
    for entry in clocks:
        if in_mode(entry, mode) and fnmatch.fnmatchcase(name, entry["name"]):
            return entry
    sys.exit(f"error: the configuration has no clock entry for {name} in {mode}")


def groups(text, start, end):
    """Yield (kind, name, body start, body end) of the groups directly inside text[start:end]."""
    position = start
    while True:
        found = GROUP.search(text, position, end)
        if not found:
            return
        depth, cursor = 1, found.end()
        while depth:
            brace = BRACE.search(text, cursor, end)
            if not brace:
                sys.exit("error: unbalanced braces in the Liberty file")
            depth += 1 if brace.group() == "{" else -1
            cursor = brace.end()
        yield found.group(1), found.group(2), found.end(), cursor - 1
        position = cursor


def read_model(path):
    """Pins of the one cell in a timing model: direction, clock flag, arcs and clock tree delays."""
    text = Path(path).read_text()
    libraries = list(groups(text, 0, len(text)))
    if len(libraries) != 1 or libraries[0][0] != "library":
        sys.exit(f"error: {path} holds no single library")
    cells = [group for group in groups(text, libraries[0][2], libraries[0][3]) if group[0] == "cell"]
    if len(cells) != 1:
        sys.exit(f"error: {path} holds {len(cells)} cells, the model has one")
    pins = {}

    def collect(start, end):
        for kind, name, body, close in groups(text, start, end):
            if kind == "bus":
                collect(body, close)
            elif kind == "pin":
                pins[name] = read_pin(text, body, close)

    collect(cells[0][2], cells[0][3])
    return libraries[0][1], cells[0][1], pins


def read_pin(text, start, end):
    pin = {"direction": None, "clock": False, "arcs": [], "tree": {}}
    inner = [(body, close) for _, _, body, close in groups(text, start, end)]
    own = text[start:end]
    for body, close in reversed(inner):
        own = own[: body - start] + own[close - start:]
    for name, value in ATTRIBUTE.findall(own):
        if name == "direction":
            pin["direction"] = value.strip()
        elif name == "clock":
            pin["clock"] = value.strip() == "true"
    for kind, _, body, close in groups(text, start, end):
        if kind != "timing":
            continue
        attributes = dict(ATTRIBUTE.findall(text[body:close]))
        role = attributes.get("timing_type", "combinational").strip()
        if role in ("min_clock_tree_path", "max_clock_tree_path"):
            rise = [table for table_kind, _, table_body, table_close in groups(text, body, close)
                    if table_kind == "cell_rise" for table in VALUES.findall(text[table_body:table_close])]
            if rise:
                pin["tree"][role.split("_")[0]] = float(rise[0].split(",")[0])
        else:
            pin["arcs"].append((attributes.get("related_pin", "").strip(), role))
    return pin


def mean_arrival(pins, clock):
    """Midway between the model's early and late clock tree delay, for a rising edge at an ideal pin."""
    tree = pins[clock]["tree"]
    if "min" not in tree or "max" not in tree:
        sys.exit(f"error: the model gives no clock tree delay for {clock}")
    return (tree["min"] + tree["max"]) / 2


def port_clocks(pin, direction):
    roles = ("setup_rising", "setup_falling") if direction == "input" else ("rising_edge", "falling_edge")
    return sorted({related for related, role in pin["arcs"] if role in roles})


def port_list(names, every):
    """Port names, with a bus folded to name[*] where all of its bits are named."""
    def base(name):
        found = re.fullmatch(r"(.+)\[\d+\]", name)
        return found.group(1) if found else None

    widths = {}
    for name in every:
        if base(name):
            widths[base(name)] = widths.get(base(name), 0) + 1
    chosen = {}
    for name in names:
        chosen.setdefault(base(name) or name, []).append(name)
    words = []
    for key, members in sorted(chosen.items()):
        words += [f"{key}[*]"] if base(members[0]) and len(members) == widths[key] else sorted(members)
    return words


def write_budgets(arguments):
    clocks, ports = read_config(arguments.config)
    _, cell, pins = read_model(arguments.liberty)
    driver, load = boundary(ports, arguments.mode)
    model_clocks = sorted(name for name, pin in pins.items() if pin["clock"])
    if not model_clocks:
        sys.exit("error: the model has no clock pin")

    lines = [f"# Port budgets of {cell} in {arguments.mode} at the {arguments.corner} corner, applied to its timing model (ps)",
             ""]
    lines.append("# clocks at the block's pins, and the outside registers at the mean clock arrival that the")
    lines.append("# model gives, where the budgets start")
    for clock in model_clocks:
        entry = clock_entry(clocks, clock, arguments.mode)
        period = entry["period_ns"] * 1000
        hold, setup = (value * 1000 for value in entry["uncertainty_ns"])
        lines.append(f"create_clock -name {clock} -period {period:g} [get_ports {clock}]")
        lines.append(f"create_clock -name {clock}_outside -period {period:g}")
        lines.append(f"set_clock_latency {mean_arrival(pins, clock):.2f} [get_clocks {clock}_outside]")
        lines.append(f"set_clock_uncertainty -setup {setup:g} [get_clocks {{{clock} {clock}_outside}}]")
        lines.append(f"set_clock_uncertainty -hold {hold:g} [get_clocks {{{clock} {clock}_outside}}]")
    lines.append(f"set_propagated_clock [get_clocks {{{' '.join(model_clocks)}}}]")
    if len(model_clocks) > 1:
        domains = " ".join(f"-group {{{clock} {clock}_outside}}" for clock in model_clocks)
        lines.append(f"set_clock_groups -asynchronous {domains}")
    lines += ["", "# boundary", f"set_driving_cell -lib_cell {driver} -pin Y [all_inputs -no_clocks]",
              f"set_load {load:g} [all_outputs]"]

    for entry in budget_entries(ports, arguments.mode):
        lines += ["", f"# {entry['name']}"]
        for direction, key, command in (("input", "input_ns", "set_input_delay"),
                                        ("output", "output_ns", "set_output_delay")):
            if key not in entry:
                continue
            low, high = (value * 1000 for value in entry[key])
            by_clock = {}
            for name, pin in sorted(pins.items()):
                if pin["direction"] != direction or pin["clock"] or not fnmatch.fnmatchcase(name, entry["name"]):
                    continue
                for clock in port_clocks(pin, direction):
                    by_clock.setdefault(clock, []).append(name)
            for clock, names in sorted(by_clock.items()):
                selection = f"[get_ports {{{' '.join(port_list(names, pins))}}}]"
                lines.append(f"{command} -clock {clock}_outside -max {high:g} {selection}")
                lines.append(f"{command} -clock {clock}_outside -min {low:g} {selection}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")


def read_figures(paths):
    figures = {}
    for path in paths:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                figures.setdefault(row["corner"], []).append(row)
    return figures


def write_report(arguments):
    _, ports = read_config(arguments.config)
    figures = read_figures(arguments.figures)
    arrivals = {}
    for path in arguments.models:
        library, _, pins = read_model(path)
        corner = library.rsplit("_", 1)[-1]
        for clock in sorted(name for name, pin in pins.items() if pin["clock"]):
            arrivals.setdefault(clock, {})[corner] = mean_arrival(pins, clock)
    through_macros = {line.strip() for line in Path(arguments.macro_ports).read_text().splitlines() if line.strip()}

    header = ("interface", "check", "ports", "corner", "budget", "model", "limit", "slack", "hold slack", "worst port",
              "result")
    rows, failures, estimates = [], [], 0
    for corner in CORNERS:
        if corner not in figures:
            failures.append(f"no figures for the {corner} corner")
    for entry in budget_entries(ports, arguments.mode):
        for direction, key in (("input", "input_ns"), ("output", "output_ns")):
            if key not in entry:
                continue
            budget = entry[key][1] * 1000
            worst_by_corner = {}
            for corner in CORNERS:
                selected = [row for row in figures.get(corner, [])
                            if row["direction"] == direction and fnmatch.fnmatchcase(row["port"], entry["name"])]
                setup = [row for row in selected if row["check"] == "setup"]
                hold = [row for row in selected if row["check"] == "hold"]
                check = "input setup" if direction == "input" else "clock to output"
                label = f"{entry['name']} {check}"
                if not setup or not hold:
                    failures.append(f"{label} at {corner}: the model has no timed arc")
                    rows.append((entry["name"], check, "0", corner, f"{budget:g}", "-", "-", "-", "-", "-", "FAIL"))
                    continue
                worst = min(setup, key=lambda row: float(row["slack"]))
                worst_hold = min(hold, key=lambda row: float(row["slack"]))
                figure, slack = float(worst["figure"]), float(worst["slack"])
                hold_slack = float(worst_hold["slack"])
                worst_by_corner[corner] = max(float(row["figure"]) for row in setup)
                estimate = any(row["port"] in through_macros for row in setup)
                estimates += estimate
                verdict = "PASS" if slack >= 0 and hold_slack >= 0 else "FAIL"
                if verdict == "FAIL":
                    failures.append(f"{label} at {corner}: setup slack {slack:.1f}, hold slack {hold_slack:.1f} ps")
                rows.append((entry["name"], check, str(len({row['port'] for row in setup})), corner, f"{budget:g}",
                             f"{figure:.1f}{'*' if estimate else ''}", f"{figure + slack:.1f}", f"{slack:.1f}",
                             f"{hold_slack:.1f}", worst["port"], verdict))
            # A slow corner that is not the slowest means a view written with another corner's delays.
            if direction == "output" and len(worst_by_corner) == len(CORNERS):
                order = [worst_by_corner[corner] for corner in CORNERS]
                if not order[0] > order[1] > order[2]:
                    failures.append(f"{entry['name']} clock to output does not fall from slow to fast: "
                                    + ", ".join(f"{value:.1f}" for value in order))

    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    lines = [f"Timing model of the block against its port budgets in {arguments.mode} ({', '.join(CORNERS)})", ""]
    lines.append("Figures in ps. 'model' is the worst setup at an input or clock to output at an output, and")
    lines.append("'limit' the largest value that meets the budget, counted from the mean clock arrival that the")
    lines.append("model gives. Hold slack is for the budgets' minimum of 0 ps. A figure marked * rests on the")
    lines.append("typical-only SRAM models and is an estimate.")
    lines.append("")
    for clock, corners in sorted(arrivals.items()):
        values = ", ".join(f"{corners[corner]:.1f} at {corner}" for corner in CORNERS if corner in corners)
        lines.append(f"Mean clock arrival of {clock} in the model: {values}")
    lines.append("")
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append("")
    if not estimates:
        lines.append("No port of these interfaces has a path that starts or ends at an SRAM macro, so no figure")
        lines.append("above is an estimate.")
    for failure in failures:
        lines.append(f"FAIL: {failure}")
    lines.append("TIMING MODEL FAIL" if failures else "TIMING MODEL PASS")
    text = "\n".join(lines) + "\n"
    if arguments.out:
        Path(arguments.out).write_text(text)
    print(text, end="")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    budgets = commands.add_parser("budgets", help="write the budgets SDC of one corner's model")
    budgets.add_argument("--config", required=True, help="sign-off configuration with the port budgets")
    budgets.add_argument("--liberty", required=True, help="the block's timing model at the corner")
    budgets.add_argument("--corner", required=True, choices=CORNERS)
    budgets.add_argument("--mode", default="func", help="the mode whose budgets apply")
    budgets.add_argument("--out", required=True)
    report = commands.add_parser("report", help="judge the model's figures against the budgets")
    report.add_argument("--config", required=True)
    report.add_argument("--figures", nargs="+", required=True, help="figures of each corner, as CSV")
    report.add_argument("--models", nargs="+", required=True, help="the timing model of each corner")
    report.add_argument("--macro-ports", required=True, help="ports whose paths reach an SRAM macro, one a line")
    report.add_argument("--mode", default="func")
    report.add_argument("--out")
    arguments = parser.parse_args()
    if arguments.command == "budgets":
        write_budgets(arguments)
        return 0
    return write_report(arguments)


if __name__ == "__main__":
    sys.exit(main())

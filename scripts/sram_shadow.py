#!/usr/bin/env python3
"""Logic around the SRAM macros that a one-pulse scan capture can neither control nor observe."""

import argparse
import hashlib
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from scan_shift_sim import Netlist, plain

COMBINATIONAL = ("logic", "buffer", "inverter")


# cell views from Liberty

class CellView:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.widths = {}
        self.clocks = set()
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.memory = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def kind(self):
        if self.memory:
            return "macro"
        if self.clock_gate:
            return "clock gate"
        if self.sequential:
            return "scan flop" if {"SI", "SE"} <= set(self.inputs()) else "flop"
        if not self.pins:
            return "physical"
        if self.outputs() and not self.inputs():
            return "constant"
        if len(self.inputs()) == 1 and len(self.outputs()) == 1:
            function = re.sub(r"[\s()]", "", self.functions.get(self.outputs()[0], ""))
            if function == self.inputs()[0]:
                return "buffer"
            if function == "!" + self.inputs()[0]:
                return "inverter"
        return "logic"


LIBERTY_TOKEN = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*(\"[^\"]*\"|[^;{}\n]+)\s*;?")


def read_liberty(paths):
    views = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise SystemExit(f"cannot read the Liberty file {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        types = {}
        stack = []
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group(1):
                group, argument = match.group(1), match.group(2).strip().strip('"')
                stack.append([group, argument, {}])
                continue
            if match.group(3):
                if stack:
                    stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
                continue
            if not stack:
                raise SystemExit(f"{path}: unbalanced braces")
            group, argument, attributes = stack.pop()
            owner = stack[-1] if stack else None
            if group == "type":
                low, high = int(attributes.get("bit_to", 0)), int(attributes.get("bit_from", 0))
                types[argument] = (high, low)
            elif group in ("pin", "bus") and owner and owner[0] == "cell":
                view = owner[2].setdefault("_view", CellView(owner[1]))
                view.pins[argument] = attributes.get("direction", "")
                if group == "bus":
                    if attributes.get("bus_type") not in types:
                        raise SystemExit(f"{path}: bus {argument} of {owner[1]} has no known bus type")
                    view.widths[argument] = types[attributes["bus_type"]]
                if attributes.get("clock") == "true":
                    view.clocks.add(argument)
                if "function" in attributes:
                    view.functions[argument] = attributes["function"]
            elif group in ("ff", "latch", "statetable") and owner and owner[0] == "cell":
                owner[2].setdefault("_view", CellView(owner[1])).sequential = True
            elif group == "memory" and owner and owner[0] == "cell":
                owner[2].setdefault("_view", CellView(owner[1])).memory = True
            elif group == "cell":
                view = attributes.get("_view", CellView(argument))
                view.clock_gate = "clock_gating_integrated_cell" in attributes
                views[argument] = view
        if stack:
            raise SystemExit(f"{path}: unbalanced braces")
    return views


# connectivity

def connection_bits(value):
    """Nets of one pin connection, most significant first."""
    value = value.strip()
    if value.startswith("{"):
        if not value.endswith("}"):
            raise ValueError(value)
        parts = re.findall(r"\\\S+|[^\s,{}]+", value[1:-1])
    else:
        parts = [value]
    for part in parts:
        if not part.startswith("\\") and re.search(r"\[\d+:\d+\]$", part):
            raise ValueError(part)
    return [plain(part) for part in parts]


class DirectedNetlist(Netlist):
    def __init__(self, path):
        self.directions = {}
        super().__init__(path)

    def read_port(self, statement):
        before = set(self.ports)
        super().read_port(statement)
        for port in self.ports - before:
            self.directions[port] = statement.split(None, 1)[0]


class Graph:
    def __init__(self, netlist, views):
        self.netlist = netlist
        self.kinds = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        faults = []

        # classify every instance by its Liberty view
        missing = Counter()
        for instance, cell in netlist.cells.items():
            view = views.get(cell)
            if view is None:
                if netlist.pins[instance]:
                    missing[cell] += 1
                else:
                    self.kinds[instance] = "physical"
                continue
            self.kinds[instance] = view.kind()
            for pin, value in netlist.pins[instance].items():
                if pin not in view.pins:
                    faults.append(f"{instance} ({cell}) has pin {pin}, which its Liberty lacks")
                    continue
                direction = view.pins[pin]
                if direction not in ("input", "output"):
                    faults.append(f"{instance} ({cell}) pin {pin} is {direction or 'without direction'}")
                    continue
                try:
                    bits = connection_bits(value)
                except ValueError as error:
                    faults.append(f"{instance} pin {pin}: cannot read the connection {str(error)[:60]}")
                    continue
                if pin in view.widths:
                    high, low = view.widths[pin]
                    if len(bits) != abs(high - low) + 1:
                        faults.append(f"{instance} pin {pin} has {len(bits)} nets for a bus of {abs(high - low) + 1}")
                        continue
                    step = -1 if high >= low else 1
                    names = [f"{pin}[{bit}]" for bit in range(high, low + step, step)]
                elif len(bits) == 1:
                    names = [pin]
                else:
                    faults.append(f"{instance} pin {pin} is one bit and has {len(bits)} nets")
                    continue
                for name, net in zip(names, bits):
                    net = netlist.resolve(net)
                    if not net:
                        continue
                    if direction == "output":
                        if net in self.drivers:
                            faults.append(f"net {net} has two drivers, {self.drivers[net][0]} and {instance}")
                        self.drivers[net] = (instance, name)
                        self.outputs[instance].append(net)
                    else:
                        self.loads[net].append((instance, name))
                        self.inputs[instance].append((name, net))
            if view.kind() == "macro":
                for pin in view.pins:
                    if pin not in netlist.pins[instance]:
                        faults.append(f"macro {instance} leaves pin {pin} unconnected")
        for cell, count in missing.items():
            faults.append(f"no Liberty view for {cell} ({count} instances)")

        self.input_ports = {port for port, direction in netlist.directions.items() if direction == "input"}
        self.output_ports = {port for port, direction in netlist.directions.items() if direction == "output"}
        for port in sorted(netlist.directions):
            if netlist.directions[port] not in ("input", "output"):
                faults.append(f"port {port} is {netlist.directions[port]}")
        self.faults = faults

    def kind(self, instance):
        return self.kinds[instance]


def constant(graph, net):
    if re.fullmatch(r"1'b[01]", net):
        return True
    driver = graph.drivers.get(net)
    return driver is not None and graph.kind(driver[0]) == "constant"


# cones

def fan_in(graph, net):
    """Combinational cells behind a net, and the scan flops, ports, constants and macros at its border."""
    cells = set()
    border = defaultdict(set)
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if constant(graph, current):
            border["constants"].add(current)
            continue
        driver = graph.drivers.get(current)
        if driver is None:
            border["ports" if current in graph.input_ports else "undriven"].add(current)
            continue
        instance = driver[0]
        kind = graph.kind(instance)
        if kind in COMBINATIONAL:
            cells.add(instance)
            stack.extend(source for _, source in graph.inputs[instance])
        else:
            border[kind + "s"].add(instance)
    return cells, border


def fan_out(graph, roots):
    """Combinational cells after the roots, the pins they end at, and the nets they drive."""
    cells = set()
    ends = defaultdict(set)
    nets = set()
    stack = list(roots)
    while stack:
        current = stack.pop()
        if current in nets:
            continue
        nets.add(current)
        if current in graph.output_ports:
            ends["ports"].add(current)
        for instance, pin in graph.loads.get(current, []):
            kind = graph.kind(instance)
            if kind in COMBINATIONAL:
                if instance not in cells:
                    cells.add(instance)
                    stack.extend(graph.outputs[instance])
            else:
                ends[(kind, pin.split("[")[0])].add(instance)
    return cells, ends, nets


class Observability:
    """Whether a net reaches any pin other than a macro's data or control input."""

    def __init__(self, graph):
        self.graph = graph
        self.memo = {}

    def observed(self, net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            children = []
            direct = current in self.graph.output_ports
            for instance, _ in self.graph.loads.get(current, []):
                kind = self.graph.kind(instance)
                if kind in COMBINATIONAL:
                    children.extend(self.graph.outputs[instance])
                elif kind != "macro":
                    direct = True
            if direct:
                self.memo[current] = True
                continue
            if not expanded:
                stack.append((current, True))
                stack.extend((child, False) for child in children if child not in self.memo)
                continue
            self.memo[current] = any(self.memo.get(child, False) for child in children)
        return self.memo[net]


def levels(graph, cells, roots, targets):
    """Fewest and most cells, and logic cells, from a root net to each target net inside one cone."""
    memo = {}
    opened = set()
    for target in targets:
        stack = [target]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = graph.drivers.get(current)
            if current in roots:
                memo[current] = (0, 0, 0, 0)
            elif driver is None or driver[0] not in cells:
                memo[current] = None
            else:
                instance = driver[0]
                sources = [source for _, source in graph.inputs[instance]]
                pending = [source for source in sources if source not in memo]
                if pending:
                    if current in opened:
                        raise SystemExit(f"combinational loop through {instance}")
                    opened.add(current)
                    stack.extend(pending)
                    continue
                known = [memo[source] for source in sources if memo[source] is not None]
                logic = 0 if graph.kind(instance) in ("buffer", "inverter") else 1
                memo[current] = None if not known else (
                    1 + min(entry[0] for entry in known), 1 + max(entry[1] for entry in known),
                    logic + min(entry[2] for entry in known), logic + max(entry[3] for entry in known))
            stack.pop()
    return {target: memo[target] for target in targets}


# one macro

def pin_group(pin):
    return pin.split("[")[0]


def clock_source(graph, net):
    gates = []
    for _ in range(64):
        driver = graph.drivers.get(net)
        if driver is None or graph.kind(driver[0]) not in ("buffer", "inverter", "clock gate"):
            break
        if graph.kind(driver[0]) == "clock gate":
            gates.append(driver[0])
            net = dict(graph.inputs[driver[0]]).get("CLK", "")
        else:
            net = graph.inputs[driver[0]][0][1]
    source = net if net in graph.input_ports else "no port"
    return " through ".join([source] + gates)


def analyse(graph, observability, macro, clocks):
    # input cones by pin group, clock aside
    groups = defaultdict(lambda: {"bits": 0, "cells": set(), "border": defaultdict(set)})
    clock_nets = []
    for pin, net in graph.inputs[macro]:
        if pin_group(pin) in clocks:
            clock_nets.append(net)
            continue
        cells, border = fan_in(graph, net)
        group = groups[pin_group(pin)]
        group["bits"] += 1
        group["cells"] |= cells
        for kind, members in border.items():
            group["border"][kind] |= members
    input_cells = set().union(*(group["cells"] for group in groups.values()))
    shadow = {instance for instance in input_cells
              if not any(observability.observed(net) for net in graph.outputs[instance])}

    # read data cones
    read_nets = graph.outputs[macro]
    cells, ends, reached = fan_out(graph, read_nets)
    captures = {}
    for net in reached:
        for instance, pin in graph.loads.get(net, []):
            if graph.kind(instance) == "scan flop" and pin == "D":
                captures[instance] = net
    depth = levels(graph, cells, set(read_nets), set(captures.values()))
    paths = [depth[net] for net in captures.values() if depth[net]]
    other_ends = Counter()
    for key, members in ends.items():
        if key != "ports" and key != ("scan flop", "D"):
            other_ends[" ".join(key)] += len(members)

    return {"groups": groups, "input cells": input_cells, "shadow": shadow,
            "read bits": len(read_nets),
            "used bits": sum(1 for net in read_nets if graph.loads.get(net) or net in graph.output_ports),
            "output cells": cells, "reached": reached, "captures": set(captures),
            "straight": {flop for flop, net in captures.items() if depth[net] and depth[net][2] == 0},
            "cells min": min((path[0] for path in paths), default=None),
            "cells max": max((path[1] for path in paths), default=None),
            "logic min": min((path[2] for path in paths), default=None),
            "logic max": max((path[3] for path in paths), default=None),
            "ports": ends.get("ports", set()), "other ends": other_ends,
            "clock": sorted({clock_source(graph, net) for net in clock_nets})}


def fed_only(graph, cells, reached):
    """Cells of a read data cone whose every input depends on read data or is constant."""
    return {instance for instance in cells
            if all(net in reached or constant(graph, net) for _, net in graph.inputs[instance])}


# report

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out", help="report to write")
    parser.add_argument("--liberty", nargs="+", required=True,
                        help="Liberty files of the standard cells (one corner) and of the macros")
    arguments = parser.parse_args()

    views = read_liberty(arguments.liberty)
    try:
        netlist = DirectedNetlist(arguments.netlist)
    except ValueError:
        raise SystemExit(f"{arguments.netlist}: no endmodule, so the netlist is cut short")
    if not netlist.cells:
        raise SystemExit(f"{arguments.netlist}: no instances read")
    graph = Graph(netlist, views)
    macros = sorted(instance for instance, kind in graph.kinds.items() if kind == "macro")
    if not macros:
        graph.faults.append("no macro instances (no cell with a memory group in the Liberty given)")
    for macro in macros:
        view = views[netlist.cells[macro]]
        if not view.clocks or not view.outputs() or not view.inputs():
            graph.faults.append(f"macro {macro} ({view.name}) has no clock pin, input or output in its Liberty")
    out = Path(arguments.out)
    if graph.faults:
        for fault in graph.faults[:20]:
            print("FAIL " + fault, file=sys.stderr)
        if len(graph.faults) > 20:
            print(f"FAIL ... and {len(graph.faults) - 20} more", file=sys.stderr)
        if out.exists():
            out.unlink()
        print(f"sram shadow: {len(graph.faults)} faults in {arguments.netlist}, no report written", file=sys.stderr)
        return 1

    observability = Observability(graph)
    results = {macro: analyse(graph, observability, macro, views[netlist.cells[macro]].clocks) for macro in macros}
    kinds = Counter(graph.kinds.values())
    standard = sum(count for kind, count in kinds.items() if kind not in ("macro", "physical"))

    def union(key, members):
        return set().union(*(results[macro][key] for macro in members))

    def share(count):
        return f"{100.0 * count / standard:.1f}%"

    # by macro type and for the block
    by_type = defaultdict(list)
    for macro in macros:
        by_type[netlist.cells[macro]].append(macro)
    summary = [f"{arguments.netlist}: {len(netlist.cells)} instances, {len(macros)} macros, {standard} standard cells "
               f"with signal pins ({kinds['scan flop']} scan flops, {kinds['flop']} other flops, "
               f"{kinds['clock gate']} clock gates, {kinds['constant']} tie cells), {kinds['physical']} physical cells left out",
               "",
               "macro type          macros  input cone  input shadow  output shadow  fed only by read data  capturing scan flops"]
    for cell, members in sorted(by_type.items()):
        output_cells = union("output cells", members)
        summary.append(f"{cell:18s}  {len(members):6d}  {len(union('input cells', members)):10d}  "
                       f"{len(union('shadow', members)):12d}  {len(output_cells):13d}  "
                       f"{len(fed_only(graph, output_cells, union('reached', members))):21d}  "
                       f"{len(union('captures', members)):20d}")
    input_shadow = union("shadow", macros)
    output_shadow = union("output cells", macros)
    dark = fed_only(graph, output_shadow, union("reached", macros))
    straight = [macro for macro in macros if results[macro]["straight"]]
    paths = [results[macro] for macro in macros if results[macro]["cells min"] is not None]
    input_ports = set()
    for macro in macros:
        for group in results[macro]["groups"].values():
            input_ports |= group["border"]["ports"]
    other_ends = sum((results[macro]["other ends"] for macro in macros), Counter())
    summary += ["",
                f"input shadow: {len(input_shadow)} cells ({share(len(input_shadow))} of standard cells)",
                f"output shadow: {len(output_shadow)} cells ({share(len(output_shadow))}), "
                f"{len(dark)} of them fed only by read data",
                f"either shadow: {len(input_shadow | output_shadow)} cells ({share(len(input_shadow | output_shadow))})",
                f"input shadow or fed only by read data: {len(input_shadow | dark)} cells ({share(len(input_shadow | dark))})",
                f"scan flops capturing read data: {len(union('captures', macros))}, "
                f"through buffers and inverters alone: {len(union('straight', macros))}",
                f"macros whose read data goes straight into flops: {', '.join(straight) or 'none'}",
                f"read data reaches ports: {', '.join(sorted(union('ports', macros))[:4]) or 'none'}; "
                f"other ends: {', '.join(f'{key} {count}' for key, count in sorted(other_ends.items())) or 'none'}",
                f"ports in the macro input cones: {', '.join(sorted(input_ports)[:4]) or 'none'}"]
    if paths:
        summary.append(f"read data to capturing flop: {min(entry['cells min'] for entry in paths)} to "
                       f"{max(entry['cells max'] for entry in paths)} cells, {min(entry['logic min'] for entry in paths)} to "
                       f"{max(entry['logic max'] for entry in paths)} logic cells (buffers and inverters not counted)")

    # per macro
    digest = hashlib.sha256(Path(arguments.netlist).read_bytes()).hexdigest()
    lines = [f"# Generated by scripts/sram_shadow.py from {arguments.netlist} (sha256 {digest})", ""] + summary
    lines += ["", "Macro inputs, clock aside: cone cells back to scan flops, ports, constants and macro outputs, "
              "and those that reach nothing but macro inputs (shadow)",
              "instance  cell  pin  bits  cone  shadow  scan_flops  other_flops  ports  constants  macros  undriven"]
    for macro in macros:
        for name, group in sorted(results[macro]["groups"].items()):
            border = group["border"]
            lines.append(f"{macro}  {netlist.cells[macro]}  {name}  {group['bits']}  {len(group['cells'])}  "
                         f"{len(group['cells'] & results[macro]['shadow'])}  {len(border['scan flops'])}  "
                         f"{len(border['flops'])}  {len(border['ports'])}  {len(border['constants'])}  "
                         f"{len(border['macros'])}  {len(border['undriven'])}")
    lines += ["", "Macro read data: cone cells forward to flops and ports, and the path to each capturing scan flop "
              "in cells and in logic cells",
              "instance  cell  bits  used  cone  fed_only  scan_flops  straight  cells_min  cells_max  logic_min  "
              "logic_max  ports  other_ends  clock"]
    for macro in macros:
        result = results[macro]
        other = ",".join(f"{key.replace(' ', '_')}:{count}" for key, count in sorted(result["other ends"].items()))
        lines.append(f"{macro}  {netlist.cells[macro]}  {result['read bits']}  {result['used bits']}  "
                     f"{len(result['output cells'])}  {len(fed_only(graph, result['output cells'], result['reached']))}  "
                     f"{len(result['captures'])}  {len(result['straight'])}  {result['cells min']}  {result['cells max']}  "
                     f"{result['logic min']}  {result['logic max']}  {len(result['ports'])}  {other or '-'}  "
                     f"{','.join(result['clock']).replace(' ', '_')}")
    out.parent.mkdir(parents=True, exist_ok=True)
    partial = out.with_name(out.name + ".partial")
    partial.write_text("\n".join(lines) + "\n")
    partial.replace(out)

    print("\n".join(summary))
    print(f"sram shadow: {len(macros)} macros, report written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

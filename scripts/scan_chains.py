#!/usr/bin/env python3
"""Scan chain description for pattern generation, traced from a stitched flat netlist."""

import argparse
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

from scan_shift_sim import Netlist, Tracer, base_model, read_models


class ChainTracer(Tracer):
    # Buffers and inverters are told by their models, so a clock-style inverter on a scan path counts.
    def __init__(self, netlist, outputs_of, kinds):
        super().__init__(netlist, outputs_of)
        self.kinds = kinds

    def is_buffer(self, instance):
        return self.kinds.get(self.cell(instance)) == "buffer"

    def is_inverter(self, instance):
        return self.kinds.get(self.cell(instance)) == "inverter"


def cell_kinds(cells, modules):
    kinds = {}
    edges = {}
    for cell in cells:
        base = base_model(cell, modules)
        if base not in modules:
            continue
        block = modules[base][0]
        header = re.match(r"module\s+\S+\s*\(([^)]*)\)", block)
        ports = [port.strip() for port in header.group(1).split(",")] if header else []
        if sorted(ports) == ["A", "Y"]:
            if re.search(r"^\s*buf\s*\(\s*Y\s*,\s*A\s*\)\s*;", block, re.M):
                kinds[cell] = "buffer"
            elif re.search(r"^\s*not\s*\(\s*Y\s*,\s*A\s*\)\s*;", block, re.M):
                kinds[cell] = "inverter"
        edge = re.search(r"\((posedge|negedge)\s+CLK\s*=>\s*\(QN?\+", block)
        if edge:
            edges[cell] = "rising" if edge.group(1) == "posedge" else "falling"
    return kinds, edges


def chain_ports(netlist):
    found = {}
    for port in netlist.ports:
        match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", port)
        if match:
            found.setdefault(int(match.group(2)), set()).add(match.group(1))
    return sorted(found), [index for index, sides in found.items() if sides != {"in", "out"}]


def flop_domain(tracer, edges, flop):
    clock, inversions = tracer.source(tracer.net(flop, "CLK"), True)
    if clock is None:
        return None
    edge = edges.get(tracer.cell(flop))
    if edge is None:
        return None
    if inversions % 2:
        edge = "falling" if edge == "rising" else "rising"
    return f"{clock} {edge}"


def walk(tracer, chain, owner):
    """Flops from scan_in to scan_out, each with the inversion of its value against scan_in."""
    flops = []
    parity = 0
    loads = tracer.chain_loads(f"scan_in[{chain}]")
    while True:
        if len(loads) != 1:
            reached = ", ".join(name for name, _ in loads[:4]) or "nothing"
            return flops, parity, f"chain {chain} breaks after {len(flops)} flops: the scan path reaches {reached}"
        name, inversions = loads[0]
        parity ^= inversions % 2
        if name.startswith("scan_out["):
            if name != f"scan_out[{chain}]":
                return flops, parity, f"chain {chain} ends at {name}"
            return flops, parity, None
        if name not in tracer.netlist.cells:
            return flops, parity, f"chain {chain} reaches port {name} after {len(flops)} flops"
        if name in owner:
            if owner[name] == chain:
                return flops, parity, f"chain {chain} loops back to {name} after {len(flops)} flops"
            return flops, parity, f"{name} is on chain {owner[name]} and on chain {chain}"
        owner[name] = chain
        flops.append((name, parity))

        # SDF flops drive the chain from QN
        parity ^= 1
        loads = tracer.chain_loads(tracer.net(name, "QN"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out", help="chain description to write")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    arguments = parser.parse_args()

    modules, _ = read_models(arguments.models)
    netlist = Netlist(arguments.netlist)
    kinds, edges = cell_kinds(set(netlist.cells.values()), modules)

    def outputs_of(cell):
        base = base_model(cell, modules)
        if base in modules:
            return modules[base][1]
        return {"rd_out", "rdata_out"}

    tracer = ChainTracer(netlist, outputs_of, kinds)
    faults = []
    indices, unpaired = chain_ports(netlist)
    if not indices:
        faults.append("the netlist has no scan_in or scan_out ports")
    for index in unpaired:
        faults.append(f"chain {index} has only one of scan_in[{index}] and scan_out[{index}]")

    # trace every chain
    owner = {}
    chains = []
    for chain in indices:
        if chain in unpaired:
            continue
        flops, parity, broken = walk(tracer, chain, owner)
        if broken:
            faults.append(broken)
        domains = Counter()
        for name, _ in flops:
            domain = flop_domain(tracer, edges, name)
            domains[domain or "no clock port"] += 1
            if domain is None:
                faults.append(f"chain {chain}: the clock of {name} ({tracer.cell(name)}) traces to no port or edge")
            enable, inversions = tracer.source(tracer.net(name, "SE"), False)
            if enable != "scan_en" or inversions % 2:
                faults.append(f"chain {chain}: {name} takes its scan enable from {enable or 'no port'}, not scan_en")
        if len(domains) > 1:
            mix = ", ".join(f"{domain} ({count})" for domain, count in domains.most_common())
            faults.append(f"chain {chain} mixes clock domains: {mix}")
        domain = domains.most_common(1)[0][0] if domains else "none"
        chains.append({"chain": chain, "domain": domain, "flops": flops, "parity": parity, "broken": broken})

    # every scan flop on exactly one chain
    scan_flops = [name for name in netlist.cells if tracer.is_scan_flop(name)]
    off_chain = [name for name in scan_flops if name not in owner]
    if off_chain:
        faults.append(f"{len(off_chain)} of {len(scan_flops)} scan flops are on no chain, for example {', '.join(off_chain[:3])}")
    plain_flops = Counter(cell for cell in netlist.cells.values() if cell in edges and not cell.startswith("SDF"))

    # summary
    print(f"{arguments.netlist}: {len(chains)} chains, {len(scan_flops)} scan flops, "
          f"{sum(plain_flops.values())} flops without scan ({', '.join(sorted(plain_flops)) or 'none'})")
    print("chain  scan_in       scan_out       clock            flops  parity")
    for entry in chains:
        chain = entry["chain"]
        print(f"{chain:5d}  {f'scan_in[{chain}]':12s}  {f'scan_out[{chain}]':13s}  {entry['domain']:15s}  "
              f"{len(entry['flops']):5d}  {'inverted' if entry['parity'] else 'as shifted in'}"
              f"{'  broken' if entry['broken'] else ''}")
    lengths = [len(entry["flops"]) for entry in chains]
    if lengths:
        longest = max(lengths)
        which = ", ".join(str(entry["chain"]) for entry in chains if len(entry["flops"]) == longest)
        print(f"total {sum(lengths)} flops on chains, longest {longest} (chain {which}), so a load takes {longest} shift cycles")

    out = Path(arguments.out)
    if faults:
        for fault in faults[:20]:
            print("FAIL " + fault, file=sys.stderr)
        if len(faults) > 20:
            print(f"FAIL ... and {len(faults) - 20} more", file=sys.stderr)
        if out.exists():
            out.unlink()
        print(f"scan chains: {len(faults)} faults in {arguments.netlist}, no description written", file=sys.stderr)
        return 1

    # chain description
    digest = hashlib.sha256(Path(arguments.netlist).read_bytes()).hexdigest()
    lines = [f"# Generated by scripts/scan_chains.py from {arguments.netlist} (sha256 {digest})",
             "# flop lines: position from scan_in, 1 where the flop holds the complement of the bit shifted in, instance"]
    for entry in chains:
        chain = entry["chain"]
        lines.append(f"chain {chain} scan_in[{chain}] scan_out[{chain}] clock {entry['domain']} "
                     f"length {len(entry['flops'])} parity {entry['parity']}")
        for position, (name, inverted) in enumerate(entry["flops"], 1):
            lines.append(f"flop {position} {inverted} {name}")
        lines.append(f"end {chain}")
    out.parent.mkdir(parents=True, exist_ok=True)
    partial = out.with_name(out.name + ".partial")
    partial.write_text("\n".join(lines) + "\n")
    partial.replace(out)
    print(f"scan chains: {len(chains)} chains hold all {len(scan_flops)} scan flops, written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Lay out an eqcheck run: inputs one folder below the run folder, and the job file."""

import argparse
import re
import shutil
import sys
from pathlib import Path

# findings of gatesyn ref after which an x of the RTL may take any value
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def remove_outputs(text, ports):
    """Turn the named output ports of a netlist's top into plain wires."""
    for port in ports:
        text, declarations = re.subn(
            rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
            rf"\1wire\2{port};", text, flags=re.M)
        if declarations != 1:
            sys.exit(f"error: output {port} is declared {declarations} times in the netlist")
        header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"error: {port} is not in the netlist's port list")
        names.remove(port)
        text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="run folder, a real path")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", help="the synthesis stages folder")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constants", nargs="*", default=[], help="NAME=VALUE inputs held")
    parser.add_argument("--remove-outputs", nargs="*", default=[], help="outputs taken off the netlist")
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget, seconds")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    run = Path(arguments.run)
    if run.resolve() != run.absolute():
        sys.exit(f"error: {run} passes through a symbolic link")
    inputs = run / "in"
    if not (inputs / "ref.v").exists():
        sys.exit(f"error: {inputs / 'ref.v'} is missing")

    netlist = Path(arguments.netlist).read_text()
    if arguments.remove_outputs:
        netlist = remove_outputs(netlist, arguments.remove_outputs)
    (inputs / "net.v").write_text(netlist)

    hints = []
    if arguments.hints and Path(arguments.hints).is_dir():
        shutil.rmtree(inputs / "stages", ignore_errors=True)
        shutil.copytree(arguments.hints, inputs / "stages")
        hints = ["in/stages"]

    golden_x = "free"
    findings = inputs / "ref.findings"
    if findings.exists():
        kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()}
        if "stop" in kinds:
            sys.exit("error: the reference was not written (finding 'stop')")
        if kinds & X_FINDINGS:
            golden_x = "dont_care"
            print(f"reference findings {sorted(kinds & X_FINDINGS)}: an x of the RTL may take any value")

    for library in arguments.liberty:
        if not Path(library).is_file():
            sys.exit(f"error: Liberty file {library} is missing")

    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(str(Path(library).resolve()) for library in arguments.liberty)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clocks)}",
    ]
    # With two clocks the pulse rule on clocks and resets has to be off; crossings are left to the CDC check.
    if len(arguments.clocks) > 1:
        lines.append("control_rule: off")
    if arguments.constants:
        pairs = ", ".join(setting.replace("=", ": ") for setting in arguments.constants)
        lines.append(f"constants: {{{pairs}}}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    lines += [
        f"budget_wall_s: {arguments.budget}",
        f"threads: {arguments.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (run / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"job written to {run / 'job.yaml'}")


if __name__ == "__main__":
    main()

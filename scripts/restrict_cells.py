#!/usr/bin/env python3
"""Derive the restricted ASAP7 cell set from the installed kit by removing banned cells."""

import argparse
import gzip
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

# kit releases of each Liberty family
FAMILIES = {
    "AO": "211120",
    "INVBUF": "220122",
    "OA": "211120",
    "SEQ": "220123",
    "SIMPLE": "211120",
}
FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS = ["SS", "TT", "FF"]
LEF_RELEASE = "220121a"
TECH_LEF = "asap7_tech_1x_201209.lef"

CELL_NAME = re.compile(r"^(?P<base>[A-Za-z0-9]+?)x(?P<drive>[0-9]*p?[0-9]+[A-Za-z]*)_ASAP7_75t_(?P<suffix>[A-Z]+)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
AND_OR_FAMILY = re.compile(r"^(AOI?|OAI?)[0-9]+$|^(A[0-9]+O[0-9]+|O[0-9]+A[0-9]+)")
ARITHMETIC = re.compile(r"^(FA|HA|MAJI?)$")

LIBERTY_TOKEN = re.compile(rb'"(?:\\.|[^"\\])*"|/\*.*?\*/|[{}]', re.S)
CELL_HEAD = re.compile(rb'cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*$')
PIN_GROUP = re.compile(rb'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(input|output|inout)', re.S)


def read_text(path):
    data = path.read_bytes()
    if path.suffix == ".gz":
        data = gzip.decompress(data)
    return data


def cell_spans(text):
    """Yield (name, start, end) of every cell group at the top level of a library."""
    depth = 0
    head_start = 0
    current = None
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group()
        if token == b"{":
            if depth == 1:
                line_start = text.rfind(b"\n", 0, match.start()) + 1
                head = CELL_HEAD.search(text[line_start:match.start()].rstrip())
                if head:
                    current = head.group(1).decode()
                    head_start = line_start
            depth += 1
        elif token == b"}":
            depth -= 1
            if depth == 1 and current:
                end = text.find(b"\n", match.end())
                yield current, head_start, len(text) if end < 0 else end + 1
                current = None


def ban_reason(name, body):
    """Return why a Liberty cell is banned, or None if it stays."""
    parts = CELL_NAME.match(name)
    if not parts:
        return None
    base = parts.group("base")
    if "p" in parts.group("drive"):
        return "fractional drive"
    if AND_OR_FAMILY.search(base):
        inputs = sum(1 for pin in PIN_GROUP.finditer(body) if pin.group(2) == b"input")
        if inputs >= 5:
            return f"and-or cell with {inputs} inputs"
    if ARITHMETIC.match(base):
        return "adder or majority cell"
    is_clock_gate = b"clock_gating_integrated_cell" in body
    if not is_clock_gate and (re.search(rb"\blatch\s*\(", body) or b"statetable" in body):
        return "latch"
    return None


def restrict_liberty(job):
    source, target = job
    text = read_text(source)
    kept, removed, pieces, position = [], {}, [], 0
    for name, start, end in cell_spans(text):
        reason = ban_reason(name, text[start:end])
        if reason:
            removed[name] = reason
            pieces.append(text[position:start])
            position = end
        else:
            kept.append(name)
    pieces.append(text[position:])
    target.write_bytes(b"".join(pieces))
    return source.name, kept, removed


def restrict_lef(source, target, banned):
    lines = source.read_text().splitlines(keepends=True)
    output, kept, skipping = [], [], None
    for line in lines:
        words = line.split()
        if skipping is None and len(words) >= 2 and words[0] == "MACRO":
            if words[1] in banned:
                skipping = words[1]
                continue
            kept.append(words[1])
        if skipping is not None:
            if len(words) >= 2 and words[0] == "END" and words[1] == skipping:
                skipping = None
            continue
        output.append(line)
    if skipping is not None:
        sys.exit(f"error: {source.name}: MACRO {skipping} has no END")
    target.write_text("".join(output))
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="the kit's platform folder (asap7)")
    parser.add_argument("--out", required=True, help="folder for the restricted views")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    platform = Path(arguments.platform)
    out = Path(arguments.out)
    (out / "lib").mkdir(parents=True, exist_ok=True)
    (out / "lef").mkdir(parents=True, exist_ok=True)

    # Liberty: every family, flavour and corner
    jobs = []
    for family, release in FAMILIES.items():
        for flavour in FLAVOURS:
            for corner in CORNERS:
                stem = f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_{release}"
                candidates = [platform / "lib" / "NLDM" / (stem + ext) for ext in (".lib", ".lib.gz")]
                found = [path for path in candidates if path.exists()]
                if not found:
                    sys.exit(f"error: kit file {stem}.lib(.gz) is missing")
                jobs.append((found[0], out / "lib" / f"asap7sc7p5t_{family}_{flavour}_{corner}.lib"))

    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(restrict_liberty, jobs))

    # a cell must be judged alike at every corner
    liberty_kept, banned = set(), {}
    for source_name, kept, removed in results:
        liberty_kept.update(kept)
        banned.update(removed)
    mixed = liberty_kept & set(banned)
    if mixed:
        sys.exit(f"error: cells judged differently at different corners: {sorted(mixed)}")

    # LEF: remove the same cells; physical-only cells stay
    (out / "lef" / TECH_LEF).write_text((platform / "lef" / TECH_LEF).read_text())
    allowed = set(liberty_kept)
    counts = {}
    for flavour, suffix in FLAVOURS.items():
        name = f"asap7sc7p5t_28_{suffix}_1x_{LEF_RELEASE}.lef"
        lef_kept = restrict_lef(platform / "lef" / name, out / "lef" / name, banned)
        for cell in lef_kept:
            if cell not in liberty_kept and not PHYSICAL_ONLY.match(cell):
                sys.exit(f"error: {name}: {cell} has no Liberty view and is no fill, decap or tap cell")
        allowed.update(lef_kept)
        removed = sorted(cell for cell in banned if cell.endswith(f"_ASAP7_75t_{suffix}"))
        counts[flavour] = (len(lef_kept), len(removed))

    missing = sorted(cell for cell in liberty_kept if cell not in allowed)
    if missing:
        sys.exit(f"error: cells with Liberty but no LEF view: {missing}")

    (out / "allowed_cells.txt").write_text("".join(f"{cell}\n" for cell in sorted(allowed)))
    (out / "removed_cells.txt").write_text(
        "".join(f"{cell}\t{banned[cell]}\n" for cell in sorted(banned)))

    # summary
    reasons = {}
    for reason in banned.values():
        key = "and-or cell, five or more inputs" if reason.startswith("and-or") else reason
        reasons[key] = reasons.get(key, 0) + 1
    print(f"restricted kit in {out}: {len(jobs)} Liberty files, {len(FLAVOURS)} cell LEFs")
    for flavour, (kept, removed) in counts.items():
        print(f"  {flavour:5s} kept {kept:4d}  removed {removed:4d}")
    print(f"  total kept {len(allowed)}  removed {len(banned)}")
    for reason, number in sorted(reasons.items()):
        print(f"  removed as {reason}: {number}")


if __name__ == "__main__":
    main()

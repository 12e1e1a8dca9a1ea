#!/usr/bin/env python3
"""Verdict of a soak: every seed's log must end in BENCH PASS with a zero exit status."""
import argparse
import pathlib
import sys


def verdict_of(lines):
    kept = [line for line in lines if line.strip() and not line.startswith("- ") and not line.startswith("FIGURE")]
    return kept[-1].strip() if kept else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("seeds", nargs="+")
    args = parser.parse_args()

    failed = []
    figures = {}
    for seed in args.seeds:
        log = args.folder / f"seed_{seed}.log"
        status_file = args.folder / f"seed_{seed}.status"
        if not log.is_file() or not status_file.is_file():
            print(f"seed {seed}: FAIL, no log or no exit status")
            failed.append(seed)
            continue
        lines = log.read_text(errors="replace").splitlines()
        status = status_file.read_text().strip()
        verdict = verdict_of(lines)
        errors = [line for line in lines if line.startswith("ERROR")]
        for line in lines:
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE":
                try:
                    figures.setdefault(words[1], []).append(float(words[2]))
                except ValueError:
                    print(f"seed {seed}: FAIL, unreadable figure line: {line}")
                    failed.append(seed)
        if status != "0" or verdict != "BENCH PASS":
            failed.append(seed)
            print(f"seed {seed}: FAIL, exit {status}, last line '{verdict}'")
            for line in errors[:3]:
                print(f"  {line}")
        else:
            print(f"seed {seed}: pass")

    # each figure over the seeds: fewest, total
    for name in sorted(figures):
        values = figures[name]
        print(f"figure {name}: fewest {min(values):g}, total {sum(values):g}, in {len(values)} seeds")

    failed = sorted(set(failed), key=args.seeds.index)
    if failed:
        print(f"SOAK FAIL: {len(failed)} of {len(args.seeds)} seeds failed ({' '.join(failed)})")
        return 1
    print(f"SOAK PASS: {len(args.seeds)} seeds")
    return 0


if __name__ == "__main__":
    sys.exit(main())

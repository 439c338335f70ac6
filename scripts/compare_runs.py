#!/usr/bin/env python3
"""Figures of two sign-off runs side by side (a report, not a check).

Prints every slack figure (setup and hold, each mode and corner), the power and drop figures, and the verdicts of two
sign-off reports, with the difference, and counts the slacks that differ. It reads only the reports' figures.

    compare_runs.py BEFORE/report.json AFTER/report.json [--only slack|power]
"""
import argparse
import json
import sys


def load(path):
    try:
        return json.load(open(path))
    except (OSError, ValueError) as err:
        sys.exit("compare: can't read %s: %s" % (path, err))


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("before")
    ap.add_argument("after")
    ap.add_argument("--only", choices=["slack", "power"])
    args = ap.parse_args()
    a, b = load(args.before), load(args.after)
    fa, fb = a.get("figures", {}), b.get("figures", {})
    names = sorted(set(fa) | set(fb))
    slacks = [n for n in names if "slack" in n]
    power = [n for n in names if "power" in n or n.startswith("ir_")]
    rows = {"slack": slacks, "power": power}.get(args.only, slacks + power)
    print("%-32s %14s %14s %12s" % ("figure", "before", "after", "after-before"))
    differ = 0
    for n in rows:
        va, vb = fa.get(n), fb.get(n)
        if isinstance(va, (int, float)) and isinstance(vb, (int, float)):
            d = vb - va
            print("%-32s %14.6f %14.6f %12.6f" % (n, va, vb, d))
            if n in slacks and d != 0:
                differ += 1
        else:
            print("%-32s %14s %14s %12s" % (n, va, vb, "missing"))
            if n in slacks:
                differ += 1
    print("verdicts: %s, %s" % (a.get("verdict"), b.get("verdict")))
    if args.only != "power":
        print("slacks: %d of %d differ" % (differ, len(slacks)))


if __name__ == "__main__":
    main()

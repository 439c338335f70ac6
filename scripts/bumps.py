#!/usr/bin/env python3
"""Bump array of the top, from its die outline."""

import argparse
import re
import sys

PITCH = 50.0
PAD = 20.0
# VDD and VSS straps alternate 3.125 um apart, so each pad covers three straps of its own rail
STRAP_PITCH = 6.25
VDD_OFFSET = -1.565
VSS_OFFSET = 1.56
STRAP_WIDTH = 2.0
SOURCE_STEP = 2.0


def die_of_def(path):
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                if units is None:
                    sys.exit(f"{path}: DIEAREA before UNITS")
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return x0, y0, x1, y1
    sys.exit(f"{path}: no rectangular DIEAREA")


def fitting(length):
    return int((length - PAD) // PITCH) + 1


def bumps(die, columns, rows):
    x0, y0, x1, y1 = die
    first_x = (x0 + x1) / 2 - (columns - 1) / 2 * PITCH
    first_y = (y0 + y1) / 2 - (rows - 1) / 2 * PITCH
    result = []
    for column in range(columns):
        for row in range(rows):
            x = round(first_x + column * PITCH, 3)
            y = round(first_y + row * PITCH, 3)
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            offset = VDD_OFFSET if net == "VDD" else VSS_OFFSET
            straps = tuple(round(x + offset + step * STRAP_PITCH, 3) for step in (-1, 0, 1))
            result.append((column, row, net, x, y, straps))
    return result


def sources(bump):
    _, _, _, _, y, straps = bump
    count = int(PAD / SOURCE_STEP) + 1
    return [(strap, round(y - PAD / 2 + step * SOURCE_STEP, 3)) for strap in straps for step in range(count)]


def outside(die, box):
    x0, y0, x1, y1 = die
    return box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1


def check(die, array):
    faults = []
    for bump in array:
        column, row, net, x, y, straps = bump
        pad = (x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2)
        if outside(die, pad):
            faults.append(f"pad ({column}, {row}) of {net} at ({x}, {y}) leaves the die")
        for strap in straps:
            pin = (strap - STRAP_WIDTH / 2, y - PAD / 2, strap + STRAP_WIDTH / 2, y + PAD / 2)
            if outside(die, pin) or pin[0] < pad[0] or pin[2] > pad[2]:
                faults.append(f"pin ({column}, {row}) of {net} on the strap at x = {strap} leaves the die or the pad")
        for point in sources(bump):
            if outside(die, point + point):
                faults.append(f"source of {net} at {point} lies outside the die")
    return faults


def write_tcl(path, die, columns, rows, array):
    with open(path, "w") as out:
        out.write("# from scripts/bumps.py, each bump as column, row, net, x, y and the x of its three straps in um\n")
        out.write(f"set bump_die {{{die[2] - die[0]:g} {die[3] - die[1]:g}}}\n")
        out.write(f"set bump_pitch {PITCH:g}\n")
        out.write(f"set bump_pad {PAD:g}\n")
        out.write(f"set bump_strap_width {STRAP_WIDTH:g}\n")
        out.write(f"set bump_strap_pitch {STRAP_PITCH:g}\n")
        out.write(f"set bump_columns {columns}\n")
        out.write(f"set bump_rows {rows}\n")
        out.write("set bumps {\n")
        for column, row, net, x, y, straps in array:
            out.write(f"  {{{column} {row} {net} {x:g} {y:g} {{{' '.join(f'{strap:g}' for strap in straps)}}}}}\n")
        out.write("}\n")


def write_toml(path, array):
    with open(path, "w") as out:
        out.write("# from scripts/bumps.py, each bump feeding its rail's three M9 straps under its 20 um pad\n")
        out.write("[power]\n")
        for net in ("VDD", "VSS"):
            out.write(f"sources.{net} = [\n")
            for bump in array:
                if bump[2] != net:
                    continue
                points = ", ".join(f'["M9", {x:g}, {y:g}]' for x, y in sources(bump))
                out.write(f"  {points},\n")
            out.write("]\n")


def write_vsrc(path, net, array, volts):
    with open(path, "w") as out:
        for bump in array:
            if bump[2] != net:
                continue
            for x, y in sources(bump):
                out.write(f"{x:g},{y:g},{STRAP_WIDTH:g},{volts:g}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    outline = parser.add_mutually_exclusive_group(required=True)
    outline.add_argument("--def", dest="def_file", help="DEF whose DIEAREA gives the outline")
    outline.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="outline in um")
    parser.add_argument("--columns", type=int, help="default: the most that fit the die")
    parser.add_argument("--rows", type=int, help="default: the most that fit the die")
    parser.add_argument("--tcl", help="bump list for the grid script")
    parser.add_argument("--toml", help="[power] sources for the sign-off configuration")
    parser.add_argument("--vsrc", nargs=2, action="append", default=[], metavar=("NET", "FILE"),
                        help="sources for analyze_power_grid -vsrc, one file a net")
    parser.add_argument("--volts", type=float, default=0.7, help="supply written into the VDD sources")
    args = parser.parse_args()

    die = die_of_def(args.def_file) if args.def_file else (0.0, 0.0, args.die[0], args.die[1])
    args.columns = args.columns or fitting(die[2] - die[0])
    args.rows = args.rows or fitting(die[3] - die[1])
    array = bumps(die, args.columns, args.rows)
    faults = check(die, array)
    for fault in faults:
        print(f"bumps: {fault}", file=sys.stderr)
    if faults:
        return 1

    if args.tcl:
        write_tcl(args.tcl, die, args.columns, args.rows, array)
    if args.toml:
        write_toml(args.toml, array)
    for net, path in args.vsrc:
        write_vsrc(path, net, array, args.volts if net == "VDD" else 0.0)

    count = {net: sum(1 for bump in array if bump[2] == net) for net in ("VDD", "VSS")}
    print(f"bumps: {args.columns} x {args.rows} on a {die[2] - die[0]:g} x {die[3] - die[1]:g} um die, "
          f"{count['VDD']} VDD and {count['VSS']} VSS, south-west bump at ({array[0][3]:g}, {array[0][4]:g})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

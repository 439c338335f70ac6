#!/usr/bin/env python3
"""M5 use over the partition's staging register files in a routed DEF, or over a region given with --region: the share
of the area that supply straps cover and the share of the M5 tracks that signal wires take, for the record of the
strap fixes."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("defs", nargs="+", help="routed DEF files of the partition")
parser.add_argument("--macro", default="fakeregfile_64x64")
parser.add_argument("--size", default="8.360,28.000", help="macro width,height in um, from its LEF")
parser.add_argument("--layer", default="M5")
parser.add_argument("--pitch", type=float, default=0.048, help="track pitch of the layer in um")
parser.add_argument("--region", help="x0,y0,x1,y1 in um, in place of the macros")
args = parser.parse_args()
width, height = (float(value) for value in args.size.split(","))


def boxes_and_wires(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"strap tracks: FAIL, no UNITS in {path}")
    dbu = float(units.group(1))
    boxes = []
    if args.region:
        x0, y0, x1, y1 = (float(value) for value in args.region.split(","))
        boxes.append((x0, y0, x1, y1))
    for match in [] if args.region else re.finditer(r"- \S+ " + re.escape(args.macro) + r" \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text):
        x, y = int(match.group(1)) / dbu, int(match.group(2)) / dbu
        boxes.append((x, y, x + width, y + height))
    if not boxes:
        sys.exit(f"strap tracks: FAIL, no {args.macro} in {path}")
    special = text[text.find("SPECIALNETS"):text.find("END SPECIALNETS")]
    signal = text[text.find("\nNETS "):text.find("END NETS")]
    if not special or not signal:
        sys.exit(f"strap tracks: FAIL, no NETS or SPECIALNETS section in {path}")
    return dbu, boxes, special, signal


def overlap(low, high, box_low, box_high):
    return max(0.0, min(high, box_high) - max(low, box_low))


for path in args.defs:
    dbu, boxes, special, signal = boxes_and_wires(path)
    area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
    tracks = sum((b[2] - b[0]) / args.pitch * (b[3] - b[1]) for b in boxes)

    # straps: ( x y ) ( * y2 ) segments with a width, on the layer
    strap_area = 0.0
    for match in re.finditer(r"(?:ROUTED|NEW) " + args.layer + r" (\d+) [^(]*\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", special):
        wide = int(match.group(1)) / dbu
        x0, y0 = int(match.group(2)) / dbu, int(match.group(3)) / dbu
        x1 = x0 if match.group(4) == "*" else int(match.group(4)) / dbu
        y1 = y0 if match.group(5) == "*" else int(match.group(5)) / dbu
        for b in boxes:
            if x0 == x1:
                strap_area += wide * overlap(min(y0, y1), max(y0, y1), b[1], b[3]) * (b[0] <= x0 <= b[2])
            else:
                strap_area += wide * overlap(min(x0, x1), max(x0, x1), b[0], b[2]) * (b[1] <= y0 <= b[3])

    # signal wires along the layer's tracks
    length = 0.0
    for match in re.finditer(r"(?:ROUTED|NEW) " + args.layer + r" \( (-?\d+) (-?\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)", signal):
        x0, y0 = int(match.group(1)) / dbu, int(match.group(2)) / dbu
        x1 = x0 if match.group(3) == "*" else int(match.group(3)) / dbu
        y1 = y0 if match.group(4) == "*" else int(match.group(4)) / dbu
        for b in boxes:
            if x0 == x1 and b[0] <= x0 <= b[2]:
                length += overlap(min(y0, y1), max(y0, y1), b[1], b[3])
    what = f"region {args.region}" if args.region else f"{len(boxes)} {args.macro}"
    print(f"strap tracks: {path}: {what}, {args.layer} straps cover {100 * strap_area / area:.1f}% "
          f"of {area:.0f} um2, signal wires take {100 * length / tracks:.1f}% of the tracks ({length:.0f} um)")

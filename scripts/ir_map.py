#!/usr/bin/env python3
import argparse
import csv
import pathlib
import re
import struct
import sys
import tomllib
import zlib

import numpy as np

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    "%": "11001 11010 00010 00100 01000 01011 10011",
    ":": "00000 01100 01100 00000 01100 01100 00000",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    "_": "00000 00000 00000 00000 00000 00000 11111",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 11001 10101 10011 10001 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
    "m": "00000 00000 11010 10101 10101 10101 10101",
    "u": "00000 00000 10001 10001 10001 10011 01101",
}

# blue through green and yellow to red, over the limit in magenta
RAMP = np.array([[20, 30, 120], [30, 110, 220], [40, 190, 120], [240, 220, 40], [220, 40, 30]], dtype=float)
OVER = np.array([230, 0, 230], dtype=np.uint8)
EMPTY = np.array([48, 48, 48], dtype=np.uint8)
BACKGROUND = np.array([255, 255, 255], dtype=np.uint8)
INK = np.array([0, 0, 0], dtype=np.uint8)


def fail(name, message):
    print(f"ir {name}: FAIL, {message}")
    sys.exit(1)


def find_column(header, name, patterns):
    for index, title in enumerate(header):
        if any(re.fullmatch(pattern, title.strip().lower()) for pattern in patterns):
            return index
    raise ValueError(f"no {name} column among {', '.join(header)}")


def read_voltages(path):
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header:
            raise ValueError("empty file")
        x = find_column(header, "x", [r"x", r"x[ _]?location", r"x[ _]?\(?um\)?"])
        y = find_column(header, "y", [r"y", r"y[ _]?location", r"y[ _]?\(?um\)?"])
        volts = find_column(header, "voltage", [r"volt(age)?s?", r"voltage[ _]?\(?v\)?"])
        inst = next((i for i, title in enumerate(header) if title.strip().lower() in ("instance", "inst", "node")), None)
        points = []
        names = []
        for number, row in enumerate(rows, 2):
            if not row:
                continue
            try:
                points.append((float(row[x]), float(row[y]), float(row[volts])))
            except (IndexError, ValueError):
                raise ValueError(f"line {number} is not a node: {','.join(row)}")
            names.append(row[inst] if inst is not None else "")
    if not points:
        raise ValueError("no nodes")
    return np.array(points), names


def read_peak_current(path):
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header:
            return None
        current = find_column(header, "current", [r"current", r"current[ _]?\(?a\)?", r"i"])
        peak = 0.0
        for row in rows:
            if row:
                peak = max(peak, abs(float(row[current])))
    return peak


def find_supply(folder, default):
    for log in sorted(folder.glob("*")):
        if log.suffix in (".log", ".txt", ".rpt"):
            match = re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", log.read_text(errors="replace"))
            if match and float(match.group(1)) > 0:
                return float(match.group(1)), log.name
    return default, None


def draw_text(image, text, left, top, size):
    for char in text:
        glyph = GLYPHS.get(char, GLYPHS[" "])
        for row, bits in enumerate(glyph.split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * size
                    x = left + column * size
                    image[y:y + size, x:x + size] = INK
        left += 6 * size


def colours(values, limit):
    share = np.clip(values / limit, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.minimum(share.astype(int), len(RAMP) - 2)
    weight = (share - low)[..., None]
    rgb = (RAMP[low] * (1 - weight) + RAMP[low + 1] * weight).astype(np.uint8)
    rgb[values > limit] = OVER
    return rgb


def draw_map(path, points, drops, extent, limit, title):
    x0, y0, x1, y1 = extent
    step = max(max(x1 - x0, y1 - y0) / 200.0, 1.0)
    columns = int(np.ceil((x1 - x0) / step)) + 1
    rows = int(np.ceil((y1 - y0) / step)) + 1
    worst = np.full((rows, columns), -np.inf)
    xs = ((points[:, 0] - x0) / step).astype(int)
    ys = ((points[:, 1] - y0) / step).astype(int)
    np.maximum.at(worst, (ys, xs), drops)

    # y grows upwards in the layout
    cells = colours(np.where(np.isfinite(worst), worst, 0.0), limit)
    cells[~np.isfinite(worst)] = EMPTY
    cells = cells[::-1]
    scale = max(1, 800 // max(rows, columns))
    field = np.repeat(np.repeat(cells, scale, axis=0), scale, axis=1)

    size = 2
    margin = 12
    line = 7 * size + 8
    height, width = field.shape[:2]
    canvas_width = max(width, 6 * size * len(title)) + 2 * margin
    canvas = np.empty((height + 3 * line + 2 * margin + 16, canvas_width, 3), dtype=np.uint8)
    canvas[:] = BACKGROUND
    draw_text(canvas, title, margin, margin, size)
    top = margin + line
    canvas[top:top + height, margin:margin + width] = field

    # colour bar from no drop to the limit, and the colour above it
    bar_top = top + height + 8
    bar = colours(np.linspace(0.0, limit, width), limit)
    canvas[bar_top:bar_top + 16, margin:margin + width] = bar[None, :, :]
    over = min(40, width // 8)
    canvas[bar_top:bar_top + 16, margin + width - over:margin + width] = OVER
    label_top = bar_top + 16 + 4
    draw_text(canvas, "0 mV", margin, label_top, size)
    end = f"{limit:.1f} mV"
    draw_text(canvas, end, margin + width - over - 6 * size * len(end), label_top, size)
    write_png(path, canvas)


def write_png(path, image):
    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="worst static drop per rail from a sign-off IR run, and a map of each")
    parser.add_argument("run", type=pathlib.Path, help="the sign-off run folder, which holds ir/")
    parser.add_argument("--name", help="design name in the output (default: the folder's name)")
    parser.add_argument("--limits", type=pathlib.Path, help="limits file with [limits] ir_drop_pct")
    parser.add_argument("--limit-pct", type=float, help="drop limit in percent of the supply")
    parser.add_argument("--supply", type=float, default=0.63, help="supply in V where the run doesn't give it")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for the maps")
    args = parser.parse_args()
    name = args.name or args.run.name

    limit_pct = args.limit_pct
    if limit_pct is None:
        if not args.limits or not args.limits.is_file():
            fail(name, f"no limit: {args.limits} can't be read")
        with open(args.limits, "rb") as handle:
            limit_pct = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
        if limit_pct is None:
            fail(name, f"{args.limits} has no ir_drop_pct")

    folder = args.run / "ir"
    if not folder.is_dir():
        fail(name, f"no IR data in {folder}")
    supply, source = find_supply(folder, args.supply)
    print(f"ir {name}: supply {supply:.3f} V ({'from ' + source if source else 'as given, the run gives none'})")

    rails = {}
    for rail in args.rails:
        path = folder / f"{rail}.voltage.csv"
        if not path.is_file():
            fail(name, f"no IR data for {rail} ({path} is missing)")
        try:
            rails[rail] = read_voltages(path)
        except (OSError, ValueError, UnicodeDecodeError) as error:
            fail(name, f"{path} can't be read: {error}")

    corners = np.vstack([points[:, :2] for points, _ in rails.values()])
    extent = (*corners.min(axis=0), *corners.max(axis=0))
    args.out.mkdir(parents=True, exist_ok=True)
    limit_mv = supply * limit_pct * 10.0
    worst_pct = 0.0
    for rail, (points, names) in rails.items():
        # a ground rail rises from 0 V, a supply rail falls from the supply
        ground = np.median(points[:, 2]) < supply / 2
        drops = (points[:, 2] if ground else supply - points[:, 2]) * 1000.0
        index = int(np.argmax(drops))
        drop = drops[index]
        pct = drop / (supply * 10.0)
        worst_pct = max(worst_pct, pct)
        over = int(np.count_nonzero(drops > limit_mv))
        image = args.out / f"{rail}.png"
        title = (f"{name.upper()} {rail.upper()}  WORST {drop:.2f} mV {pct:.2f}%  LIMIT {limit_pct}%  "
                 f"SCALE 0-{limit_mv:.1f} mV")
        draw_map(image, points, drops, extent, limit_mv, title)
        where = f"({points[index, 0]:.1f}, {points[index, 1]:.1f}) um"
        if names[index]:
            where += f" at {names[index]}"
        print(f"ir {name} {rail}: worst drop {drop:.2f} mV, {pct:.3f}% of {supply:.3f} V, {where}; "
              f"{over} of {len(drops)} nodes over {limit_mv:.2f} mV; map {image}")
        currents = folder / f"{rail}.current.csv"
        if currents.is_file():
            try:
                peak = read_peak_current(currents)
            except (OSError, ValueError) as error:
                fail(name, f"{currents} can't be read: {error}")
            if peak is not None:
                print(f"ir {name} {rail}: largest segment current {peak * 1000.0:.3f} mA")

    verdict = "PASS" if worst_pct <= limit_pct else "FAIL"
    print(f"ir {name}: {verdict}, worst drop {worst_pct:.3f}% of the supply against {limit_pct}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

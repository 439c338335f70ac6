#!/usr/bin/env python3
"""Hold a floorplan or placement DEF of either level to the floorplan targets of the specification."""

import argparse
import re
import sys
from pathlib import Path

MACRO_PATTERN = re.compile(r"^(fakeram|fakeregfile)")
PARTITION_OUTER = ("wr_valid", "wr_first", "wr_addr", "wr_data", "tx_")
TOP_WEST = ("desc_", "core_ready", "apb_", "clk", "pclk", "rst_n", "presetn", "scan_")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TOLERANCE = 0.01
ROW = 0.27


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    sizes = {}
    classes = {}
    pin_sides = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            classes[name] = kind.group(1) if kind else ""
            xs = []
            for pin, pin_body in re.findall(r"PIN (\S+)\n(.*?)END \1", body, re.S):
                if "USE POWER" in pin_body or "USE GROUND" in pin_body:
                    continue
                for rect in re.findall(r"RECT ([\d.]+) [\d.]+ ([\d.]+) [\d.]+", pin_body):
                    xs.append(float(rect[0]))
                    xs.append(float(rect[1]))
            if xs and size:
                width = float(size.group(1))
                if max(xs) < width / 2:
                    pin_sides[name] = "W"
                elif min(xs) > width / 2:
                    pin_sides[name] = "E"
    return sizes, classes, pin_sides


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, float(x) / units, float(y) / units, int(count_x) * float(step_x) / units))
    components = []
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if block:
        for entry in block.group(1).split(";"):
            match = re.search(r"- (\S+) (\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if place:
                status, x, y, orient = place.groups()
                components.append((name.replace("\\", ""), master, status, float(x) / units, float(y) / units, orient))
            else:
                components.append((name.replace("\\", ""), master, "UNPLACED", None, None, None))
    pins = []
    supplies = []
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if block:
        for entry in block.group(1).split(";\n"):
            match = re.search(r"- (\S+) \+ NET \S+", entry)
            if not match or "+ SPECIAL" in entry:
                continue
            if "+ USE POWER" in entry or "+ USE GROUND" in entry:
                net = re.search(r"\+ NET (\S+)", entry).group(1)
                for layer, x, y in re.findall(r"\+ LAYER (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry, re.S):
                    supplies.append((net, layer, float(x) / units, float(y) / units))
                continue
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if not layer or not place:
                pins.append((match.group(1).replace("\\", ""), None, None, None))
                continue
            pins.append((match.group(1).replace("\\", ""), layer.group(1), float(place.group(1)) / units, float(place.group(2)) / units))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    wires = set(re.findall(r"(?:ROUTED|NEW) (M\d)", nets.group(1))) if nets else set()
    return {"die": die, "rows": rows, "components": components, "pins": pins, "supplies": supplies, "wire_layers": wires}


def oriented_box(x, y, orient, size):
    width, height = size
    if orient in ("N", "S", "FN", "FS"):
        return (x, y, x + width, y + height)
    return (x, y, x + height, y + width)


def pin_edge(orient, side):
    flip = {"N": False, "FS": False, "FN": True, "S": True}
    if orient not in flip:
        return None
    if flip[orient]:
        return "E" if side == "W" else "W"
    return side


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


class Check:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, condition, text):
        (self.passes if condition else self.failures).append(text)


def check_partition(layout, settings, sizes, pin_sides, check, stage):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    halo = float(settings["MACRO_HALO"])
    macros = [c for c in layout["components"] if MACRO_PATTERN.match(c[1])]
    check.expect(len(macros) == 9, f"nine macros placed ({len(macros)} found)")
    boxes = {}
    for name, master, status, x, y, orient in macros:
        check.expect(status in ("FIXED", "PLACED", "FIRM"), f"macro {name} is placed")
        if x is None:
            continue
        box = oriented_box(x, y, orient, sizes[master])
        boxes[name] = (master, orient, box)
        inside = box[0] >= die[0] - TOLERANCE and box[1] >= die[1] - TOLERANCE and box[2] <= die[2] + TOLERANCE and box[3] <= die[3] + TOLERANCE
        check.expect(inside, f"macro {name} lies inside the core")
        gaps = [box[0] - die[0], box[1] - die[1], die[2] - box[2], die[3] - box[3]]
        flush_or_clear = all(gap < TOLERANCE or gap >= 14.0 for gap in gaps)
        check.expect(flush_or_clear, f"macro {name} is flush with each core edge or at least 14 um from it for tap rows")

    for name, (master, orient, box) in boxes.items():
        edge = pin_edge(orient, pin_sides.get(master, "W"))
        check.expect(edge is not None, f"macro {name} stands upright ({orient})")
        if edge is None:
            continue
        if edge == "W":
            room = box[0] - die[0]
            facing = [other[2][2] for key, other in boxes.items() if key != name and other[2][1] < box[3] and box[1] < other[2][3] and other[2][2] <= box[0] + TOLERANCE]
            room = min([room] + [box[0] - right for right in facing])
        else:
            room = die[2] - box[2]
            facing = [other[2][0] for key, other in boxes.items() if key != name and other[2][1] < box[3] and box[1] < other[2][3] and other[2][0] >= box[2] - TOLERANCE]
            room = min([room] + [left - box[2] for left in facing])
        check.expect(room >= 5.0, f"macro {name} faces its pins to at least 5 um of logic ({room:.1f} um)")

    for name, (master, orient, box) in boxes.items():
        for other, (_, _, other_box) in boxes.items():
            if name < other:
                check.expect(not overlaps(box, other_box), f"macros {name} and {other} do not overlap")

    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for _, _, b in boxes.values()]
    intruding = 0
    for site, x, y, length in layout["rows"]:
        row = (x, y, x + length, y + 0.27)
        if any(overlaps(row, keepout) for keepout in keepouts):
            intruding += 1
    check.expect(intruding == 0, f"no row enters the {halo} um keep-out around a macro ({intruding} do)")
    cells_inside = 0
    for name, master, status, x, y, orient in layout["components"]:
        if MACRO_PATTERN.match(master) or x is None or master not in sizes:
            continue
        box = oriented_box(x, y, orient, sizes[master])
        if any(overlaps(box, keepout) for keepout in keepouts):
            cells_inside += 1
    check.expect(cells_inside == 0, f"no cell stands in a macro keep-out ({cells_inside} do)")

    misplaced = []
    for name, layer, x, y in layout["pins"]:
        if layer is None:
            misplaced.append(f"{name} unplaced")
            continue
        outer = name.startswith(PARTITION_OUTER)
        want = die[3] if outer else die[1]
        if abs(y - want) > 0.1 or layer != "M5":
            misplaced.append(f"{name} at y {y:.2f} on {layer}")
    check.expect(not misplaced, f"write and stream pins on the outer (north) edge, the rest on the inner (south) edge, all on M5 ({', '.join(misplaced[:5])})")

    clocks = [p for p in layout["pins"] if p[0] == "clk" and p[1] is not None]
    if clocks:
        check.expect(abs(clocks[0][2] - width / 2) < 1.0, f"clk at the centre of the inner edge ({clocks[0][2]:.2f} of {width:.2f} um)")

    check.expect(settings.get("MAX_ROUTING_LAYER") == "M6", f"partition routes up to M6 ({settings.get('MAX_ROUTING_LAYER')})")
    high = [layer for layer in layout["wire_layers"] if LAYER_ORDER.index(layer) > LAYER_ORDER.index("M6")]
    check.expect(not high, f"no signal wire above M6 ({high})")

    if stage == "floorplan":
        core = width * height
        used = sum(sizes[m][0] * sizes[m][1] for _, m, *_ in layout["components"] if m in sizes and "WELLTAP" not in CLASSES.get(m, ""))
        target = float(settings["CORE_UTILIZATION"]) / 100
        check.expect(abs(used / core - target) <= 0.01, f"cells and macros fill {100 * used / core:.1f}% of the core, target {100 * target:.0f}%")
    else:
        plain = [c for c in layout["components"] if c[1].startswith("DFFHQN")]
        scan = [c for c in layout["components"] if c[1].startswith("SDFH")]
        check.expect(not plain and scan, f"every flop is a scan flop ({len(scan)} scan, {len(plain)} plain)")
        check_vt(layout, check)


def check_vt(layout, check):
    cells = [c for c in layout["components"] if re.search(r"_ASAP7_75t_(L|SL|R)$", c[1]) and "WELLTAP" not in CLASSES.get(c[1], "")]
    fast = [c for c in cells if c[1].endswith("_SL")]
    share = len(fast) / max(len(cells), 1)
    check.expect(share <= 0.28, f"SLVT cells are {100 * share:.1f}% of {len(cells)} cells, 28% at most")


def check_top(layout, settings, sizes, check, stage):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check.expect(abs(width / height - 2.0) < 0.005, f"die is 2:1 ({width:.2f} x {height:.2f} um)")
    parts = [c for c in layout["components"] if c[1] == settings["BLOCK_NAME"]]
    check.expect(len(parts) == 8, f"eight partitions placed ({len(parts)} found)")
    boxes = {}
    for name, master, status, x, y, orient in parts:
        if x is None:
            continue
        index = int(re.search(r"\[(\d+)\]", name).group(1))
        box = oriented_box(x, y, orient, sizes[master])
        boxes[index] = (orient, box)
    for index, (orient, box) in boxes.items():
        north = index < 4
        want_orient = "N" if north else "FS"
        check.expect(orient == want_orient, f"partition {index} is {'unmirrored' if north else 'mirrored about the x axis'} ({orient})")
        strip = int(settings["EDGE_ROWS"]) * ROW
        gap = die[3] - box[3] if north else box[1] - die[1]
        check.expect(abs(gap - strip) < TOLERANCE, f"partition {index} has its outer edge {gap:.2f} um from the die edge, {strip:.2f} um planned")
        column = index % 4
        if column and (index - 1) in boxes:
            channel = box[0] - boxes[index - 1][1][2]
            check.expect(0 < channel <= 10.0 + TOLERANCE, f"channel west of partition {index} is {channel:.2f} um, 10 um at most")
    if 0 in boxes and 4 in boxes:
        spine = (boxes[0][1][1] - boxes[4][1][3], boxes[4][1][3], boxes[0][1][1])
        misplaced = []
        for name, layer, x, y in layout["pins"]:
            if layer is None:
                misplaced.append(f"{name} unplaced")
                continue
            bank = re.match(r"(?:wr|tx)(\d)_", name)
            if bank:
                edge = die[3] if int(bank.group(1)) < 4 else die[1]
                if abs(y - edge) > 0.1 or layer != "M5":
                    misplaced.append(f"{name} at y {y:.2f} on {layer}")
            elif name.startswith(TOP_WEST):
                if abs(x - die[0]) > 0.1 or layer not in ("M4", "M6") or not spine[1] <= y <= spine[2]:
                    misplaced.append(f"{name} at ({x:.2f}, {y:.2f}) on {layer}")
            else:
                misplaced.append(f"{name} has no side")
        check.expect(not misplaced, f"ports on their die edges and layers ({', '.join(misplaced[:5])})")
    check.expect(settings.get("MAX_ROUTING_LAYER") == "M7", f"top routes up to M7 ({settings.get('MAX_ROUTING_LAYER')})")
    high = [layer for layer in layout["wire_layers"] if LAYER_ORDER.index(layer) > LAYER_ORDER.index("M7")]
    check.expect(not high, f"no signal wire above M7 ({high})")

    pitch, pad = 50.0, 20.0
    columns = int((width - pad) // pitch) + 1
    rows = int((height - pad) // pitch) + 1
    outside = 0
    pads = []
    for i in range(columns):
        for j in range(rows):
            x = width / 2 + pitch * (i - (columns - 1) / 2)
            y = height / 2 + pitch * (j - (rows - 1) / 2)
            pads.append(("VDD" if (i + j) % 2 == 0 else "VSS", x, y))
            if x - pad / 2 < die[0] or x + pad / 2 > die[2] or y - pad / 2 < die[1] or y + pad / 2 > die[3]:
                outside += 1
    check.expect(outside == 0, f"every bump pad of the centred {columns} x {rows} array lies inside the die ({outside} outside)")
    if stage != "floorplan":
        def under(pin, bump):
            return pin[0] == bump[0] and abs(pin[2] - bump[1]) < pad / 2 and abs(pin[3] - bump[2]) < 0.01
        bare = [bump for bump in pads if not any(under(pin, bump) for pin in layout["supplies"] if pin[1] == "M9")]
        stray = [pin for pin in layout["supplies"] if pin[1] != "M9" or not any(under(pin, bump) for bump in pads)]
        check.expect(not bare and not stray and layout["supplies"],
                     f"supply pins on M9 under every one of the {len(pads)} bumps and of its rail, and nowhere else "
                     f"({len(layout['supplies'])} pins, {len(bare)} bumps without one, {len(stray)} elsewhere)")

    if stage != "floorplan":
        plain = [c for c in layout["components"] if c[1].startswith("DFFHQN")]
        scan = [c for c in layout["components"] if c[1].startswith("SDFH")]
        check.expect(not plain and scan, f"every flop but the reset synchronizers' is a scan flop ({len(scan)} scan, {len(plain)} plain)")
        check_vt(layout, check)


CLASSES = {}


def run(def_path, config, lefs, stage):
    global CLASSES
    settings = read_settings(config)
    sizes, CLASSES, pin_sides = read_lef(lefs)
    layout = read_def(def_path)
    check = Check()
    if settings.get("BLOCK_NAME"):
        check_top(layout, settings, sizes, check, stage)
    else:
        check_partition(layout, settings, sizes, pin_sides, check, stage)
    return check


def self_test(def_path, config, lefs, stage, folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    text = Path(def_path).read_text()
    turns = {"N": "FS", "FS": "N", "FN": "N", "S": "N"}
    flipped = re.sub(r"((?:fakeram_256x128|exb_bankport) \+ FIXED \( -?\d+ -?\d+ \) )(\S+)",
                     lambda m: m.group(1) + turns.get(m.group(2), "N"), text, count=1)
    moved = re.sub(r"(- tx\d?_tvalid \+ NET [^;]*?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)",
                   lambda m: m.group(1) + ("1000000" if m.group(2) == "0" else "0"), text, count=1)
    cases = {"macro_turned.def": flipped, "pin_moved.def": moved}
    good = run(def_path, config, lefs, stage)
    results = [("as built", not good.failures)]
    for name, body in cases.items():
        path = folder / name
        path.write_text(body)
        bad = run(path, config, lefs, stage)
        results.append((name, bool(bad.failures)))
        for text_line in bad.failures:
            print(f"  {name}: fails as it should: {text_line}")
    for name, ok in results:
        print(f"{'ok  ' if ok else 'MISS'} {name}")
    return all(ok for _, ok in results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--config", required=True, help="flow/LEVEL/config.mk")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", choices=["floorplan", "placement"], default="placement")
    parser.add_argument("--self-test", metavar="FOLDER", help="also show that a turned macro and a moved pin fail")
    args = parser.parse_args()

    if args.self_test:
        return 0 if self_test(args.def_file, args.config, args.lef, args.stage, args.self_test) else 1
    check = run(args.def_file, args.config, args.lef, args.stage)
    for text in check.passes:
        print(f"pass  {text}")
    for text in check.failures:
        print(f"FAIL  {text}")
    print(f"{len(check.passes)} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())

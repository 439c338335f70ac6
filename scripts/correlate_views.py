"""Compare a level's ports as its Liberty view times them with the same ports through its routed netlist.

Each folder holds view.tsv and netlist.tsv from scripts/view_correlation.tcl for one level, mode and corner. The
difference is the view's slack less the netlist's: positive where the view is optimistic. Setup is judged at SS, hold
at SS and FF; every port must lie within --optimistic above and --pessimistic below the netlist, and a port timed on one
side only fails. The table gives the worst port of each interface; --table writes it as reStructuredText too."""
import argparse
import os
import re
import sys

INTERFACES = {
    "exb_top": [
        ("descriptor link", r"desc_(valid|port|addr)"),
        ("credit", r"(desc_credit|core_ready)"),
        ("write beats", r"wr\d_"),
        ("drain data", r"tx\d_(tdata|tkeep|tlast|tuser|tvalid)"),
        ("tready", r"tx\d_tready"),
        ("APB", r"apb_"),
        ("scan in and out", r"scan_(in|out)\["),
        ("reset and test controls", r"(rst_n|presetn|scan_en|scan_mode)$"),
    ],
    "exb_bankport": [
        ("descriptor link", r"rd_(phase|valid|addr)"),
        ("credit", r"(stage_credit|bp_ready|core_ready)"),
        ("write beats", r"wr_(valid|first|addr|data)"),
        ("rotator data", r"rot_(in|out)_"),
        ("drain data", r"tx_(tdata|tkeep|tlast|tuser|tvalid)"),
        ("tready", r"tx_tready"),
        ("status and configuration", r"(ecc_|wr_error|bist_|port_id|cfg_thr)"),
        ("scan in and out", r"scan_(in|out)\["),
        ("reset and test controls", r"(rst_n|scan_en|scan_mode)$"),
    ],
}
JUDGED = {"SS": ("setup", "hold"), "FF": ("hold",)}


def read(path):
    header = None
    rows = {}
    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            if line.startswith("#"):
                header = line[1:].split()
                continue
            if line.startswith("port\t"):
                continue
            fields = line.split("\t")
            if len(fields) != 4:
                sys.exit("views correlation: FAIL, unparsed line in %s: %r" % (path, line))
            rows[fields[0]] = {"setup": fields[2], "hold": fields[3]}
    if not header or len(header) < 6:
        sys.exit("views correlation: FAIL, %s has no header" % path)
    return header, rows


def interface(level, port):
    for name, pattern in INTERFACES[level]:
        if re.match(pattern, port):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--optimistic", type=float, default=2.0)
    parser.add_argument("--pessimistic", type=float, default=10.0)
    parser.add_argument("--table")
    args = parser.parse_args()

    failures = []
    table = []
    for folder in args.folders:
        sides = {}
        for kind in ("view", "netlist"):
            path = os.path.join(folder, kind + ".tsv")
            if not os.path.exists(path):
                sys.exit("views correlation: FAIL, no %s" % path)
            sides[kind] = read(path)
        (header, view), (_, netlist) = sides["view"], sides["netlist"]
        level, mode, corner = header[2], header[3], header[4]
        if set(view) != set(netlist):
            failures.append("%s %s %s: ports differ between view and netlist: %s" % (
                level, mode, corner, " ".join(sorted(set(view) ^ set(netlist))[:10])))
        worst = {}
        for port in sorted(set(view) & set(netlist)):
            group = interface(level, port)
            for check in ("setup", "hold"):
                a, b = view[port][check], netlist[port][check]
                judged = check in JUDGED.get(corner, ())
                if a == "-" and b == "-":
                    continue
                if a == "-" or b == "-":
                    if judged:
                        failures.append("%s %s %s %s %s: timed in the %s only (view %s, netlist %s)" % (
                            level, mode, corner, check, port, "view" if b == "-" else "netlist", a, b))
                    continue
                diff = float(a) - float(b)
                key = (group, check)
                entry = worst.setdefault(key, {"ports": 0, "high": None, "low": None})
                entry["ports"] += 1
                if entry["high"] is None or diff > entry["high"][0]:
                    entry["high"] = (diff, port, float(a), float(b))
                if entry["low"] is None or diff < entry["low"][0]:
                    entry["low"] = (diff, port, float(a), float(b))
                if judged and (diff > args.optimistic or diff < -args.pessimistic):
                    failures.append("%s %s %s %s %s: view %+.1f ps, netlist %+.1f ps, difference %+.1f ps" % (
                        level, mode, corner, check, port, float(a), float(b), diff))
        for (group, check), entry in sorted(worst.items()):
            judged = check in JUDGED.get(corner, ())
            high, low = entry["high"], entry["low"]
            table.append((level, mode, corner, group, check, entry["ports"], high, low, judged))

    lines = []
    for level, mode, corner, group, check, ports, high, low, judged in table:
        lines.append("%-12s %-5s %-2s %-24s %-5s %4d ports  most optimistic %+6.1f (%s: view %+.1f, netlist %+.1f)"
                     "  most pessimistic %+6.1f (%s)%s" % (
                         level, mode, corner, group, check, ports, high[0], high[1], high[2], high[3], low[0], low[1],
                         "" if judged else "  not judged"))
    for line in lines:
        print("views correlation: " + line)
    if args.table:
        with open(args.table, "w") as file:
            file.write("Generated by scripts/correlate_views.py: the view's slack less the netlist's, in ps, worst "
                       "port of each interface\n\n")
            for line in lines:
                file.write("    " + line + "\n")
    for failure in failures[:200]:
        print("views correlation: FAIL " + failure)
    if len(failures) > 200:
        print("views correlation: FAIL and %d more" % (len(failures) - 200))
    if failures:
        print("views correlation: FAIL, %d ports outside %+.0f/%+.0f ps in %d sessions" % (
            len(failures), args.optimistic, -args.pessimistic, len(args.folders)))
        sys.exit(1)
    print("views correlation: PASS, every port within %+.0f/%+.0f ps in %d sessions" % (
        args.optimistic, -args.pessimistic, len(args.folders)))


if __name__ == "__main__":
    main()

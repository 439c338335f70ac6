#!/usr/bin/env python3
"""The partition's power at the top against its own sign-off.

The top's sign-off gives each copy of the partition the power that the top's configuration names under
[power] macro_mw, since this release of the sign-off gives a hardened block no power of its own at the top. If the
partition's own sign-off power rises past that figure, the top's power and drop are understated with nothing else to
show it. This check reads the partition's sign-off report of the same build (its GDS must be the build's, by the
report's own input hash) and fails when the report's power_mw exceeds the figure, or when either can't be read.

    check_block_power.py --report build/signoff/exb_bankport/report.json --config signoff/exb_top.toml \\
        --block exb_bankport [--gds build/exb_bankport/final/exb_bankport.gds]
"""
import argparse
import hashlib
import json
import sys
import tomllib


def fail(msg):
    print("block power: FAIL, " + msg)
    sys.exit(1)


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--report", required=True, help="the partition's sign-off report.json")
    ap.add_argument("--config", required=True, help="the top's sign-off configuration")
    ap.add_argument("--block", required=True, help="the partition's name")
    ap.add_argument("--gds", help="the build's GDS of the partition, which the report must have read")
    args = ap.parse_args()

    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as err:
        fail("can't read the partition's sign-off report %s: %s" % (args.report, err))
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        fail("%s gives no power_mw" % args.report)
    if args.gds:
        inputs = report.get("inputs", {})
        seen = [digest for path, digest in inputs.items() if path.endswith("/%s.gds" % args.block)]
        if not seen:
            fail("%s names no GDS of %s among its inputs" % (args.report, args.block))
        try:
            digest = hashlib.sha256(open(args.gds, "rb").read()).hexdigest()
        except OSError as err:
            fail("can't read %s: %s" % (args.gds, err))
        if digest not in seen:
            fail("%s was run on another GDS than %s" % (args.report, args.gds))

    try:
        config = tomllib.load(open(args.config, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as err:
        fail("can't read %s: %s" % (args.config, err))
    figure = config.get("power", {}).get("macro_mw", {}).get(args.block)
    if not isinstance(figure, (int, float)):
        fail("%s gives %s no power.macro_mw" % (args.config, args.block))

    if power > figure:
        fail("%s's sign-off power %.2f mW exceeds the %.2f mW that %s gives each copy at the top"
             % (args.block, power, figure, args.config))
    print("block power: PASS, %s's sign-off power %.2f mW is within the %.2f mW that %s gives each copy at the top"
          % (args.block, power, figure, args.config))


if __name__ == "__main__":
    main()

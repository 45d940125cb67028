#!/usr/bin/env python3
"""Static drop under load, summed over both levels"""

import argparse
import json
import math
import re
import sys

RAILS = ("VDD", "VSS")
LEVELS = ("partition", "top")
HEADER = ["net", "points", "power_mw", "worst_mv", "worst_pct", "instance", "x_um", "y_um"]


def fail(reason):
    print(f"ir_load_sum: FAIL {reason}")
    sys.exit(1)


class Parser(argparse.ArgumentParser):
    def error(self, message):
        fail(message)


parser = Parser(description="Compare each level's drop under load with its sign-off run, check that the drop "
                            "scales with the power, and add both levels' drops per rail.")
parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LEVEL", "SCALE", "REPORT"),
                    help="ir_load.txt of flow/ir_load.tcl for a level (partition or top) at a scale")
parser.add_argument("--signoff", nargs=2, action="append", required=True, metavar=("LEVEL", "REPORT"),
                    help="report.json of the level's sign-off run")
parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
parser.add_argument("--scale", type=float, required=True, help="scale whose summed drop is held to the limit")
parser.add_argument("--limit", type=float, required=True, help="summed drop per rail in %% of the supply")
parser.add_argument("--match", type=float, default=1.0,
                    help="largest difference from the sign-off run's drop at scale 1, in %% of that drop")
parser.add_argument("--linear", type=float, default=0.1,
                    help="largest difference of a drop from the scale times the drop at scale 1, in %%")
arguments = parser.parse_args()


# Read the worst drop per rail of one run
def run_drops(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path} does not begin with the header {' '.join(HEADER)}")
    drops = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER) or fields[0] not in RAILS or fields[0] in drops:
                raise ValueError
            values = [float(fields[index]) for index in (2, 3, 4)]
            if not all(math.isfinite(value) and value >= 0 for value in values) or int(fields[1]) <= 0:
                raise ValueError
        except ValueError:
            fail(f"unparsed line {number} of {path}: {line!r}")
        drops[fields[0]] = {"power_mw": values[0], "mv": values[1], "pct": values[2], "at": fields[5]}
    if set(drops) != set(RAILS):
        fail(f"{path} gives drops for {sorted(drops)}, not VDD and VSS")
    return drops


# Read each rail's drop from the ir check of a sign-off report
def signoff_drops(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.eE+-]+)\s*%", item.get("text", ""))
        if not value:
            fail(f"unparsed drop of {match.group(1)} in {path}: {item.get('text')!r}")
        drops[match.group(1)] = float(value.group(1))
    if set(drops) != set(RAILS):
        fail(f"{path} gives drops for {sorted(drops)}, not VDD and VSS")
    return drops


runs = {}
for level, scale_text, path in arguments.run:
    if level not in LEVELS:
        fail(f"level {level} is neither partition nor top")
    try:
        scale = float(scale_text)
    except ValueError:
        fail(f"scale {scale_text!r} of {path} is not a number")
    print(f"ir_load_sum: reading {path}")
    runs[(level, scale)] = run_drops(path)
signoff = {}
for level, path in arguments.signoff:
    if level not in LEVELS:
        fail(f"level {level} is neither partition nor top")
    print(f"ir_load_sum: reading {path}")
    signoff[level] = signoff_drops(path)
for level in LEVELS:
    for scale in (1.0, arguments.scale):
        if (level, scale) not in runs:
            fail(f"no run of the {level} at {scale:g} times the power")
    if level not in signoff:
        fail(f"no sign-off report of the {level}")

failed = False

# Compare the runs at the workload's own power with sign-off
for level in LEVELS:
    for rail in RAILS:
        own = runs[(level, 1.0)][rail]
        reference = signoff[level][rail]
        difference = 100 * (own["pct"] - reference) / reference
        verdict = "ok" if abs(difference) <= arguments.match else "FAIL"
        failed |= verdict == "FAIL"
        print(f"ir_load_sum: {verdict:4} {level} {rail} at 1: {own['mv']:.3f} mV ({own['pct']:.4f}%), "
              f"sign-off {1e3 * arguments.supply * reference / 100:.3f} mV ({reference:.4f}%), "
              f"{difference:+.2f}% (at most {arguments.match:g}%)")

# Check that the drop scales with the power
for level in LEVELS:
    for rail in RAILS:
        base = runs[(level, 1.0)][rail]
        scaled = runs[(level, arguments.scale)][rail]
        power_ratio = scaled["power_mw"] / base["power_mw"]
        drop_ratio = scaled["mv"] / base["mv"]
        deviation = 100 * (drop_ratio / arguments.scale - 1)
        verdict = "ok" if abs(deviation) <= arguments.linear and abs(power_ratio / arguments.scale - 1) < 1e-6 else "FAIL"
        failed |= verdict == "FAIL"
        print(f"ir_load_sum: {verdict:4} {level} {rail} at {arguments.scale:g}: {scaled['mv']:.3f} mV "
              f"({scaled['pct']:.4f}%) at {scaled['power_mw']:.2f} mW, {drop_ratio:.5f} times the drop at "
              f"{base['power_mw']:.2f} mW, {deviation:+.3f}% (at most {arguments.linear:g}%)")

# Add both levels per rail
for rail in RAILS:
    partition = runs[("partition", arguments.scale)][rail]["pct"]
    top = runs[("top", arguments.scale)][rail]["pct"]
    total = partition + top
    verdict = "ok" if total <= arguments.limit else "FAIL"
    failed |= verdict == "FAIL"
    print(f"ir_load_sum: {verdict:4} {rail} at {arguments.scale:g} times the power: partition {partition:.3f}% + "
          f"top {top:.3f}% = {total:.3f}% ({1e3 * arguments.supply * total / 100:.2f} mV, "
          f"at most {arguments.limit:g}%)")
print("ir_load_sum: FAIL" if failed else "ir_load_sum: PASS")
sys.exit(1 if failed else 0)

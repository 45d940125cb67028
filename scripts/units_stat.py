#!/usr/bin/env python3
"""Cells by unit"""

import argparse
import re
import sys


def fail(reason):
    print(f"units_stat: FAIL {reason}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Count a synthesis's cells by unit from Yosys's hierarchy statistics.")
parser.add_argument("stat", help="output of 'stat -top' on a netlist with its hierarchy kept")
parser.add_argument("--top", required=True)
parser.add_argument("--blackbox", action="append", default=[], help="module kept as a black box, not counted")
parser.add_argument("--flat-cells", type=int, help="cells of the flat synthesis, black boxes included, for the comparison")
arguments = parser.parse_args()

# Read the hierarchy table
print(f"units_stat: reading {arguments.stat}")
try:
    lines = open(arguments.stat).read().splitlines()
except OSError as error:
    fail(str(error))
try:
    start = lines.index("=== design hierarchy ===")
except ValueError:
    fail("no design hierarchy section")
rows = []
row_pattern = re.compile(r"^ *(\d+) +([-0-9.E+]+)( +)(\S+)$")
for line in lines[start + 1:]:
    if line.strip().startswith(("+", "|")) or not line.strip():
        if rows:
            break
        continue
    match = row_pattern.match(line)
    if not match:
        fail(f"unparsed line in the hierarchy table: {line!r}")
    rows.append((len(match.group(3)), int(match.group(1)), match.group(4)))
if not rows or rows[0][2] != arguments.top:
    fail(f"the hierarchy table does not start at {arguments.top}")

# Read the black boxes at the top
blackboxes = 0
local = False
for line in lines:
    if line == f"=== {arguments.top} ===":
        local = True
    elif local and line.startswith("==="):
        break
    elif local:
        for module in arguments.blackbox:
            match = re.match(rf"^ +(\d+) +- +{re.escape(module)}$", line)
            if match:
                blackboxes += int(match.group(1))
if arguments.blackbox and blackboxes == 0:
    fail(f"no instance of {', '.join(arguments.blackbox)} at the top")

# Group the units below the top by module, the name's indent giving the depth
top_indent, total, _ = rows[0]
child_indent = min((indent for indent, _, _ in rows[1:]), default=None)
if child_indent is None:
    fail("no unit below the top")
groups = {}
for indent, count, name in rows[1:]:
    if indent != child_indent:
        continue
    module = name.split("$")[0]
    instances, cells = groups.get(module, (0, 0))
    groups[module] = (instances + 1, cells + count)
in_units = sum(cells for _, cells in groups.values())
own = total - in_units - blackboxes

# Report
print(f"units_stat: {'unit':<24} {'instances':>9} {'cells':>8} {'share':>7}")
counted = total - blackboxes
for module, (instances, cells) in sorted(groups.items(), key=lambda item: -item[1][1]):
    print(f"units_stat: {module:<24} {instances:>9} {cells:>8} {100.0 * cells / counted:>6.1f}%")
print(f"units_stat: {arguments.top + ' own logic':<24} {1:>9} {own:>8} {100.0 * own / counted:>6.1f}%")
print(f"units_stat: {'total':<24} {'':>9} {counted:>8}")
if arguments.blackbox:
    print(f"units_stat: not counted: {blackboxes} instances of {', '.join(arguments.blackbox)}")
if arguments.flat_cells:
    flat = arguments.flat_cells - blackboxes
    print(f"units_stat: flat synthesis {flat} cells, {100.0 * (flat - counted) / counted:+.1f}% against this count")
if own < 0:
    fail(f"the units hold more cells than the top ({in_units} against {total})")
print("units_stat: done")

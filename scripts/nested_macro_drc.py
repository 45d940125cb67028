#!/usr/bin/env python3
"""Read the top's M4.W.3 markers against the wheel macros' supply pins.

The wheel macro (fakeregfile_128x64) is one of the kit's black boxes: it has
a LEF and no layout. At the partition level the sign-off DRC draws its LEF
pins into the layout, so the partition's M4 via pads that land on the
macro's 96 nm supply stripes merge with them. At the top, where the macro
sits inside the partition's GDS, it draws nothing there, and each pad is
judged alone: its 96 nm vertical edge breaks M4.W.3 (an even multiple of
the 24 nm minimum width).

This check stands in for that part of the top's DRC: it reads the markers
of the rule in the sign-off run's list, places every wheel macro at the top
through the partitions' and the macros' placements in the two DEFs, and
passes only if each marker's edge lies strictly inside one of the macros'
M4 supply pin rectangles of the kit's LEF, where the drawn pin would make
it an inner edge. Any other marker, an unparsed line, a missing file or no
marker of the rule at all fails.
"""

import argparse
import re
import sys

DBU_TOLERANCE = 0.0005


def fail(message):
    print(f"nested_macro_drc: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def def_units(text, path):
    match = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        fail(f"no UNITS DISTANCE MICRONS in {path}")
    return float(match.group(1))


def def_components(path, master):
    """Placements of one master in a DEF: name, x, y (um), orientation."""
    text = read_text(path)
    units = def_units(text, path)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"no COMPONENTS section in {path}")
    placements = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[2] != master:
            continue
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            fail(f"unparsed placement of {words[1]} in {path}")
        placements.append((words[1], int(match.group(1)) / units, int(match.group(2)) / units, match.group(3)))
    return placements


def lef_macro(path, name):
    """Size and M4 supply pin rectangles of one macro in a LEF."""
    text = read_text(path)
    block = re.search(rf"^MACRO {re.escape(name)}\b(.*?)^END {re.escape(name)}\b", text, re.M | re.S)
    if not block:
        fail(f"no macro {name} in {path}")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", block.group(1))
    if not size:
        fail(f"no SIZE of {name} in {path}")
    rects = []
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", block.group(1), re.M | re.S):
        if not re.search(r"USE (POWER|GROUND) ;", pin.group(2)):
            continue
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M4":
                rects.append(tuple(float(value) for value in words[1:5]))
    return float(size.group(1)), float(size.group(2)), rects


def place(rect, width, height, x, y, orient):
    """Place a rectangle of a cell (width x height) at a DEF location and orientation."""
    x1, y1, x2, y2 = rect
    if orient == "N":
        corners = (x1, y1, x2, y2)
    elif orient == "FN":
        corners = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        corners = (x1, height - y2, x2, height - y1)
    elif orient == "S":
        corners = (width - x2, height - y2, width - x1, height - y1)
    else:
        fail(f"orientation {orient} is not handled")
    return (corners[0] + x, corners[1] + y, corners[2] + x, corners[3] + y)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--violations", required=True, help="the sign-off DRC run's marker list")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--partition", default="ecs_partition")
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--rule", default="M4.W.3")
    args = parser.parse_args()

    partition_width, partition_height, _ = lef_macro(args.partition_lef, args.partition)
    macro_width, macro_height, macro_rects = lef_macro(args.macro_lef, args.macro)
    if not macro_rects:
        fail(f"no M4 supply pin in {args.macro} of {args.macro_lef}")
    partitions = def_components(args.top_def, args.partition)
    macros = def_components(args.partition_def, args.macro)
    if not partitions or not macros:
        fail(f"{len(partitions)} partitions in the top, {len(macros)} macros in the partition")

    # Every macro's M4 supply pins in the top's coordinates
    pins = []
    for _, mx, my, morient in macros:
        for rect in macro_rects:
            in_partition = place(rect, macro_width, macro_height, mx, my, morient)
            for _, px, py, porient in partitions:
                pins.append(place(in_partition, partition_width, partition_height, px, py, porient))

    markers = 0
    outside = []
    for number, line in enumerate(read_text(args.violations).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 5:
            fail(f"unparsed line {number} of {args.violations}: {line}")
        if words[0] != args.rule:
            continue
        try:
            x1, y1, x2, y2 = (float(value) for value in words[1:])
        except ValueError:
            fail(f"unparsed line {number} of {args.violations}: {line}")
        markers += 1
        inside = any(
            min(x1, x2) > r[0] + DBU_TOLERANCE and max(x1, x2) < r[2] - DBU_TOLERANCE
            and min(y1, y2) >= r[1] - DBU_TOLERANCE and max(y1, y2) <= r[3] + DBU_TOLERANCE
            for r in pins)
        if not inside:
            outside.append(line)

    print(f"nested_macro_drc: {len(partitions)} partitions, {len(macros)} wheel macros each, "
          f"{len(pins)} M4 supply pin rectangles at the top")
    if markers == 0:
        fail(f"no {args.rule} marker in {args.violations}")
    if outside:
        for line in outside[:10]:
            print(f"nested_macro_drc: outside every supply pin: {line}")
        fail(f"{len(outside)} of {markers} {args.rule} markers lie outside the wheel macros' supply pins")
    print(f"nested_macro_drc: PASS all {markers} {args.rule} markers lie inside the wheel macros' M4 supply pins")


if __name__ == "__main__":
    main()

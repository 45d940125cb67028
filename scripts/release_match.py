#!/usr/bin/env python3
"""Release match: hold a rebuilt release's views to the checksums of its record."""

import argparse
import hashlib
import pathlib
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    entries = []
    for number, line in enumerate(pathlib.Path(args.record).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or len(fields[1]) < 16:
            print(f"release_match: FAIL {args.record} line {number} is not file, checksum and view")
            return 1
        entries.append(fields)
    if not entries:
        print(f"release_match: FAIL {args.record} lists no views")
        return 1

    failed = 0
    lines = []
    for name, expected, view in entries:
        path = pathlib.Path(args.build) / name
        if not path.is_file():
            print(f"release_match: {name} is missing")
            failed += 1
            continue
        found = digest(path)
        verdict = "equal" if found.startswith(expected) else "DIFFERENT"
        print(f"release_match: {name} ({view}) {found[:16]} against {expected[:16]}: {verdict}")
        if verdict != "equal":
            failed += 1
        lines.append(f"{name}\t{found}\n")
    if failed:
        print(f"release_match: FAIL {failed} of {len(entries)} views differ from the record or are missing")
        return 1
    pathlib.Path(args.out).write_text("".join(lines))
    print(f"release_match: PASS all {len(entries)} views equal the record")
    return 0


if __name__ == "__main__":
    sys.exit(main())

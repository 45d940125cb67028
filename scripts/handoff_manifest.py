#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import mmap
import os
import re
import subprocess
import sys
import tempfile

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "mbist")
COLUMNS = ("file", "kind", "corner", "mode", "bytes", "sha256", "target", "source")


class Wrong(Exception):
    pass


def expected_views(design):
    views = [(f"{design}.gds", "gds", "-", "-"), (f"{design}.lef", "lef", "-", "-")]
    views += [(f"{design}_{corner}.lib", "liberty", corner, "-") for corner in CORNERS]
    views += [
        (f"{design}.v", "netlist", "-", "-"),
        (f"{design}.spef", "spef", ",".join(CORNERS), "-"),
        (f"{design}.def", "def", "-", "-"),
        (f"{design}.odb", "odb", "-", "-"),
    ]
    views += [(f"{design}_{mode}.sdc", "sdc", "-", mode) for mode in MODES]
    return views


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def text_head(path, size=1 << 16):
    with open(path, "rb") as handle:
        return handle.read(size).decode("utf-8", "replace")


def check_gds(path, design, cells):
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[:4] != b"\x00\x06\x00\x02":
            raise Wrong("no GDSII HEADER record at the start")
        end = data.rfind(b"\x00\x04\x04\x00")
        if end < 0 or data[end + 4:].strip(b"\x00"):
            raise Wrong("no ENDLIB record at the end")
        for cell in [design] + cells:
            name = cell.encode()
            if len(name) % 2:
                name += b"\x00"
            record = (len(name) + 4).to_bytes(2, "big") + b"\x06\x06" + name
            if data.find(record) < 0:
                raise Wrong(f"no structure {cell}")


def check_lef(path, design):
    text = open(path, errors="replace").read()
    match = re.search(rf"^\s*MACRO\s+{re.escape(design)}\s*$(.*?)^\s*END\s+{re.escape(design)}\s*$", text, re.M | re.S)
    if not match:
        raise Wrong(f"no MACRO {design}")
    body = match.group(1)
    if not re.search(r"^\s*SIZE\s+[0-9.]+\s+BY\s+[0-9.]+\s*;", body, re.M):
        raise Wrong(f"MACRO {design} has no SIZE")
    if not re.search(r"^\s*PIN\s+\S+", body, re.M):
        raise Wrong(f"MACRO {design} has no PIN")
    if not re.search(r"^\s*END\s+LIBRARY\s*$", text, re.M):
        raise Wrong("no END LIBRARY")


def check_liberty(path, design, corner):
    text = open(path, errors="replace").read()
    library = re.search(r"^\s*library\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M)
    if not library:
        raise Wrong("no library group")
    if not library.group(1).endswith(f"_{corner}"):
        raise Wrong(f"library {library.group(1)} is not the {corner} corner's")
    cell = re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(design)}\"?\s*\)\s*\{{", text, re.M)
    if not cell:
        raise Wrong(f"no cell {design}")
    if not re.search(r"^\s*(pin|bus)\s*\(", text[cell.end():], re.M):
        raise Wrong(f"cell {design} has no pin")


def check_netlist(path, design):
    text = open(path, errors="replace").read()
    if not re.search(rf"^module\s+{re.escape(design)}\s*\(", text, re.M):
        raise Wrong(f"no module {design}")
    if not re.search(r"^endmodule", text, re.M):
        raise Wrong("no endmodule")


def check_spef(path, design):
    head = text_head(path)
    if not head.startswith("*SPEF"):
        raise Wrong("no *SPEF header")
    if not re.search(rf'^\*DESIGN\s+"{re.escape(design)}"', head, re.M):
        raise Wrong(f"*DESIGN is not {design}")
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data.find(b"\n*D_NET ") < 0:
            raise Wrong("no *D_NET")


def check_def(path, design):
    head = text_head(path)
    if not re.search(rf"^DESIGN\s+{re.escape(design)}\s*;", head, re.M):
        raise Wrong(f"no DESIGN {design}")
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data.find(b"\nEND DESIGN") < 0:
            raise Wrong("no END DESIGN")


def check_odb(path, design):
    with open(path, "rb") as handle:
        if handle.read(8) != b"EHTABDAN":
            raise Wrong("not an OpenROAD database")
    # Read the database in OpenROAD, because its block name is not at a fixed place in the file
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "block.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {{{os.path.abspath(path)}}}\nputs \"block [[ord::get_db_block] getName]\"\n")
        try:
            run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                 capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Wrong(f"OpenROAD could not read it: {error}")
    block = re.search(r"^block (\S+)$", run.stdout, re.M)
    if run.returncode or not block:
        raise Wrong(f"OpenROAD could not read it (exit {run.returncode})")
    if block.group(1) != design:
        raise Wrong(f"block is {block.group(1)}, not {design}")


def check_sdc(path, design):
    text = open(path, errors="replace").read()
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if words and words[0] in ("source", "read_sdc", "include"):
            raise Wrong(f"line {number} reads another file: {line.strip()}")
    if not re.search(rf"^current_design\s+{re.escape(design)}\s*$", text, re.M):
        raise Wrong(f"no current_design {design}")
    if not re.search(r"^set_units\s", text, re.M):
        raise Wrong("no set_units")
    if not re.search(r"^create_clock\s", text, re.M):
        raise Wrong("no create_clock")


def same_but_date(first, second):
    with open(first, "rb") as one, open(second, "rb") as two:
        while True:
            a, b = one.readline(), two.readline()
            if a.startswith(b"*DATE") and b.startswith(b"*DATE"):
                continue
            if a != b:
                return False
            if not a:
                return True


def signoff_notes(kind, path, signoff_dir):
    if not signoff_dir:
        return ""
    if kind == "spef":
        copies = [os.path.join(signoff_dir, "parasitics", f"{corner}.spef") for corner in CORNERS]
        missing = [copy for copy in copies if not os.path.isfile(copy)]
        if missing:
            return f"; not compared with sign-off's extraction, {missing[0]} is absent"
        if all(same_but_date(path, copy) for copy in copies):
            return f"; the same as sign-off's SS, TT and FF extraction in {signoff_dir}/parasitics apart from *DATE"
        return f"; DIFFERS from sign-off's extraction in {signoff_dir}/parasitics"
    if kind == "odb":
        copy = os.path.join(signoff_dir, "layout", "final.odb")
        if not os.path.isfile(copy):
            return f"; not compared with sign-off's database, {copy} is absent"
        if sha256(copy) == sha256(path):
            return f"; the same as the database of the sign-off run in {signoff_dir}"
        return f"; DIFFERS from the database of the sign-off run in {signoff_dir}"
    return ""


def write_level(arguments):
    design = arguments.design
    origins = {name: (target, source) for name, target, source in arguments.origin}
    rows = []
    failures = 0
    print(f"handoff_manifest: {design} in {arguments.dir}", flush=True)
    for name, kind, corner, mode in expected_views(design):
        path = os.path.join(arguments.dir, name)
        try:
            if name not in origins:
                raise Wrong("no make target recorded for it")
            if os.path.islink(path):
                raise Wrong("is a link, not a copy")
            if not os.path.isfile(path):
                raise Wrong("missing")
            size = os.path.getsize(path)
            if size == 0:
                raise Wrong("empty")
            if kind == "gds":
                check_gds(path, design, arguments.gds_cell)
            elif kind == "lef":
                check_lef(path, design)
            elif kind == "liberty":
                check_liberty(path, design, corner)
            elif kind == "netlist":
                check_netlist(path, design)
            elif kind == "spef":
                check_spef(path, design)
            elif kind == "def":
                check_def(path, design)
            elif kind == "odb":
                check_odb(path, design)
            elif kind == "sdc":
                check_sdc(path, design)
        except (Wrong, OSError, ValueError) as error:
            print(f"handoff_manifest: FAIL {name}: {error}", flush=True)
            failures += 1
            continue
        target, source = origins[name]
        source += signoff_notes(kind, path, arguments.signoff_dir)
        digest = sha256(path)
        rows.append((name, kind, corner, mode, str(size), digest, target, source))
        print(f"handoff_manifest: {name} {kind} {size} bytes, sha256 {digest[:12]}", flush=True)
    extra = sorted(set(os.listdir(arguments.dir)) - {row[0] for row in rows} - {os.path.basename(arguments.out)}
                   - {view[0] for view in expected_views(design)})
    for name in extra:
        print(f"handoff_manifest: FAIL {name}: not a view of the hand-off", flush=True)
        failures += 1
    if failures:
        print(f"handoff_manifest: FAIL {failures} of the views of {design}, no manifest written", flush=True)
        return 1
    write_table(arguments.out, COLUMNS, rows)
    print(f"handoff_manifest: wrote {arguments.out}, {len(rows)} views", flush=True)
    return 0


def write_table(path, columns, rows):
    if any("\t" in field or "\n" in field for row in rows for field in row):
        raise SystemExit("handoff_manifest: FAIL a field holds a tab or a line break")
    temporary = path + ".part"
    with open(temporary, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    os.replace(temporary, path)


def write_whole(arguments):
    rows = []
    failures = 0
    root = os.path.dirname(os.path.abspath(arguments.out))
    for manifest in arguments.manifest:
        folder = os.path.dirname(os.path.abspath(manifest))
        level = os.path.basename(folder)
        print(f"handoff_manifest: checking {manifest} again", flush=True)
        with open(manifest) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if tuple(header) != COLUMNS:
                print(f"handoff_manifest: FAIL {manifest}: unparsed header", flush=True)
                failures += 1
                continue
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(COLUMNS):
                    print(f"handoff_manifest: FAIL {manifest} line {number}: unparsed", flush=True)
                    failures += 1
                    continue
                entry = dict(zip(COLUMNS, fields))
                path = os.path.join(folder, entry["file"])
                relative = os.path.relpath(path, root)
                if not os.path.isfile(path) or os.path.getsize(path) != int(entry["bytes"]) or sha256(path) != entry["sha256"]:
                    print(f"handoff_manifest: FAIL {relative}: changed since {manifest} was written", flush=True)
                    failures += 1
                    continue
                rows.append((level, relative) + tuple(fields[1:]))
        path = os.path.abspath(manifest)
        rows.append((level, os.path.relpath(path, root), "manifest", "-", "-", str(os.path.getsize(path)),
                     sha256(path), "handoff", "scripts/handoff_manifest.py"))
    if failures:
        print(f"handoff_manifest: FAIL {failures} entries, no manifest written", flush=True)
        return 1
    write_table(arguments.out, ("level",) + COLUMNS, rows)
    print(f"handoff_manifest: wrote {arguments.out}, {len(rows)} files", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check a hand-off folder and write its manifest.")
    commands = parser.add_subparsers(dest="command", required=True)
    level = commands.add_parser("level", help="one level's folder")
    level.add_argument("--design", required=True)
    level.add_argument("--dir", required=True)
    level.add_argument("--out", required=True)
    level.add_argument("--origin", nargs=3, action="append", default=[], metavar=("FILE", "TARGET", "SOURCE"))
    level.add_argument("--gds-cell", action="append", default=[], help="another structure the GDS must hold")
    level.add_argument("--signoff-dir", help="a sign-off run of the level, to compare the SPEF and database with")
    whole = commands.add_parser("whole", help="the whole hand-off, from the levels' manifests")
    whole.add_argument("--out", required=True)
    whole.add_argument("manifest", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "level":
        if not os.path.isdir(arguments.dir):
            print(f"handoff_manifest: FAIL {arguments.dir} is not a folder", flush=True)
            return 1
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        return write_level(arguments)
    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    return write_whole(arguments)


if __name__ == "__main__":
    sys.exit(main())

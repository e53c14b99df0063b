#!/usr/bin/env python3
"""Count instances of the withdrawn macro in every netlist, DEF, database and GDS under a folder.

A file that can't be read, and a folder with nothing to check, fail the check.
"""

import argparse
import os
import shlex
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_files  # noqa: E402

WITHDRAWN = "fakeram_256x64"
NETLIST_ENDINGS = (".v", ".v.gz", ".vg")
DEF_ENDINGS = (".def", ".def.gz")
DATABASE_ENDINGS = (".odb",)
GDS_ENDINGS = (".gds", ".gds.gz", ".gds2")

DATABASE_SCRIPT = """
read_db {path}
set block [ord::get_db_block]
set total 0
set withdrawn 0
foreach inst [$block getInsts] {{
    incr total
    if {{[[$inst getMaster] getName] eq "{macro}"}} {{ incr withdrawn }}
}}
puts "DATABASE_INSTANCES $total"
puts "DATABASE_WITHDRAWN $withdrawn"
"""


def netlist_count(path):
    total = 0
    withdrawn = 0
    for _module, cell, _instance in layout_files.verilog_instances(path):
        total += 1
        withdrawn += cell == WITHDRAWN
    return total, withdrawn


def def_count(path):
    layout = layout_files.Def(path)
    if "COMPONENTS" not in layout.sections:
        raise ValueError("no COMPONENTS section")
    return len(layout.components), sum(c["master"] == WITHDRAWN for c in layout.components)


def database_count(path, readers):
    """Read a database with the first of the readers that can; the layout tool and the open one differ in schema."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DATABASE_SCRIPT.format(path=os.path.abspath(path), macro=WITHDRAWN))
    faults = []
    try:
        for reader in readers:
            run = subprocess.run(shlex.split(reader) + [script.name], capture_output=True, text=True, timeout=1800)
            figures = {}
            for line in run.stdout.splitlines():
                words = line.split()
                if len(words) == 2 and words[0].startswith("DATABASE_") and words[1].isdigit():
                    figures[words[0]] = int(words[1])
            if run.returncode == 0 and len(figures) == 2:
                return figures["DATABASE_INSTANCES"], figures["DATABASE_WITHDRAWN"]
            last = (run.stderr or run.stdout).strip().splitlines()[-2:]
            faults.append(f"{reader.split()[0]} (exit {run.returncode}): {' | '.join(last)}")
    finally:
        os.unlink(script.name)
    raise ValueError("no reader could read it: " + "; ".join(faults))


def gds_count(path):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(path)
    total = 0
    withdrawn = 0
    target = layout.cell(WITHDRAWN)
    for cell in layout.each_cell():
        for instance in cell.each_inst():
            size = instance.size() if instance.is_regular_array() else 1
            total += size
            if target is not None and instance.cell_index == target.cell_index():
                withdrawn += size
    return total, withdrawn


def kind_of(name):
    for kind, endings in (("netlist", NETLIST_ENDINGS), ("def", DEF_ENDINGS), ("database", DATABASE_ENDINGS),
                          ("gds", GDS_ENDINGS)):
        if name.endswith(endings):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("roots", nargs="+", help="folders or files to search")
    parser.add_argument("--reader", action="append", default=[],
                        help="command that runs a Tcl script with read_db (repeatable; default: $PNR_CMD, then openroad)")
    parser.add_argument("--skip", action="append", default=[],
                        help="folder names not to enter (a sign-off run's copies, say)")
    args = parser.parse_args()
    readers = args.reader or [command for command in (os.environ.get("PNR_CMD"), "openroad -no_splash -exit") if command]

    files = []
    for root in args.roots:
        if os.path.isfile(root):
            files.append(root)
            continue
        if not os.path.isdir(root):
            print(f"FAIL {root}: no such file or folder")
            return 1
        # A link back to a folder already read (a patched copy's build link)
        # is not entered again.
        seen = set()
        for folder, subfolders, names in os.walk(root, followlinks=True):
            real = os.path.realpath(folder)
            if real in seen:
                subfolders[:] = []
                continue
            seen.add(real)
            subfolders[:] = sorted(d for d in subfolders if d not in args.skip
                                   and os.path.realpath(os.path.join(folder, d)) not in seen)
            files += [os.path.join(folder, name) for name in sorted(names)]

    checked = 0
    failed = 0
    for path in files:
        kind = kind_of(path)
        if kind is None:
            continue
        try:
            if kind == "netlist":
                total, withdrawn = netlist_count(path)
            elif kind == "def":
                total, withdrawn = def_count(path)
            elif kind == "database":
                total, withdrawn = database_count(path, readers)
            else:
                total, withdrawn = gds_count(path)
        except Exception as error:  # an unreadable file is a failure, never a pass
            print(f"FAIL {path}: unreadable {kind}: {error}")
            failed += 1
            continue
        checked += 1
        if withdrawn:
            print(f"FAIL {path}: {withdrawn} instances of {WITHDRAWN} among {total}")
            failed += 1
        else:
            print(f"ok   {path}: 0 instances of {WITHDRAWN} among {total}")

    if checked + failed == 0:
        print(f"FAIL nothing to check under {' '.join(args.roots)}")
        return 1
    print(f"withdrawn macro: {checked} files read, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

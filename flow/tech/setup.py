#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

WITHDRAWN = "fakeram_256x64"
CORNERS = ("SS", "TT", "FF")
FLAVOURS = ("R", "L", "SL")      # RVT and LVT ahead of SLVT
LIB_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}


def kit_folder():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = Path(flow_home) / "platforms" / "asap7"
    if not (folder / "lef").is_dir():
        sys.exit(f"tech: no ASAP7 platform in {folder}")
    return folder


def copy_view(source, target):
    opener = gzip.open if source.suffix == ".gz" else open
    with opener(source, "rb") as stream:
        data = stream.read()
    if not target.exists() or target.read_bytes() != data:
        target.write_bytes(data)
    return target


def withdrawn_in(paths):
    pattern = re.compile(rf"(MACRO\s+{WITHDRAWN}\b|cell\s*\(\s*\"?{WITHDRAWN}\"?\s*\))")
    found = []
    for path in map(Path, paths):
        if path.stem == WITHDRAWN or pattern.search(path.read_text(errors="replace")):
            found.append(str(path))
    return found


def check_list(list_file):
    paths = [line.strip() for line in Path(list_file).read_text().splitlines() if line.strip()]
    if not paths:
        sys.exit(f"tech: memory list {list_file} is empty")
    missing = [path for path in paths if not Path(path).is_file()]
    if missing:
        sys.exit(f"tech: memory list names missing files: {' '.join(missing)}")
    found = withdrawn_in(paths)
    if found:
        sys.exit(f"tech: withdrawn macro {WITHDRAWN} is in the memory list: {' '.join(found)}")
    print(f"tech: {len(paths)} memory views in {list_file}, {WITHDRAWN} absent")


def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/tech")
    parser.add_argument("--check-only", metavar="LIST", help="check an existing memory list and stop")
    arguments = parser.parse_args()

    if arguments.check_only:
        check_list(arguments.check_only)
        return

    kit = kit_folder()
    out = Path(arguments.out).resolve()
    for folder in ("lib", "lef", "memory"):
        (out / folder).mkdir(parents=True, exist_ok=True)

    # CELL VIEWS
    tech_lef = copy_view(kit / "lef" / "asap7_tech_1x_201209.lef", out / "lef" / "asap7_tech_1x_201209.lef")
    cell_lefs = []
    for flavour in FLAVOURS:
        name = f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"
        cell_lefs.append(copy_view(kit / "lef" / name, out / "lef" / name))
    cell_libs = {corner: [] for corner in CORNERS}
    for corner in CORNERS:
        for flavour in FLAVOURS:
            for group, date in LIB_GROUPS.items():
                name = f"asap7sc7p5t_{group}_{flavour}VT_{corner}_nldm_{date}.lib"
                source = kit / "lib" / "NLDM" / name
                if not source.exists():
                    source = source.with_name(name + ".gz")
                cell_libs[corner].append(copy_view(source, out / "lib" / name))

    # MEMORY VIEWS
    memory_lefs, memory_libs = [], []
    for lef in sorted((kit / "lef").glob("fake*.lef")):
        name = lef.stem
        lib = kit / "lib" / "NLDM" / f"{name}.lib"
        if name == WITHDRAWN or not lib.exists():
            continue
        memory_lefs.append(copy_view(lef, out / "memory" / f"{name}.lef"))
        memory_libs.append(copy_view(lib, out / "memory" / f"{name}.lib"))
    stale = out / "memory" / f"{WITHDRAWN}.lef", out / "memory" / f"{WITHDRAWN}.lib"
    for path in stale:
        path.unlink(missing_ok=True)

    memory_list = out / "memories.txt"
    write_if_changed(memory_list, "".join(f"{path}\n" for path in memory_lefs + memory_libs))
    check_list(memory_list)

    # LISTS FOR MAKE AND SCRIPTS
    settings = {
        "TECH_LEF": [tech_lef],
        "CELL_LEFS": cell_lefs,
        "MEMORY_LEFS": memory_lefs,
        "MEMORY_LIBS": memory_libs,
        "LIBS_SS": cell_libs["SS"],
        "LIBS_TT": cell_libs["TT"],
        "LIBS_FF": cell_libs["FF"],
        "PLATFORM_DIR": [kit],
    }
    make_text = "".join(f"{key} = {' '.join(map(str, value))}\n" for key, value in settings.items())
    tcl_text = "".join(f"set {key.lower()} {{{' '.join(map(str, value))}}}\n" for key, value in settings.items())
    write_if_changed(out / "tech.mk", make_text)
    write_if_changed(out / "tech.tcl", tcl_text)


if __name__ == "__main__":
    main()

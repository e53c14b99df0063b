#!/usr/bin/env python3
"""Run the view check on a small hand-written level, whole and with faults.

The level in tests/cases/views/view_case has a NAND gate and a flop. Its
typical and fast Liberty files, its fast SPEF and its GDS are made here, so
that the case needs no layout run. The whole case must pass, and each
damaged copy must fail with its own message, as must a top GDS whose
partition cell is empty.
"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "views" / "view_case"
LEVEL = "view_case"


def build_case(folder):
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(CASE, folder)
    slow = (folder / f"{LEVEL}_SS.lib").read_text()
    for corner in ("TT", "FF"):
        (folder / f"{LEVEL}_{corner}.lib").write_text(slow.replace(f"{LEVEL}_SS", f"{LEVEL}_{corner}"))
    shutil.copy(folder / f"{LEVEL}_SS.spef", folder / f"{LEVEL}_FF.spef")

    import klayout.db as kdb
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(LEVEL)
    cell.shapes(layout.layer(10, 0)).insert(kdb.Box(0, 0, 4320, 2160))
    layout.write(str(folder / f"{LEVEL}.gds"))


def list_files(folder):
    subprocess.run([sys.executable, str(ROOT / "flow" / "file_list.py"), str(folder)], check=True,
                   stdout=subprocess.DEVNULL)


def remove_pin(folder):
    path = folder / f"{LEVEL}_TT.lib"
    text = path.read_text()
    damaged = re.sub(r"\n    pin \(b\) \{.*?\n    \}", "", text, count=1, flags=re.S)
    assert damaged != text
    path.write_text(damaged)


def drop_net(folder):
    path = folder / f"{LEVEL}_FF.spef"
    text = path.read_text()
    damaged = re.sub(r"\n\*D_NET \*5 .*?\*END\n", "\n", text, count=1, flags=re.S)
    assert damaged != text
    path.write_text(damaged)


def delete_sdc(folder):
    (folder / f"{LEVEL}_shift.sdc").unlink()


def change_netlist(folder):
    path = folder / f"{LEVEL}.v"
    path.write_text(path.read_text().replace("n1", "n2"))


# name, damage, whether the list is written after it, message the check must print
CASES = [
    ("whole", None, True, None),
    ("pin_removed", remove_pin, True, r"lib_TT: ports differ from the netlist: 1 missing \['b'\]"),
    ("net_unannotated", drop_net, True, r"view_case_FF\.spef: 1 drivers with loads"),
    ("file_missing", delete_sdc, True, r"view_case_shift\.sdc is missing"),
    ("file_changed", change_netlist, False, r"view_case\.v differs from its sum"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reader", required=True)
    parser.add_argument("--tech-tcl", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    failed = 0
    for name, damage, relist, message in CASES:
        folder = work / name / LEVEL
        build_case(folder)
        if damage and not relist:
            list_files(folder)
            damage(folder)
        else:
            if damage:
                damage(folder)
            list_files(folder)
        run = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_views.py"), "--reader", arguments.reader,
                              "--tech-tcl", arguments.tech_tcl, "--work", str(work / name / "logs"), str(folder)],
                             capture_output=True, text=True)
        output = run.stdout + run.stderr
        print(f"-- {name}: exit {run.returncode}")
        print("\n".join("   " + line for line in output.splitlines()))
        if message is None:
            good = run.returncode == 0
        else:
            good = run.returncode != 0 and re.search(message, output) is not None
        print(f"{'ok  ' if good else 'FAIL'} {name}: {'passes' if message is None else 'fails as it must'}"
              if good else f"FAIL {name}: exit {run.returncode}, expected {'0' if message is None else message}")
        failed += not good
    # A top whose partition cell was never filled from the partition's GDS.
    import klayout.db as kdb
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_views
    layout = kdb.Layout()
    top = layout.create_cell("view_top")
    part = layout.create_cell(LEVEL)
    top.insert(kdb.CellInstArray(part.cell_index(), kdb.Trans()))
    top.shapes(layout.layer(10, 0)).insert(kdb.Box(0, 0, 10000, 10000))
    path = work / "gds_unmerged.gds"
    layout.write(str(path))
    faults = check_views.check_gds(path, "view_top", [LEVEL])
    good = any("is empty, so its layout was not merged" in fault for fault in faults)
    print(f"-- gds_unmerged: {faults}")
    print(f"{'ok  ' if good else 'FAIL'} gds_unmerged: {'fails as it must' if good else 'passed an empty cell'}")
    failed += not good

    print(f"view check test: {len(CASES) + 1} cases, {failed} wrong")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

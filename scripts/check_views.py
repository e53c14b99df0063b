#!/usr/bin/env python3
"""Read back each level's hand-off views and compare their ports.

Each folder holds one level's views, named after the folder: LEVEL.gds,
LEVEL.lef, LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib, LEVEL.v,
LEVEL_SS.spef, LEVEL_FF.spef, LEVEL_func.sdc, LEVEL_shift.sdc and the list
files.txt. A missing file, a sum or size that differs from the list, a view
that the reader can't read, an unannotated net with loads beyond the limit,
or a port set that differs between the LEF, each Liberty file and the
netlist fails the check. A level whose netlist instantiates another level
given on the command line is linked against that level's LEF and slow
Liberty, and that level's cell must carry layout in this level's GDS.
"""

import argparse
import hashlib
import re
import shlex
import subprocess
import sys
import tempfile
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
SPEF_CORNERS = ("SS", "FF")
MODES = ("func", "shift")

# Adders' unused carry outputs and a few buffers left without loads have
# no wire to annotate, so only drivers with loads count. Any of those
# without parasitics fails.
UNANNOTATED_LIMIT = 0

VIEW_SCRIPT = """
source {tech_tcl}
read_lef $tech_lef
proc fail {{step message}} {{ puts "VIEW_FAIL $step [string map [list "\\n" " | "] $message]" }}
set out [open {ports} w]

if {{[catch {{read_lef {lef}}} message]}} {{ fail lef $message }}
set master [[ord::get_db] findMaster {level}]
if {{$master eq "NULL"}} {{
  fail lef "no macro {level}"
}} else {{
  foreach term [$master getMTerms] {{
    if {{[$term getSigType] in {{POWER GROUND}}}} continue
    puts $out "lef [$term getName]"
  }}
}}

foreach {{corner path library}} {{{libraries}}} {{
  if {{[catch {{read_liberty $path}} message]}} {{ fail lib_$corner $message; continue }}
  set cell [get_lib_cells -quiet $library/{level}]
  if {{[llength $cell] == 0}} {{ fail lib_$corner "no cell {level} in library $library"; continue }}
  foreach pin [get_lib_pins -quiet $library/{level}/*] {{ puts $out "lib_$corner [get_name $pin]" }}
}}
close $out
puts "VIEW_DONE"
"""

LINK_SCRIPT = """
source {tech_tcl}
proc fail {{step message}} {{ puts "VIEW_FAIL $step [string map [list "\\n" " | "] $message]" }}
read_lef $tech_lef
foreach path $cell_lefs {{ read_lef $path }}
foreach path $memory_lefs {{ if {{[file rootname [file tail $path]] in {{{macros}}}}} {{ read_lef $path }} }}
foreach path {{{level_lefs}}} {{ read_lef $path }}
foreach path $libs_ss {{ read_liberty $path }}
foreach path $memory_libs {{ if {{[file rootname [file tail $path]] in {{{macros}}}}} {{ read_liberty $path }} }}
foreach path {{{level_libs}}} {{ read_liberty $path }}

if {{[catch {{read_verilog {netlist}; link_design {level}}} message]}} {{
  fail netlist $message
  puts "VIEW_DONE"
  exit
}}
set out [open {ports} w]
foreach port [get_ports *] {{ puts $out "netlist [get_name $port]" }}
close $out

# Drivers without parasitics, leaving out those whose net has no load. A
# second SPEF would only add to the first, so each session reads one.
set corner {corner}
if {{[catch {{read_spef {spef}}} message]}} {{
  fail spef_$corner $message
}} else {{
  with_output_to_variable report {{ report_parasitic_annotation -report_unannotated }}
  set count 0
  set partial 0
  if {{![regexp {{Found (\\d+) unannotated drivers}} $report -> count]}} {{ fail spef_$corner "no annotation report" }}
  regexp {{Found (\\d+) partially unannotated drivers}} $report -> partial
  set loaded 0
  set names {{}}
  foreach line [split $report "\\n"] {{
    set name [string trim $line]
    if {{$name eq "" || [string match Found* $name]}} continue
    set pin [get_pins -quiet $name]
    if {{[llength $pin] == 0}} {{ set pin [get_ports -quiet $name] }}
    set net [get_nets -quiet -of_objects $pin]
    if {{[llength $net] == 0}} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {{[llength $loads] + [llength $outputs] == 0}} continue
    incr loaded
    if {{[llength $names] < 5}} {{ lappend names $name }}
  }}
  puts "VIEW_SPEF $corner $count $partial $loaded $names"
}}

foreach {{mode path}} {{{constraints}}} {{
  if {{[catch {{read_sdc $path}} message]}} {{ fail sdc_$mode $message; continue }}
  puts "VIEW_SDC $mode [llength [all_clocks]]"
}}
puts "VIEW_DONE"
"""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expected_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in SPEF_CORNERS]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    return names


def library_name(path):
    with open(path, errors="replace") as stream:
        for line in stream:
            match = re.match(r'\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                return match.group(1)
    return None


def run_reader(reader, text, work, name):
    script = work / f"{name}.tcl"
    script.write_text(text)
    try:
        run = subprocess.run(shlex.split(reader) + [str(script)], capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        return [f"{name}: the reader did not run: {error}"], []
    output = run.stdout + run.stderr
    (work / f"{name}.log").write_text(output)
    faults = []
    lines = output.splitlines()
    for line in lines:
        if line.startswith("VIEW_FAIL "):
            faults.append(f"{name}: {line[len('VIEW_FAIL '):]}")
        elif re.match(r"\s*(\[ERROR|ERROR:|Error:|Error )", line):
            faults.append(f"{name}: {line.strip()}")
    if run.returncode != 0:
        faults.append(f"{name}: the reader exited with {run.returncode}")
    if "VIEW_DONE" not in lines:
        faults.append(f"{name}: the reader stopped before the end ({' | '.join(lines[-2:])})")
    return faults, lines


def read_ports(path):
    ports = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            view, _, name = line.partition(" ")
            ports.setdefault(view, set()).add(name)
    return ports


def check_list(folder, level):
    faults = []
    listing = folder / "files.txt"
    if not listing.is_file():
        return ["files.txt is missing"]
    listed = {}
    for number, line in enumerate(listing.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 3 or not words[1].isdigit():
            faults.append(f"files.txt line {number} is not 'sum size name'")
            continue
        listed[words[2]] = (words[0], int(words[1]))
    for name in expected_files(level):
        if name not in listed:
            faults.append(f"files.txt does not list {name}")
    for name, (digest, size) in sorted(listed.items()):
        path = folder / name
        if not path.is_file():
            faults.append(f"{name} is listed but missing")
        elif path.stat().st_size != size:
            faults.append(f"{name} is {path.stat().st_size} bytes, the list says {size}")
        elif sha256(path) != digest:
            faults.append(f"{name} differs from its sum in files.txt")
    return faults


def check_gds(path, level, sub_levels):
    try:
        import klayout.db as kdb
    except ImportError as error:
        return [f"{path.name}: no GDS reader ({error})"]
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except Exception as error:  # an unreadable GDS fails
        return [f"{path.name}: unreadable: {error}"]
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        faults.append(f"{path.name}: top cells {tops}, expected [{level}]")
    for name in sub_levels:
        cell = layout.cell(name)
        if cell is None:
            faults.append(f"{path.name}: no cell {name}")
        elif cell.is_empty():
            faults.append(f"{path.name}: cell {name} is empty, so its layout was not merged")
    return faults


def instantiated(netlist, names):
    found = set()
    pattern = re.compile(r"^\s*(" + "|".join(re.escape(name) for name in names) + r")\s+\S+\s*\(", re.M)
    if names:
        found = set(pattern.findall(netlist.read_text(errors="replace")))
    return sorted(found)


def check_level(folder, arguments, levels, work):
    level = folder.name
    print(f"== {level} ({folder})")
    faults = []
    missing = [name for name in expected_files(level) if not (folder / name).is_file()]
    for name in missing:
        faults.append(f"{name} is missing")
    list_faults = check_list(folder, level)
    faults += list_faults
    if not list_faults:
        print("   files.txt: every file present, with its size and sum")
    if missing:
        return faults

    others = {name: path for name, path in levels.items() if name != level}
    sub_levels = instantiated(folder / f"{level}.v", list(others))
    gds_faults = check_gds(folder / f"{level}.gds", level, sub_levels)
    faults += gds_faults
    if not gds_faults:
        print(f"   {level}.gds: top cell {level}" + "".join(f", {name} merged" for name in sub_levels))

    libraries = []
    for corner in CORNERS:
        path = folder / f"{level}_{corner}.lib"
        name = library_name(path)
        if name is None:
            faults.append(f"{path.name}: no library group")
            continue
        libraries += [corner, str(path), name]
    view_ports = work / f"{level}_view_ports.txt"
    view_faults, _ = run_reader(arguments.reader, VIEW_SCRIPT.format(
        tech_tcl=arguments.tech_tcl, ports=view_ports, level=level, lef=folder / f"{level}.lef",
        libraries=" ".join(libraries)), work, f"{level}_views")
    faults += view_faults

    link_ports = work / f"{level}_netlist_ports.txt"
    lines = []
    for corner in SPEF_CORNERS:
        link_faults, link_lines = run_reader(arguments.reader, LINK_SCRIPT.format(
            tech_tcl=arguments.tech_tcl, ports=link_ports, level=level, macros=" ".join(arguments.macros),
            level_lefs=" ".join(str(others[name] / f"{name}.lef") for name in sub_levels),
            level_libs=" ".join(str(others[name] / f"{name}_SS.lib") for name in sub_levels),
            netlist=folder / f"{level}.v", corner=corner, spef=folder / f"{level}_{corner}.spef",
            constraints=" ".join(f"{mode} {folder / f'{level}_{mode}.sdc'}" for mode in MODES)),
            work, f"{level}_link_{corner}")
        faults += link_faults
        lines += link_lines

    spef_seen = set()
    sdc_seen = set()
    for line in lines:
        words = line.split()
        if words[:1] == ["VIEW_SPEF"]:
            corner, total, partial, loaded = words[1], int(words[2]), int(words[3]), int(words[4])
            spef_seen.add(corner)
            print(f"   {level}_{corner}.spef: {total} drivers unannotated, {loaded} of them with loads, {partial} partly")
            if loaded > UNANNOTATED_LIMIT or partial:
                faults.append(f"{level}_{corner}.spef: {loaded} drivers with loads and {partial} partly without "
                              f"parasitics, limit {UNANNOTATED_LIMIT} ({' '.join(words[5:])})")
        elif words[:1] == ["VIEW_SDC"] and words[1] not in sdc_seen:
            sdc_seen.add(words[1])
            print(f"   {level}_{words[1]}.sdc: read, {words[2]} clocks")
            if int(words[2]) == 0:
                faults.append(f"{level}_{words[1]}.sdc: no clock")
    for corner in SPEF_CORNERS:
        if corner not in spef_seen and not any(f"spef_{corner}" in fault for fault in faults):
            faults.append(f"{level}_{corner}.spef: no annotation figure")

    ports = read_ports(view_ports)
    ports.update(read_ports(link_ports))
    reference = ports.get("netlist")
    if not reference:
        faults.append("the netlist gave no ports")
    else:
        print(f"   {level}.v: {len(reference)} ports")
        for view in ["lef"] + [f"lib_{corner}" for corner in CORNERS]:
            names = ports.get(view, set())
            if not names:
                faults.append(f"{view}: no pins read")
                continue
            only_view = sorted(names - reference)
            only_netlist = sorted(reference - names)
            if only_view or only_netlist:
                faults.append(f"{view}: ports differ from the netlist: {len(only_netlist)} missing "
                              f"{only_netlist[:5]}, {len(only_view)} extra {only_view[:5]}")
            else:
                print(f"   {view}: {len(names)} pins, equal to the netlist")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+", help="one folder of views a level")
    parser.add_argument("--reader", required=True, help="command that runs a Tcl script in the router")
    parser.add_argument("--tech-tcl", required=True, help="the technology set-up with the LEF and Liberty lists")
    parser.add_argument("--macro", action="append", default=[], dest="macros",
                        help="a memory macro that the netlists instantiate (repeatable)")
    parser.add_argument("--work", help="folder for the scripts and logs (default: a temporary one)")
    arguments = parser.parse_args()

    folders = [Path(folder) for folder in arguments.folders]
    levels = {folder.name: folder.resolve() for folder in folders}
    work_root = Path(arguments.work) if arguments.work else Path(tempfile.mkdtemp(prefix="check_views_"))
    work_root.mkdir(parents=True, exist_ok=True)
    if not Path(arguments.tech_tcl).is_file():
        print(f"FAIL the technology set-up {arguments.tech_tcl} is missing")
        return 1

    failed = 0
    for folder in folders:
        if not folder.is_dir():
            print(f"FAIL {folder}: no such folder")
            failed += 1
            continue
        faults = check_level(folder.resolve(), arguments, levels, work_root.resolve())
        for fault in faults:
            print(f"FAIL {folder.name}: {fault}")
        print(f"{'FAIL' if faults else 'ok  '} {folder.name}: {len(faults)} faults")
        failed += bool(faults)
    print(f"hand-off views: {len(folders)} levels read, {failed} failed, logs in {work_root}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

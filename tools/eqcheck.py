#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path


def tech_lists(tech_tcl):
    lists = {}
    for line in Path(tech_tcl).read_text().splitlines():
        match = re.match(r"set (\w+) \{(.*)\}$", line)
        if match:
            lists[match[1]] = match[2].split()
    return lists


def without_ports(netlist, ports, target):
    # A port taken off the netlist stays as a wire, so its drivers keep a net.
    text = Path(netlist).read_text()
    header_end = text.index(");")
    header = text[:header_end]
    for port in ports:
        header = re.sub(rf"\s*\b{re.escape(port)}\b\s*,", "", header)
        header = re.sub(rf",\s*\b{re.escape(port)}\b(\s*)$", r"\1", header)
    body = text[header_end:]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", body, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck: netlist {netlist} declares output {port} {count} times")
    Path(target).write_text(header + body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl-list", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--tech-tcl", required=True)
    parser.add_argument("--flavours", default="R L")
    parser.add_argument("--macros", default="fakeram7_128x64")
    parser.add_argument("--work", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", default="6")
    parser.add_argument("--wall", default="900")
    arguments = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder,
    # so it runs in the real folder with its inputs one level below.
    work = Path(os.path.realpath(arguments.work))
    inputs = work / "in"
    if work.exists():
        shutil.rmtree(work)
    inputs.mkdir(parents=True)

    lists = tech_lists(arguments.tech_tcl)
    libs = [os.path.realpath(lib) for lib in lists["libs_ss"]
            if any(f"_{flavour}VT_" in Path(lib).name for flavour in arguments.flavours.split())]
    libs += [os.path.realpath(lib) for lib in lists["memory_libs"] if Path(lib).stem in arguments.macros.split()]

    root = Path.cwd()
    sources = [str(root / line.strip()) for line in Path(arguments.rtl_list).read_text().splitlines()
               if line.strip() and not line.strip().startswith(("#", "//"))]

    # REFERENCE
    reference = [os.environ.get("GATESYN", "gatesyn"), "ref", "--top", arguments.design, "--threads", arguments.threads,
                 "-o", str(inputs / "ref.v"), "--findings", str(inputs / "findings.txt")]
    for lib in libs:
        reference += ["--lib", lib]
    for port in arguments.remove_port:
        reference += ["--remove-port", port]
    result = subprocess.run(reference + sources, cwd=work)
    if result.returncode != 0:
        sys.exit(f"eqcheck: the reference failed with exit {result.returncode}")

    # gatesyn ref asks for dont_care where its findings name an x. The x that
    # remain come from if-chains whose unreached arm the reader fills with x,
    # behind a select that never picks it.
    findings = (inputs / "findings.txt").read_text().splitlines()
    x_kinds = ("x", "undriven", "full_case", "parallel_case")
    x_findings = [line for line in findings if line.split(" ", 1)[0] in x_kinds]
    golden_x = "dont_care" if x_findings else "free"
    for line in x_findings:
        print(f"eqcheck: reference finding '{line}', so golden_x is dont_care")

    # CANDIDATE
    without_ports(arguments.netlist, arguments.remove_port, inputs / "net.v")
    shutil.copytree(os.path.realpath(arguments.stages), inputs / "stages")

    # JOB
    constants = ", ".join(item.replace("=", ": ") for item in arguments.constant)
    clocks = ", ".join(f"'{clock}'" for clock in arguments.clock)
    job = "\n".join([
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.design}'",
        f"verilog_design2_top: '{arguments.design}'",
        f"liberty_files: [{', '.join(repr(lib) for lib in libs)}]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        f"constants: {{{constants}}}",
        "hints: ['in/stages']",
        "ignored_cells: ['TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_L']",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
        "",
    ])
    (work / "job.yaml").write_text(job)

    result = subprocess.run([os.environ.get("EQCHECK", "eqcheck"), "--config", "job.yaml"], cwd=work)
    print(f"eqcheck: exit {result.returncode} (0 equivalent, 1 not equivalent, 2 no answer)")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()

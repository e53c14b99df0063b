#!/usr/bin/env python3
"""Property proofs that the refill victim needs no check of an empty register 2.

Two jobs, both on the RTL with tb/formal/victim_check.sv bound into it:

  bank   itp_bank alone. The victim without the check equals the bank's own in
         every state that reset reaches, for every input sequence in which a
         merge is granted only with a match (an assumption); and that state
         (registers 0 and 1 filled, register 2 empty) is reachable (a cover).
  table  itp_table with its macros free. Each bank's merge grant comes with its
         merge, which discharges the bank job's assumption.

Each job passes only if SymbiYosys ends with PASS for every task and the
prepared model holds exactly the named properties, so that a job whose
properties were dropped can't pass. --substitute changes one line of an RTL
copy (for the failure cases in tests/cases/victim_proof); --expect fail then
passes only if the proof fails on the named assertion.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

JOBS = {
    "bank": {
        "top": "itp_bank",
        "rtl": ["rtl/itp_clock_gate.sv", "rtl/itp_bank.sv"],
        "asserts": ["victim_equal"],
        "assumes": ["grant_needs_match"],
        "covers": ["two_filled"],
        "models": ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/formal/victim_check.sv"],
        "tasks": {"prove": ("mode prove", "abc pdr"), "cover": ("mode cover\ndepth 12", "smtbmc yices")},
    },
    "table": {
        "top": "itp_table",
        "rtl": ["rtl/itp_clock_gate.sv", "rtl/itp_sram.sv", "rtl/itp_fold.sv", "rtl/itp_set_update.sv",
                "rtl/itp_update_queue.sv", "rtl/itp_bank.sv", "rtl/itp_table.sv"],
        "asserts": ["grant_has_match"],
        "assumes": [],
        "covers": [],
        "models": ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/formal/fakeram7_128x64_free.sv", "tb/formal/victim_check.sv",
                   "tb/formal/grant_check.sv"],
        "tasks": {"prove": ("mode prove", "abc pdr")},
    },
}

def copy_sources(job, work, substitute):
    """Copies the job's sources into work/src, with one line changed if asked."""
    source_dir = work / "src"
    source_dir.mkdir(parents=True)
    names = []
    changed = False
    for path in job["rtl"] + job["models"]:
        text = (ROOT / path).read_text()
        if substitute and path == substitute[0]:
            count = text.count(substitute[1])
            if count != 1:
                sys.exit(f"prove_victim: '{substitute[1]}' occurs {count} times in {path}, not once")
            text = text.replace(substitute[1], substitute[2])
            changed = True
        (source_dir / Path(path).name).write_text(text)
        names.append(Path(path).name)
    if substitute and not changed:
        sys.exit(f"prove_victim: {substitute[0]} is not a source of this job")
    return names


def write_job(job, names, work):
    """The SymbiYosys file: only the job's own named properties stay."""
    keep_asserts = " ".join(f"n:*{name}" for name in job["asserts"])
    keep_assumes = " ".join(f"n:*{name}" for name in job["assumes"]) or "n:__none__"
    keep_covers = " ".join(f"n:*{name}" for name in job["covers"]) or "n:__none__"
    tasks = job["tasks"]
    lines = ["[tasks]", *tasks, "", "[options]"]
    for task, (options, _) in tasks.items():
        lines += [f"{task}: {option}" for option in options.splitlines()]
    lines += ["multiclock on", "", "[engines]"]
    lines += [f"{task}: {engine}" for task, (_, engine) in tasks.items()]
    lines += [
        "",
        "[script]",
        f"read_slang {' '.join(names)} --top {job['top']}",
        f"prep -top {job['top']}",
        f"chformal -assert -remove t:$check t:$assert %u {keep_asserts} %d",
        f"chformal -assume -remove t:$check t:$assume %u {keep_assumes} %d",
        f"chformal -cover -remove t:$check t:$cover %u {keep_covers} %d",
        "",
        "[files]",
        *[f"src/{name}" for name in names],
        "",
    ]
    (work / "job.sby").write_text("\n".join(lines))


def properties(model):
    """Named formal cells of a prepared model, by kind."""
    found = {"assert": [], "assume": [], "cover": []}
    text = model.read_text()
    for match in re.finditer(r"^\s*cell \$(assert|assume|cover) (\S+)$", text, re.M):
        found[match[1]].append(match[2].split(".")[-1])
    for match in re.finditer(r"^\s*cell \$check (\S+)$(.*?)^\s*end$", text, re.M | re.S):
        flavor = re.search(r'parameter \\FLAVOR "(\w+)"', match[2])
        if flavor and flavor[1] in found:
            found[flavor[1]].append(match[1].split(".")[-1])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("job", choices=sorted(JOBS))
    parser.add_argument("--work", required=True, help="a folder of its own; emptied first")
    parser.add_argument("--substitute", help="a file of three lines: RTL path, old text, new text")
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the whole job")
    args = parser.parse_args()
    job = JOBS[args.job]

    substitute = None
    if args.substitute:
        lines = Path(args.substitute).read_text().splitlines()
        lines = [line for line in lines if not line.startswith("#")]
        if len(lines) != 3:
            sys.exit(f"prove_victim: {args.substitute} needs three lines besides comments, has {len(lines)}")
        substitute = lines

    work = Path(os.path.realpath(args.work))
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    names = copy_sources(job, work, substitute)
    write_job(job, names, work)

    try:
        result = subprocess.run(["sby", "-f", "job.sby"], cwd=work, capture_output=True, text=True,
                                timeout=args.timeout)
        log = result.stdout + result.stderr
    except FileNotFoundError:
        print(f"FAIL victim proof {args.job}: sby is not on the path")
        return 1
    except subprocess.TimeoutExpired:
        print(f"FAIL victim proof {args.job}: no answer within {args.timeout} s")
        return 1
    (work / "sby.log").write_text(log)

    # Every task must have run on the model that holds the job's properties.
    failures = []
    statuses = {}
    for task in job["tasks"]:
        done = re.findall(rf"\[job_{task}\] DONE \((\w+), rc=(\d+)\)", log)
        statuses[task] = done[-1][0] if done else "NONE"
        model = work / f"job_{task}" / "model" / "design_prep.il"
        if not model.exists():
            failures.append(f"task {task} wrote no prepared model")
            continue
        found = properties(model)
        # A prove task keeps the asserts and a cover task the covers; both keep the assumptions.
        kinds = (("assert", "asserts"), ("assume", "assumes")) if task == "prove" else (("cover", "covers"), ("assume", "assumes"))
        for kind, key in kinds:
            if sorted(set(found[kind])) != sorted(job[key]):
                failures.append(f"task {task} holds {kind}s {sorted(set(found[kind]))}, not {job[key]}")
    failed_asserts = sorted(set(re.findall(r"Assert failed in \S+: (\S+)", log)))

    summary = ", ".join(f"{task} {status}" for task, status in statuses.items())
    if failures:
        print(f"FAIL victim proof {args.job}: " + "; ".join(failures))
        return 1
    if args.expect == "pass":
        if all(status == "PASS" for status in statuses.values()):
            reached = f", covers reached {job['covers']}" if job["covers"] else ""
            print(f"PASS victim proof {args.job}: {summary}; asserts {job['asserts']}, assumes {job['assumes']}{reached}")
            return 0
        print(f"FAIL victim proof {args.job}: {summary}; failed {failed_asserts}; log {work / 'sby.log'}")
        return 1
    named = [name for name in failed_asserts if name.split(".")[-1] in job["asserts"]]
    if statuses.get("prove") == "FAIL" and named:
        print(f"PASS victim proof {args.job} fails as expected on {args.substitute}: {summary}; failed {named}")
        return 0
    print(f"FAIL victim proof {args.job} was to fail on {args.substitute}, but ended {summary}")
    return 1


if __name__ == "__main__":
    sys.exit(main())

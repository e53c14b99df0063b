#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^DLL|^DHL")
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_CELL = re.compile(r"^(BUF|HB|ICG)")
PARTITION = "itp_table"
SHIFT_PERIOD_NS = 10
EXTRA_BITS = 256              # random bits beyond the longest chain

LEVEL_CHAINS = {"itp_table": {chain: "core_clk" for chain in range(4)},
                "nikau_itp": {**{chain: "core_clk" for chain in range(16)}, 16: "apb_clk"}}


class Level:
    """Loads, drivers and ports of one module, for tracing."""

    def __init__(self, module):
        self.module = module
        self.loads = {}
        self.driver = {}
        for cell, name, pins in module.instances:
            for pin, net in pins.items():
                if pin in ("Y", "QN", "Q", "GCLK") or re.match(r"^(scan_out|rs_|up_credit)", pin):
                    self.driver[net] = (cell, name, pin)
                else:
                    self.loads.setdefault(net, []).append((cell, name, pin))
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append(("=", target, "A"))
            self.driver[target] = ("=", source, "Y")
        self.pins = {name: pins for _cell, name, pins in module.instances}
        self.outputs = {}
        for port in module.ports:
            if module.direction[port] == "output" and port == "scan_out":
                for bit in module.bits(port):
                    self.outputs.setdefault(bit, []).append(bit)

    def next_links(self, net):
        """Scan endpoints reached from a net through buffers, inverters and lockup latches."""
        found = []
        stack = [(net, 0, [])]
        seen = set()
        while stack:
            net, inversions, latches = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.outputs.get(net, []):
                found.append(("port", port, inversions, latches))
            for cell, name, pin in self.loads.get(net, []):
                if cell == "=":
                    stack.append((name, inversions, latches))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inversions, latches))
                elif cell == PARTITION and pin.startswith("scan_in["):
                    found.append(("partition", (name, pin), inversions, latches))
                elif PASS_THROUGH.match(cell) and pin == "A":
                    stack.append((self.pins[name]["Y"], inversions, latches))
                elif INVERTER.match(cell) and pin == "A":
                    stack.append((self.pins[name]["Y"], inversions + 1, latches))
                elif LATCH.match(cell) and pin == "D":
                    stack.append((self.pins[name]["Q"], inversions, latches + [name]))
        return found

    def clock_port(self, net):
        """The port that a clock net comes from, through the tree's buffers, inverters and gates.

        The tree builder may use inverter pairs. A clock pin reached through an odd number of inverters takes the
        port's falling edge, and is named as the port with '(inverted)', so that it never equals the plan's clock.
        """
        inversions = 0
        for _ in range(200):
            if net in self.module.direction or re.sub(r"\[\d+\]$", "", net) in self.module.direction:
                return net if inversions % 2 == 0 else f"{net} (inverted)"
            driver = self.driver.get(net)
            if driver is None:
                return None
            cell, name, _pin = driver
            if cell == "=":
                net = name
            elif CLOCK_CELL.match(cell):
                pins = self.pins[name]
                net = pins.get("CLK", pins.get("A"))
            elif INVERTER.match(cell):
                inversions += 1
                net = self.pins[name].get("A")
            else:
                return None
        return None


def trace(level, start_net, partitions, faults, label):
    """Follow one chain from its start net to a scan output port."""
    flops = []
    inversions = 0
    latches = []
    clocks = set()
    net = start_net
    while True:
        links = level.next_links(net)
        if len(links) != 1:
            faults.append(f"{label}: after {len(flops)} flops net {net} reaches {len(links)} scan endpoints "
                          f"({', '.join(str(link[1]) for link in links[:4])})")
            return None
        kind, where, link_inversions, link_latches = links[0]
        inversions += link_inversions
        latches += link_latches
        if kind == "port":
            return {"end": where, "flops": flops, "inversions": inversions, "latches": latches, "clocks": clocks}
        if kind == "flop":
            if where in flops:
                faults.append(f"{label}: flop {where} is reached twice")
                return None
            flops.append(where)
            inversions += 1
            clocks.add(level.clock_port(level.pins[where]["CLK"]))
            net = level.pins[where]["QN"]
            continue
        instance, pin = where
        chain = int(re.search(r"\[(\d+)\]", pin).group(1))
        inner = partitions.get(chain)
        if inner is None:
            faults.append(f"{label}: partition chain {chain} of {instance} has no trace")
            return None
        flops += [f"{instance}/{name}" for name in inner["flops"]]
        inversions += inner["inversions"]
        latches += [f"{instance}/{name}" for name in inner["latches"]]
        clocks.add(level.clock_port(level.pins[instance]["core_clk"]))
        net = level.pins[instance][f"scan_out[{chain}]"]


def chains_of(level, expected, partitions, faults):
    """Trace every chain of a level from its scan inputs."""
    chains = {}
    ports = level.module.bits("scan_in") if "scan_in" in level.module.direction else []
    if len(ports) != len(expected):
        faults.append(f"{level.module.name}: {len(ports)} scan inputs, the plan has {len(expected)} chains")
    for port in ports:
        chain = int(re.search(r"\[(\d+)\]", port).group(1))
        traced = trace(level, port, partitions, faults, f"{level.module.name} chain {chain}")
        if traced is None:
            continue
        if traced["end"] != f"scan_out[{chain}]":
            faults.append(f"{level.module.name} chain {chain}: ends at {traced['end']}")
        chains[chain] = traced
    return chains


def cell_models(folder, paths):
    """A run-time copy of the kit's cell models in every flavour of the netlist."""
    flavours = set()
    for path in paths:
        with open(path) as handle:
            flavours |= set(re.findall(r"_ASAP7_75t_(R|L|SL)\b", handle.read()))
    kit = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v")))
    kit.append(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell/empty.v"))
    if len(kit) < 6:
        raise FileNotFoundError("the kit's cell models are missing")
    text = ""
    for path in kit:
        with open(path) as handle:
            text += handle.read() + "\n"

    # The models have no delay, so whether a flop behind a deeper branch of
    # the tree takes its neighbour's old or new value would rest on the
    # simulator's event order. Every register output of the copy gets 10 ps,
    # which keeps shift order either way; hold is left to timing.
    def delayed(match):
        body = match.group(0)
        if match.group(1).startswith("ICG"):
            return body
        return re.sub(r"^(\s*)(buf|not)\s*\((Q|QN),", r"\1\2 #0.01 (\3,", body, flags=re.M)

    text = re.sub(r"^module\s+(\w+).*?^endmodule", delayed, text, flags=re.M | re.S)
    models = text
    for flavour in sorted(flavours - {"R"}):
        models += re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
    path = os.path.join(folder, "cells.v")
    with open(path, "w") as handle:
        handle.write(models)
    return path


BENCH = """`timescale 1ns/10ps
module scan_shift_tb;
  logic clock = 1'b0;
  logic [{last}:0] scan_in = '0;
  wire [{last}:0] scan_out;
  integer log;

  {top} dut (
{connections}
  );

  always #{half} clock = ~clock;

  // A new bit goes in at each falling edge, and scan_out is read just before the rising one.
  initial begin
    log = $fopen("{log}", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clock);
      scan_in = {width}'($urandom);
      #({half} - 0.1);
      $fwrite(log, "%0d %b %b\\n", cycle, scan_in, scan_out);
    end
    $fclose(log);
    $finish;
  end
endmodule
"""


def bench(folder, module, chains, cycles):
    fixed = {"core_clk": "clock", "apb_clk": "clock", "scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1",
             "core_rst_n": "1'b1", "apb_rst_n": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    lines = []
    for port in module.ports:
        if port in fixed:
            lines.append(f"    .{port}({fixed[port]})")
        elif module.direction[port] == "input":
            lines.append(f"    .{port}('0)")
        else:
            lines.append(f"    .{port}()")
    path = os.path.join(folder, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write(BENCH.format(top=module.name, last=chains - 1, width=chains, half=SHIFT_PERIOD_NS // 2,
                                  cycles=cycles, log=os.path.join(folder, "shift.txt"),
                                  connections=",\n".join(lines)))
    return path


def compare(rows, chain, length, inversions):
    """Mismatches and unknown bits of one chain; every bit from the chain's length on is judged."""
    flip = inversions % 2
    unknown = 0
    wrong = 0
    judged = 0
    first = None
    for cycle in range(length, len(rows)):
        sent = rows[cycle - length][0][chain]
        seen = rows[cycle][1][chain]
        judged += 1
        if seen not in "01":
            unknown += 1
        elif int(seen) != int(sent) ^ flip:
            wrong += 1
        else:
            continue
        if first is None:
            first = cycle
    return judged, wrong, unknown, first


def measured_length(rows, chain, inversions, longest):
    """The shift at which the recorded output first matches the input for the rest of the run."""
    flip = inversions % 2
    for shift in range(1, longest + 1):
        tail = [(rows[cycle - shift][0][chain], rows[cycle][1][chain]) for cycle in range(shift, len(rows))]
        if tail and all(seen in "01" and int(seen) == int(sent) ^ flip for sent, seen in tail):
            return shift
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift random bits through every scan chain of a final netlist.")
    parser.add_argument("level", help="the level's module (itp_table or nikau_itp)")
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then those of its partitions")
    parser.add_argument("--chains", type=int, help="chains that the level must have (default: the plan's)")
    parser.add_argument("--work", required=True, help="folder for the bench, models and logs")
    parser.add_argument("--simulator", required=True, help="command that runs a file list with a top module")
    parser.add_argument("--models", nargs="*", default=[], help="behavioural models of macros")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    faults = []

    # TRACE
    modules = netlist.read(args.netlists)
    if args.level not in modules:
        print(f"FAIL no module {args.level} in {' '.join(args.netlists)}")
        return 1
    expected = LEVEL_CHAINS.get(args.level, {})
    if args.chains is not None:
        expected = {chain: None for chain in range(args.chains)}
    partition_chains = {}
    if args.level != PARTITION and PARTITION in modules:
        partition_chains = chains_of(Level(modules[PARTITION]), LEVEL_CHAINS[PARTITION], {}, faults)
    level = Level(modules[args.level])
    chains = chains_of(level, expected, partition_chains, faults)

    scan_flops = sum(1 for cell, _name, _pins in level.module.instances if SCAN_FLOP.match(cell))
    partitions = sum(1 for cell, _name, _pins in level.module.instances if cell == PARTITION)
    if partitions:
        scan_flops += partitions * sum(1 for cell, _n, _p in modules[PARTITION].instances if SCAN_FLOP.match(cell))
    on_chains = sum(len(chain["flops"]) for chain in chains.values())
    if on_chains != scan_flops:
        faults.append(f"{args.level}: {scan_flops} scan flops, {on_chains} on the chains")
    for chain, traced in sorted(chains.items()):
        clock = expected.get(chain)
        if clock is not None and traced["clocks"] != {clock}:
            faults.append(f"chain {chain}: clocked by {sorted(map(str, traced['clocks']))}, the plan has {clock}")
    for fault in faults:
        print(f"FAIL {fault}")
    if not chains:
        print("FAIL no chain could be traced")
        return 1

    # SIMULATE
    longest = max(len(chain["flops"]) for chain in chains.values())
    cycles = longest + EXTRA_BITS
    files = [cell_models(args.work, args.netlists)] + args.models + args.netlists
    files.append(bench(args.work, level.module, max(expected) + 1 if expected else len(chains), cycles))
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    record = os.path.join(args.work, "shift.txt")
    if os.path.exists(record):
        os.remove(record)
    log = os.path.join(args.work, "simulation.log")
    with open(log, "w") as handle:
        run = subprocess.run(args.simulator.split() + [file_list, "scan_shift_tb"], stdout=handle,
                             stderr=subprocess.STDOUT, timeout=3600)
    if run.returncode != 0 or not os.path.exists(record):
        print(f"FAIL the simulation ended with exit {run.returncode}; see {log}")
        return 1
    rows = []
    with open(record) as handle:
        for line in handle:
            _cycle, sent, seen = line.split()
            rows.append((sent[::-1], seen[::-1]))
    if len(rows) != cycles:
        print(f"FAIL the simulation recorded {len(rows)} of {cycles} cycles")
        return 1

    # JUDGE
    failed = len(faults)
    for chain, traced in sorted(chains.items()):
        length = len(traced["flops"])
        judged, wrong, unknown, first = compare(rows, chain, length, traced["inversions"])
        measured = measured_length(rows, chain, traced["inversions"], longest + 8)
        text = (f"chain {chain}: {length} flops, {traced['inversions']} inversions, {len(traced['latches'])} latches, "
                f"clock {','.join(sorted(map(str, traced['clocks'])))}; {judged} bits judged, {wrong} wrong, "
                f"{unknown} unknown, measured length {measured}")
        if wrong or unknown or measured != length or judged < EXTRA_BITS:
            failed += 1
            print(f"FAIL {text}, first miss at cycle {first}")
        else:
            print(f"ok   {text}")
    print(f"scan shift {args.level}: {len(chains)} chains, {on_chains} flops, {failed} faults")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

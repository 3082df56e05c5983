#!/usr/bin/env python3
"""Scan shift check."""

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as reader  # noqa: E402

NAME = "scan_shift"
SYNC_FIRST = re.compile(r"(^|\.)u_\w*sync\w*\.(.*\.)?meta(\$|\[|$)")
MODULE = re.compile(r"^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule", re.MULTILINE | re.DOTALL)
ANSI_PORT = re.compile(r"\b(input|output|inout)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)")
PLAIN_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.MULTILINE)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(.*?);", re.MULTILINE)


def log(message):
    print(f"{NAME}: {message}", flush=True)


def finish(problem=None):
    if problem:
        print(f"CHECK {NAME} FAIL: {problem}", flush=True)
        sys.exit(1)
    print(f"CHECK {NAME} PASS", flush=True)
    sys.exit(0)


def run(command, timeout, output=None):
    """Run a tool, keeping its output in a file, and fail the check on error or timeout."""
    started = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout,
                                stdin=subprocess.DEVNULL)
    except FileNotFoundError:
        finish(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        finish(f"{os.path.basename(command[0])} ran out of its {timeout} s")
    if output:
        with open(output, "w") as handle:
            handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-15:]
        print("\n".join(f"  {line}" for line in tail), flush=True)
        finish(f"{os.path.basename(command[0])} exited with {result.returncode}")
    return result.stdout, time.monotonic() - started


def port_directions(header, body, ansi):
    ports = {}
    pattern = ANSI_PORT if ansi else PLAIN_PORT
    for direction, msb, lsb, name in pattern.findall(header if ansi else body):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[name] = (direction, width)
    return ports


def follower(body, ports):
    """Inversion parity of a one-input, one-output cell made only of assigns and NOTs, or None."""
    inputs = [name for name, (direction, _) in ports.items() if direction == "input"]
    outputs = [name for name, (direction, _) in ports.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or "always" in body:
        return None
    sources = {}
    for target, expression in ASSIGN.findall(body):
        match = re.fullmatch(r"(~?)\s*([\w$]+)", expression.strip())
        if not match:
            return None
        sources[target] = (match.group(2), match.group(1) == "~")
    net, parity = outputs[0], 0
    for _ in range(len(sources) + 1):
        if net == inputs[0]:
            return parity
        if net not in sources:
            return None
        net, inverted = sources[net]
        parity ^= inverted
    return None


def cell_models(libraries, icg_model, macro_models, work, used):
    """Behavioural models of the used cells from Liberty, with the project's clock gate and memories."""
    library_models = os.path.join(work, "liberty_cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
    script += f"write_verilog -noattr {library_models}\n"
    script_path = os.path.join(work, "liberty_cells.ys")
    with open(script_path, "w") as handle:
        handle.write(script)
    _, seconds = run(["yosys", "-q", "-s", script_path], 600, os.path.join(work, "yosys.log"))
    with open(library_models) as handle:
        found = {match.group(1): match for match in MODULE.finditer(handle.read())}
    log(f"{len(found)} cell models from {len(libraries)} Liberty files in {seconds:.1f} s")

    with open(icg_model) as handle:
        icg_text = handle.read()
    icg = MODULE.search(icg_text)
    if icg is None:
        finish(f"{icg_model} holds no module")
    macros = {}
    for path in macro_models:
        with open(path) as handle:
            match = MODULE.search(handle.read())
        if match is None:
            finish(f"{path} holds no module")
        macros[match.group(1)] = match

    texts, directions, followers, gates, missing = [], {}, {}, set(), []
    for cell, empty in sorted(used.items()):
        if cell in macros:
            match = macros[cell]
            directions[cell] = port_directions(match.group(2), match.group(3), True)
        elif cell.startswith("ICG"):
            # the project's gate model stands in for every clock gate flavour
            texts.append(icg.group(0).replace(icg.group(1), cell, 1))
            directions[cell] = port_directions(icg.group(2), icg.group(3), True)
            gates.add(cell)
        elif cell in found:
            match = found[cell]
            texts.append(match.group(0))
            directions[cell] = port_directions(match.group(2), match.group(3), False)
            parity = follower(match.group(3), directions[cell])
            if parity is not None:
                followers[cell] = parity
        elif empty:
            texts.append(f"module {cell}();\nendmodule")
            directions[cell] = {}
        else:
            missing.append(cell)
    if missing:
        finish(f"no model for {len(missing)} cell type(s): {' '.join(missing[:5])}")
    if not gates:
        log("note: the netlist has no clock gate")
    models = os.path.join(work, "cells.v")
    with open(models, "w") as handle:
        handle.write("\n\n".join(texts) + "\n")
    return models, directions, followers, gates


class Tracer:
    def __init__(self, wiring, followers, gates, scan_flop):
        self.wiring = wiring
        self.followers = followers
        self.gates = gates
        self.scan_flop = scan_flop

    def back(self, net, depth=0):
        """Source of a net through buffers and inverters: (kind, what, inversions)."""
        if net is None:
            return "open", None, 0
        source = self.wiring.driver.get(net)
        if source is None:
            return "open", net, 0
        owner, pin = source
        if owner in ("port", "constant"):
            return owner, pin, 0
        if owner.cell == self.scan_flop and pin == "QN":
            return "flop", owner, 0
        inputs = [name for name in owner.pins if name != pin]
        if owner.cell in self.followers and len(inputs) == 1 and depth < 64:
            kind, what, inversions = self.back(self.wiring.net(owner, inputs[0]), depth + 1)
            return kind, what, inversions + self.followers[owner.cell]
        return "cell", owner, 0

    def clock(self, flop):
        """The port a flop's clock comes from, and whether it arrives inverted."""
        net = self.wiring.net(flop, "CLK")
        inversions = 0
        for _ in range(64):
            kind, what, flips = self.back(net)
            inversions += flips
            if kind == "cell" and what.cell in self.gates:
                net = self.wiring.net(what, "CLK")
                continue
            if kind == "port":
                return what, inversions % 2
            return None, inversions % 2
        return None, inversions % 2


def trace_chains(design, wiring, tracer, scan_flop, chains):
    flops = [instance for instance in design.instances if instance.cell == scan_flop]
    links, problems = {}, []
    for flop in flops:
        kind, what, inversions = tracer.back(wiring.net(flop, "SI"))
        if kind == "port":
            key = ("port", what)
        elif kind == "flop":
            key = ("flop", what.name)
        else:
            label = what.cell if kind == "cell" else what
            problems.append(f"{flop.name}: scan input comes from {kind} {label}")
            continue
        if key in links:
            problems.append(f"{key[1]} feeds the scan input of {links[key][0].name} and {flop.name}")
            continue
        links[key] = (flop, inversions)
    traced, on_chain = [], set()
    for index in range(chains):
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        members, inversions = [], 0
        key = ("port", start)
        while key in links:
            flop, flips = links[key]
            if flop.name in on_chain:
                problems.append(f"chain {index} runs into {flop.name} a second time")
                break
            on_chain.add(flop.name)
            members.append(flop)
            inversions += flips + 1
            key = ("flop", flop.name)
        kind, what, flips = tracer.back(wiring.find(end))
        last = ("flop", what.name) if kind == "flop" else (kind, what)
        if not members:
            problems.append(f"chain {index}: {start} feeds no scan input")
        elif last != key:
            seen = what.cell if kind == "cell" else (what.name if kind == "flop" else what)
            problems.append(f"chain {index} is broken after {len(members)} flops at {members[-1].name}, "
                            f"{end} is driven from {kind} {seen}")
        traced.append((index, start, end, members, inversions + flips))
    missing = [flop.name for flop in flops if flop.name not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, first {missing[0]}")
    return flops, traced, problems


def main():
    parser = argparse.ArgumentParser(description="Gate-level scan shift simulation through every chain.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--icg-model", default="tb/models/icg_cell.sv")
    parser.add_argument("--macro-models", nargs="+",
                        default=["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_64x256.sv"])
    parser.add_argument("--testbench", default="tests/checks/scan_shift_tb.sv")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--scan-flop", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--core-chains", type=int, default=8)
    parser.add_argument("--core-clock", default="core_clk")
    parser.add_argument("--ring-clock", default="ring_clk")
    parser.add_argument("--resets", nargs="+", default=["core_rst_n", "ring_rst_n"])
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1500)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    if not args.liberty:
        finish("no Liberty files given")
    for path in [args.netlist, args.icg_model, args.testbench, *args.macro_models, *args.liberty]:
        if not os.path.isfile(path):
            finish(f"{path} is missing")

    # read the netlist
    started = time.monotonic()
    try:
        design = reader.read(args.netlist)
    except reader.ParseError as error:
        finish(f"cannot read {args.netlist}: {error}")
    used = {}
    for instance in design.instances:
        used[instance.cell] = used.get(instance.cell, True) and not any(instance.pins.values())
    log(f"{args.netlist}: module {design.top}, {len(design.instances)} instances of {len(used)} cell types "
        f"read in {time.monotonic() - started:.1f} s")

    # build the cell models
    models, directions, followers, gates = cell_models(args.liberty, args.icg_model, args.macro_models,
                                                       args.work, used)
    log(f"{len(directions)} models written to {models}, {len(followers)} buffer and inverter types, "
        f"{len(gates)} clock gate type(s)")
    wiring = reader.Connectivity(design, directions)
    if wiring.problems:
        for problem in wiring.problems[:10]:
            log(f"  {problem}")
        finish(f"{len(wiring.problems)} connection problem(s) in the netlist, first: {wiring.problems[0]}")
    if args.scan_flop not in directions:
        finish(f"the netlist holds no {args.scan_flop}")
    sequential = sorted(cell for cell in used if cell not in gates and cell != args.scan_flop
                        and cell in directions and re.match(r"(DFF|SDF|DHL|DLL|ICG)", cell))
    if sequential:
        finish(f"registers that are not {args.scan_flop}: {' '.join(sequential)}")

    # trace the chains
    scan_in_width = len(design.bits("scan_in"))
    chains = args.core_chains + 1
    if scan_in_width != chains or len(design.bits("scan_out")) != chains:
        finish(f"scan_in and scan_out have {scan_in_width} and {len(design.bits('scan_out'))} bits, "
               f"{chains} chains expected")
    tracer = Tracer(wiring, followers, gates, args.scan_flop)
    flops, traced, problems = trace_chains(design, wiring, tracer, args.scan_flop, chains)
    log(f"{len(flops)} scan flops, {len(traced)} chains traced from scan_in to scan_out")

    # clock of every flop
    domains = {}
    for flop in flops:
        root, inverted = tracer.clock(flop)
        if root not in (args.core_clock, args.ring_clock):
            problems.append(f"{flop.name} is clocked from {root or 'no port'}")
        elif inverted:
            problems.append(f"{flop.name} is clocked on the falling edge of {root}")
        domains[flop.name] = root
    for index, _, _, members, _ in traced:
        expected = args.ring_clock if index == args.core_chains else args.core_clock
        strangers = [flop.name for flop in members if domains.get(flop.name) != expected]
        if strangers:
            problems.append(f"chain {index} is a {expected} chain but holds {len(strangers)} flop(s) of "
                            f"another clock, first {strangers[0]}")

    # synchronizer first stages, by name and by what drives D
    named = {flop.name for flop in flops if SYNC_FIRST.search(flop.name)}
    structural = set()
    for flop in flops:
        kind, what, _ = tracer.back(wiring.net(flop, "D"))
        if kind == "port" and what in args.resets:
            structural.add(flop.name)
        elif kind == "flop" and domains.get(what.name) not in (None, domains.get(flop.name)):
            structural.add(flop.name)
    if not named:
        problems.append("no synchronizer first stage found by name (u_*sync*...meta)")
    for name in sorted(named - structural):
        problems.append(f"{name} is named as a synchronizer first stage, but its D comes from neither a reset "
                        "port nor the other clock")
    firsts = named | structural
    log(f"{len(firsts)} synchronizer first stages, {len(named)} by name and {len(structural)} by their D input")
    for index, _, _, members, _ in traced:
        if members and members[-1].name in firsts:
            problems.append(f"chain {index} ends on synchronizer first stage {members[-1].name}")

    # chain report
    log("chain  input        output       flops  inversions  polarity  clock")
    for index, start, end, members, inversions in traced:
        clock = domains.get(members[0].name) if members else "-"
        polarity = "inverted" if inversions % 2 else "true"
        log(f"{index:5d}  {start:12s} {end:12s} {len(members):5d}  {inversions:10d}  {polarity:8s}  {clock}")
    if problems:
        for problem in problems[:20]:
            log(f"  {problem}")
        finish(f"{len(problems)} chain problem(s), first: {problems[0]}")

    # compile the shift bench
    longest = max(len(members) for _, _, _, members, _ in traced)
    bits = longest + args.margin
    simulation = os.path.join(args.work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb", args.testbench, args.netlist,
               models, *args.macro_models]
    log(f"compiling with Icarus Verilog: {' '.join(command)}")
    _, seconds = run(command, args.timeout, os.path.join(args.work, "iverilog.log"))
    log(f"compiled in {seconds:.0f} s")

    # shift
    plusargs = [f"+bits={bits}", f"+seed={args.seed}", f"+chains={chains}"]
    for index, _, _, members, inversions in traced:
        plusargs += [f"+length{index}={len(members)}", f"+invert{index}={inversions % 2}",
                     f"+ring{index}={int(index == args.core_chains)}"]
    log(f"shifting {bits} bits through every chain")
    output, seconds = run(["vvp", "-n", simulation, *plusargs], args.timeout, os.path.join(args.work, "vvp.log"))
    log(f"simulated in {seconds:.0f} s")

    # results
    results = {}
    for line in output.splitlines():
        if line.startswith("scan_shift_tb:"):
            print(line, flush=True)
        match = re.match(r"scan_shift_tb: chain (\d+) length (\d+): (\d+) bits checked, (\d+) mismatches", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    if not re.search(r"^scan_shift_tb: done$", output, re.MULTILINE):
        finish("the bench did not finish")
    failures = []
    for index, _, _, members, _ in traced:
        if index not in results:
            failures.append(f"chain {index} reported nothing")
            continue
        length, checked, mismatches = results[index]
        if length != len(members) or checked != bits:
            failures.append(f"chain {index} checked {checked} of {bits} bits at length {length}")
        elif mismatches:
            failures.append(f"chain {index} has {mismatches} of {bits} bits wrong")
    if failures:
        finish(f"{len(failures)} chain(s) fail to shift, first: {failures[0]}")
    lengths = " ".join(str(len(members)) for _, _, _, members, _ in traced)
    log(f"every chain shifts {bits} bits with its traced length and polarity (lengths {lengths})")
    finish()


if __name__ == "__main__":
    try:
        main()
    except (OSError, RecursionError, KeyError, ValueError) as error:
        finish(f"crashed: {type(error).__name__}: {error}")

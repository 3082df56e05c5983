#!/usr/bin/env python3
"""Reset X check."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

NAME = "reset_x"
PORT = re.compile(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")
CONCURRENT = re.compile(r"^[ \t]*(?:\w+[ \t]*:[ \t]*)?(?:assert|assume|cover)[ \t]+property\b.*?;[ \t]*\n?",
                        re.MULTILINE | re.DOTALL)
DATA_BUS = re.compile(r"_(data|flits)$")


def log(message):
    print(f"{NAME}: {message}", flush=True)


def finish(problem=None):
    if problem:
        print(f"CHECK {NAME} FAIL: {problem}", flush=True)
        sys.exit(1)
    print(f"CHECK {NAME} PASS", flush=True)
    sys.exit(0)


def run(command, timeout):
    started = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout,
                                stdin=subprocess.DEVNULL)
    except FileNotFoundError:
        finish(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        finish(f"{command[0]} ran out of its {timeout} s")
    return result.returncode, result.stdout + result.stderr, time.monotonic() - started


def top_ports(files, top):
    for path in files:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        match = re.search(rf"\bmodule\s+{top}\b(.*?)\);", text, re.DOTALL)
        if match:
            ports = [(direction, name, abs(int(msb) - int(lsb)) + 1 if msb else 1)
                     for direction, msb, lsb, name in PORT.findall(match.group(1))]
            declared = re.findall(r"\b(input|output|inout)\b", match.group(1))
            if len(ports) != len(declared) or any(name in ("logic", "wire", "reg") for _, name, _ in ports):
                finish(f"cannot read every port declaration of {top} in {path}")
            return ports
    finish(f"no file defines module {top}")


def reset_rules(spec):
    """Minimum lengths, stop latencies and the outputs held low, from the Resets section."""
    with open(spec) as handle:
        text = handle.read()
    section = re.search(r"^Resets\n-+\n(.*?)(?=^\S[^\n]*\n[-=~]+\n|\Z)", text, re.MULTILINE | re.DOTALL)
    if section is None:
        finish(f"{spec} has no Resets section")
    body = section.group(1)
    rules = {}
    for row in re.finditer(r"\* - ``(\w+)``\n\s+- (.*?)\n\s+- (.*?)\n", body):
        reset, length, stop = row.groups()
        cycles = {clock: int(count) for count, clock in re.findall(r"(\d+) ``(\w+)`` cycles?", length)}
        stopped = re.fullmatch(r"(\d+) ``(\w+)`` cycles? after the pin falls", stop.strip())
        if not cycles or stopped is None:
            finish(f"cannot read the reset row for {reset}: '{length}' / '{stop}'")
        rules[reset] = {"hold": cycles, "stop": (int(stopped.group(1)), stopped.group(2)), "low": []}
    flat = " ".join(body.split())
    for reset, names in re.findall(r"While ``(\w+)`` is in effect, (.*?) (?:are|is) low", flat):
        if reset not in rules:
            finish(f"the low outputs are given for {reset}, which has no row")
        rules[reset]["low"] = re.findall(r"``(\w+)``", names)
    for reset, rule in rules.items():
        if not rule["low"]:
            finish(f"{spec} does not say which outputs are low during {reset}")
    return rules


def main():
    parser = argparse.ArgumentParser(description="Four-state RTL reset simulation from an all-X start.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--spec", default="doc/interface.rst")
    parser.add_argument("--testbench", default="tests/checks/reset_x_tb.sv")
    parser.add_argument("--work", default="build/checks/reset_x")
    parser.add_argument("--core-clock", default="core_clk")
    parser.add_argument("--ring-clock", default="ring_clk")
    parser.add_argument("--core-reset", default="core_rst_n")
    parser.add_argument("--ring-reset", default="ring_rst_n")
    parser.add_argument("--after", type=int, default=400, help="core_clk cycles watched after both resets")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    for path in (args.design, args.spec, args.testbench):
        if not os.path.isfile(path):
            finish(f"{path} is missing")
    os.makedirs(args.work, exist_ok=True)

    # sources
    with open(args.design) as handle:
        design = json.load(handle)
    root = os.path.dirname(os.path.abspath(args.design))
    files = [os.path.join(root, path) for path in design["files"]]
    models = [os.path.join(root, path) for path in design["bench"]["files"] if "/models/" in path]
    for path in files + models:
        if not os.path.isfile(path):
            finish(f"{path} is missing")
    log(f"{len(files)} RTL files and {len(models)} bench models from {args.design}")

    # control outputs
    ports = top_ports(files, design["top"])
    controls = []
    for direction, name, width in ports:
        if direction != "output" or (width > 1 and DATA_BUS.search(name)):
            continue
        controls += [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
    buses = [name for direction, name, width in ports if direction == "output" and width > 1 and DATA_BUS.search(name)]
    log(f"control outputs: {' '.join(controls)}")
    log(f"data buses left out: {' '.join(buses)}")

    # reset rules
    rules = reset_rules(args.spec)
    for reset in (args.core_reset, args.ring_reset):
        if reset not in rules:
            finish(f"{args.spec} gives no minimum length for {reset}")
        rule = rules[reset]
        hold = " and ".join(f"{count} {clock}" for clock, count in rule["hold"].items())
        log(f"{reset}: held for {hold} cycles, outputs stopped {rule['stop'][0]} {rule['stop'][1]} cycles "
            f"after it falls, low in reset: {' '.join(rule['low'])}")
        unknown = [name for name in rule["low"] if name not in controls]
        if unknown:
            finish(f"{args.spec} holds {' '.join(unknown)} low in {reset}, not a control output of {design['top']}")
        if set(rule["hold"]) - {args.core_clock, args.ring_clock}:
            finish(f"{reset} is held in cycles of an unknown clock")

    # compile
    simulation = os.path.join(args.work, "reset_x.vvp")
    command = ["iverilog", "-g2012", "-o", simulation, "-s", "reset_x_tb", args.testbench, *files, *models]
    status, output, seconds = run(command, args.timeout)
    if status != 0:
        errors = [line for line in output.splitlines() if "error" in line.lower()]
        log(f"Icarus Verilog cannot compile the RTL as it stands, {len(errors)} error lines, first:")
        for line in errors[:6]:
            log(f"  {line}")
        # Icarus has no parser for concurrent assertions, so they are taken out of a run-time copy only.
        copies, removed = [], []
        for path in files:
            with open(path) as handle:
                text = handle.read()
            found = CONCURRENT.findall(text)
            copy = os.path.join(args.work, "rtl", os.path.basename(path))
            os.makedirs(os.path.dirname(copy), exist_ok=True)
            with open(copy, "w") as handle:
                handle.write(CONCURRENT.sub("", text))
            copies.append(copy)
            if found:
                removed.append(f"{os.path.relpath(path, root)} {len(found)}")
        if not removed:
            finish("Icarus Verilog cannot compile the RTL")
        log(f"concurrent assertions removed from copies under {args.work}/rtl: {', '.join(removed)}")
        command = ["iverilog", "-g2012", "-o", simulation, "-s", "reset_x_tb", args.testbench, *copies, *models]
        status, output, seconds = run(command, args.timeout)
        if status != 0:
            for line in output.splitlines()[:10]:
                log(f"  {line}")
            finish("Icarus Verilog cannot compile the RTL even without its concurrent assertions")
    with open(os.path.join(args.work, "iverilog.log"), "w") as handle:
        handle.write(output)
    log(f"compiled in {seconds:.0f} s")

    # simulate
    core, ring = rules[args.core_reset], rules[args.ring_reset]
    plusargs = [
        f"+core_hold_core={core['hold'].get(args.core_clock, 0)}",
        f"+core_hold_ring={core['hold'].get(args.ring_clock, 0)}",
        f"+ring_hold_core={ring['hold'].get(args.core_clock, 0)}",
        f"+ring_hold_ring={ring['hold'].get(args.ring_clock, 0)}",
        f"+core_stop={core['stop'][0]}", f"+ring_stop={ring['stop'][0]}", f"+after={args.after}",
    ]
    plusargs += [f"+low_core_{name}=1" for name in core["low"]] + [f"+low_ring_{name}=1" for name in ring["low"]]
    if core["stop"][1] != args.core_clock or ring["stop"][1] != args.ring_clock:
        finish("each reset must stop its outputs in cycles of its own clock")
    status, output, seconds = run(["vvp", "-n", simulation, *plusargs], args.timeout)
    with open(os.path.join(args.work, "vvp.log"), "w") as handle:
        handle.write(output)
    for line in output.splitlines():
        if line.startswith("reset_x_tb:"):
            print(line, flush=True)
    log(f"simulated in {seconds:.0f} s")
    if status != 0:
        finish(f"vvp exited with {status}")

    # results
    watched = re.search(r"^reset_x_tb: watching (.*)$", output, re.MULTILINE)
    if watched is None or sorted(watched.group(1).split()) != sorted(controls):
        finish("the bench does not watch exactly the control outputs of the top")
    for reset, label in ((core, "core"), (ring, "ring")):
        held = re.search(rf"^reset_x_tb: low in {label} reset ?(.*)$", output, re.MULTILINE)
        if held is None or sorted(held.group(1).split()) != sorted(reset["low"]):
            finish(f"the bench does not hold the outputs low in {label} reset that the specification names")
    done = re.search(r"^reset_x_tb: done, (\d+) problems$", output, re.MULTILINE)
    if done is None:
        finish("the bench did not finish")
    if int(done.group(1)):
        first = next(line for line in output.splitlines()
                     if re.match(r"reset_x_tb: (\d+ ps: |unit reset)", line) and "released after" not in line)
        finish(f"{done.group(1)} problems, first: {first.removeprefix('reset_x_tb: ')}")
    log(f"{len(controls)} control outputs known for {args.after} core_clk cycles after both resets")
    finish()


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError) as error:
        finish(f"crashed: {type(error).__name__}: {error}")

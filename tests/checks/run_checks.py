#!/usr/bin/env python3
"""Show that each project check fails on a bad input."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


class Setup(Exception):
    pass


def run(command, timeout=3600):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, stdin=subprocess.DEVNULL)
    except subprocess.TimeoutExpired:
        return 124, f"{command[0]} ran out of time"
    return result.returncode, result.stdout + result.stderr


def bad_netlist(kind, source, target):
    status, output = run([sys.executable, os.path.join(HERE, "bad_netlists.py"), kind, source, target])
    if status != 0:
        raise Setup(output.strip().splitlines()[-1] if output.strip() else f"bad_netlists.py exited with {status}")
    return target


def bad_odb(openroad, kind, source, target):
    status, output = run([*shlex.split(openroad), os.path.join(HERE, "mutate_odb.py"), source, target, kind])
    if status != 0 or not os.path.isfile(target):
        lines = [line for line in output.splitlines() if "mutate_odb" in line]
        raise Setup(lines[-1] if lines else f"mutate_odb.py exited with {status}")
    return target


def bad_design(design_path, folder, source, pattern, replacement):
    """A copy of the design list with one RTL file changed."""
    with open(design_path) as handle:
        design = json.load(handle)
    root = os.path.dirname(os.path.abspath(design_path))
    os.makedirs(folder, exist_ok=True)
    files = []
    for path in design["files"]:
        full = os.path.join(root, path)
        if path == source:
            with open(full) as handle:
                text, count = re.subn(pattern, replacement, handle.read(), count=1, flags=re.MULTILINE)
            if count != 1:
                raise Setup(f"{source} no longer holds the line this case changes")
            full = os.path.join(os.path.abspath(folder), os.path.basename(path))
            with open(full, "w") as handle:
                handle.write(text)
        files.append(full)
    design["files"] = files
    design["bench"]["files"] = [os.path.join(root, path) for path in design["bench"]["files"]]
    target = os.path.join(folder, "design.json")
    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)
    return target


def sdc_with_clock_slew(folder):
    os.makedirs(folder, exist_ok=True)
    target = os.path.join(folder, "clock_slew.sdc")
    with open(target, "w") as handle:
        handle.write("create_clock -name core_clk -period 0.909 [get_ports core_clk]\n"
                     "set_max_transition 0.08 -clock_path [all_clocks]\n")
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--make", required=True, help="make command that knows the own-check targets")
    parser.add_argument("--openroad", required=True, help="OpenROAD Python command")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--sdc", nargs="+", default=["constraints/func.sdc", "constraints/shift.sdc"])
    parser.add_argument("--out", default="build/checks/tests")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    out = args.out

    # case: title, check, expected result, text in the log, make settings built on demand
    cases = [
        ("a small netlist shifts", "scan_shift", "PASS", "CHECK scan_shift PASS",
         lambda: {"CHECKS_NETLIST": bad_netlist("small", "-", f"{out}/small.v")}),
        ("a clock gate held off in shift", "scan_shift", "FAIL", "fail to shift",
         lambda: {"CHECKS_NETLIST": bad_netlist("small_gate_off", "-", f"{out}/small_gate_off.v")}),
        ("a missing netlist", "scan_shift", "FAIL", "is missing",
         lambda: {"CHECKS_NETLIST": f"{out}/no_such_netlist.v"}),
        ("a broken chain", "scan_shift", "FAIL", "is broken",
         lambda: {"CHECKS_NETLIST": bad_netlist("chain_break", args.netlist, f"{out}/chain_break.v")}),
        ("a chain across the clock domains", "scan_shift", "FAIL", "of another clock",
         lambda: {"CHECKS_NETLIST": bad_netlist("cross_domain", args.netlist, f"{out}/cross_domain.v")}),
        ("a chain ending on a synchronizer first stage", "scan_shift", "FAIL", "ends on synchronizer first stage",
         lambda: {"CHECKS_NETLIST": bad_netlist("sync_end", args.netlist, f"{out}/sync_end.v")}),
        ("the RTL from an all-X start", "reset_x", "PASS", "CHECK reset_x PASS",
         lambda: {"CHECKS_DESIGN": args.design}),
        ("a reset that never releases", "reset_x", "FAIL", "never released",
         lambda: {"CHECKS_DESIGN": bad_design(args.design, f"{out}/reset_stuck", "rtl/reset_sync.sv",
                                              r"^(\s*assign\s+rst\s*=\s*)!rst_n_sync\s*;", r"\g<1>1'b1;")}),
        ("an output without reset", "reset_x", "FAIL", "w_rx_valid is x during core reset",
         lambda: {"CHECKS_DESIGN": bad_design(args.design, f"{out}/output_unreset", "rtl/reorder.sv",
                                              r"^\s*w_rx_valid <= 1'b0;\n", "")}),
        ("an output that goes X after reset", "reset_x", "FAIL", "e_tx_sof is x at a core_clk edge after reset",
         lambda: {"CHECKS_DESIGN": bad_design(args.design, f"{out}/output_unknown", "rtl/tx_merge.sv",
                                              r"^(\s*e_tx_sof <= )pipe_valid \? pipe_beat == 3'd0 : replay_sof;",
                                              r"\g<1>1'bx;")}),
        ("the database within the SLVT bar", "slvt_share", "PASS", "CHECK slvt_share PASS",
         lambda: {"CHECKS_ODB": args.odb}),
        ("an SLVT share over the bar", "slvt_share", "FAIL", "is above 35%",
         lambda: {"CHECKS_ODB": bad_odb(args.openroad, "slvt", args.odb, f"{out}/slvt.odb")}),
        ("the frozen outline", "outline", "PASS", "CHECK outline PASS",
         lambda: {"CHECKS_ODB": args.odb}),
        ("an outline changed", "outline", "FAIL", "differs from the frozen",
         lambda: {"CHECKS_ODB": bad_odb(args.openroad, "outline", args.odb, f"{out}/outline.odb")}),
        ("the netlist without the withdrawn memory", "withdrawn", "PASS", "CHECK withdrawn PASS",
         lambda: {"CHECKS_NETLIST": args.netlist}),
        ("a netlist holding the withdrawn memory", "withdrawn", "FAIL", "is instantiated",
         lambda: {"CHECKS_NETLIST": bad_netlist("withdrawn", args.netlist, f"{out}/withdrawn.v")}),
        ("the constraints without a clock-path slew limit", "clock_slew", "PASS", "CHECK clock_slew PASS",
         lambda: {"CHECKS_SDC": " ".join(args.sdc)}),
        ("a clock-path slew limit", "clock_slew", "FAIL", "not implemented",
         lambda: {"CHECKS_SDC": sdc_with_clock_slew(f"{out}/clock_slew")}),
    ]

    passed = failed = 0
    for number, (title, check, expected, text, settings) in enumerate(cases, 1):
        print(f"test-own-checks: {check}: {title} ...", flush=True)
        started = time.monotonic()
        try:
            variables = settings()
        except (Setup, OSError, ValueError) as error:
            print(f"  WRONG: the input could not be made: {error}", flush=True)
            failed += 1
            continue
        folder = os.path.join(out, f"case{number:02d}")
        variables["CHECKS_OUT"] = folder
        command = [*shlex.split(args.make), f"own-check-{check}",
                   *(f"{name}={value}" for name, value in variables.items())]
        status, output = run(command)
        result_path = os.path.join(folder, f"{check}.result")
        log_path = os.path.join(folder, f"{check}.log")
        if status != 0 or not os.path.isfile(result_path) or not os.path.isfile(log_path):
            print(f"  WRONG: make exited with {status} and left no result", flush=True)
            print("  " + "\n  ".join(output.splitlines()[-10:]), flush=True)
            failed += 1
            continue
        with open(result_path) as handle:
            exit_status = int(handle.read().split()[0])
        with open(log_path, errors="replace") as handle:
            log = handle.read()
        lines = [line for line in log.splitlines() if line.startswith(f"CHECK {check} ")]
        outcome = "PASS" if exit_status == 0 and lines and lines[-1] == f"CHECK {check} PASS" else "FAIL"
        seconds = time.monotonic() - started
        if outcome == expected and text in log:
            print(f"  {outcome} as expected in {seconds:.0f} s: {lines[-1] if lines else ''}", flush=True)
            passed += 1
        else:
            print(f"  WRONG: {outcome} (exit {exit_status}), '{text}' {'seen' if text in log else 'not seen'}",
                  flush=True)
            print("  " + "\n  ".join(log.splitlines()[-8:]), flush=True)
            failed += 1

    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

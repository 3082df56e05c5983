#!/usr/bin/env python3
"""Scan insertion."""

import os
import re
import sys

import odb
from openroad import Design, Tech

FLOP = os.environ.get("FLOW_FLOP", "DFFHQNx1_ASAP7_75t_R")
SCAN_FLOP = os.environ.get("FLOW_SCAN_FLOP", "SDFHx1_ASAP7_75t_R")
CLOCKS = {"core_clk": "core", "ring_clk": "ring"}
SYNC_FIRST = re.compile(r"(^|\.)meta(\$|$)")


def fail(message):
    print(f"stitch_scan: FAIL, {message}")
    sys.exit(1)


def driver(net):
    """The instance terminal or port that drives a net."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def clock_root(net, depth=0):
    """Follow a clock net back through gates and buffers to its port."""
    source = driver(net) if net else None
    if source is None or depth > 20:
        return None
    if isinstance(source, odb.dbBTerm):
        return source.getName()
    inst = source.getInst()
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
    clock_pin = [iterm for iterm in inputs if iterm.getMTerm().getName() in ("CLK", "A")]
    if len(clock_pin) != 1:
        return None
    return clock_root(clock_pin[0].getNet(), depth + 1)


def swap_flops(block, db):
    """Replace every plain flop with its scan twin; odb's swapMaster refuses the extra pins."""
    scan_master = db.findMaster(SCAN_FLOP)
    if scan_master is None:
        fail(f"{SCAN_FLOP} is not in the libraries")
    swapped = []
    for inst in list(block.getInsts()):
        if inst.getMaster().getName() != FLOP:
            continue
        name = inst.getName()
        nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
        odb.dbInst_destroy(inst)
        scan = odb.dbInst_create(block, scan_master, name)
        for pin, net in nets.items():
            if net is not None:
                scan.findITerm(pin).connect(net)
        swapped.append(scan)
    left = [inst.getName() for inst in block.getInsts()
            if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
            and not inst.getMaster().getName().startswith(("ICG", SCAN_FLOP))]
    if left:
        fail(f"{len(left)} registers have no scan twin, first {left[:5]}")
    return swapped


def second_stage(flop):
    """The flop that a synchronizer's first stage feeds, through at most two buffers or inverters."""
    frontier = [flop.findITerm("QN").getNet()]
    for _ in range(3):
        following = []
        for net in frontier:
            if net is None:
                continue
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if inst.getMaster().getName() == SCAN_FLOP and iterm.getMTerm().getName() == "D":
                    return inst
                if iterm.isInputSignal() and len([i for i in inst.getITerms() if i.isInputSignal()]) == 1:
                    following.extend(i.getNet() for i in inst.getITerms() if i.isOutputSignal())
        frontier = following
    return None


def units_of(flops):
    """Group each synchronizer's first stage with its second so that a chain passes straight through."""
    paired = {}
    for flop in flops:
        if SYNC_FIRST.search(flop.getName()):
            follower = second_stage(flop)
            if follower is None:
                fail(f"synchronizer first stage {flop.getName()} feeds no flop")
            paired[flop.getName()] = follower
    followers = {inst.getName() for inst in paired.values()}
    units = []
    for flop in flops:
        if flop.getName() in followers:
            continue
        units.append([flop, paired[flop.getName()]] if flop.getName() in paired else [flop])
    return units, len(paired)


def location(unit):
    x, y = unit[0].getLocation()
    return x, y


def snake(units):
    """Order units up the west half and back down the east half, so a chain starts and ends at the south."""
    units = sorted(units, key=lambda unit: location(unit)[0])
    half = len(units) // 2
    up = sorted(units[:half], key=lambda unit: location(unit)[1])
    down = sorted(units[half:], key=lambda unit: -location(unit)[1])
    return up + down


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"port {name} is missing")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{name}_net")
        bterm.connect(net)
    return bterm, net


def qn_net(block, flop):
    iterm = flop.findITerm("QN")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{flop.getName()}_qn")
        iterm.connect(net)
    return net


def drive_output(block, name, net):
    """Connect an output port to a chain's last flop, dropping the tie that held it low."""
    bterm = block.findBTerm(name)
    old = bterm.getNet()
    bterm.disconnect()
    bterm.connect(net)
    if old is not None and old != net and not old.getBTerms():
        loads = [iterm for iterm in old.getITerms() if not iterm.isOutputSignal()]
        if not loads:
            ties = [iterm.getInst() for iterm in old.getITerms()]
            odb.dbNet_destroy(old)
            for tie in ties:
                if all(iterm.getNet() is None for iterm in tie.getITerms() if iterm.isOutputSignal()):
                    odb.dbInst_destroy(tie)


def stitch(block, chain_name, units, scan_in, scan_out, scan_enable):
    _, net = port_net(block, scan_in)
    flops = [flop for unit in units for flop in unit]
    for flop in flops:
        flop.findITerm("SE").connect(scan_enable)
        flop.findITerm("SI").connect(net)
        net = qn_net(block, flop)
    drive_output(block, scan_out, net)
    first, last = flops[0].getName(), flops[-1].getName()
    return f"{chain_name:8s} {scan_in:12s} {scan_out:12s} {len(flops):6d}  {first}  ...  {last}"


def main():
    source, target, netlist = sys.argv[1:4]
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    design.evalTclString(f"set_thread_count {os.environ['FLOW_THREADS']}")
    block = design.getBlock()
    db = block.getDb()

    # swap to scan flops
    swapped = swap_flops(block, db)
    design.evalTclString("global_connect")
    print(f"stitch_scan: {len(swapped)} flops swapped to {SCAN_FLOP}")

    # sort the flops by clock domain
    domains = {"core": [], "ring": []}
    for flop in swapped:
        root = clock_root(flop.findITerm("CLK").getNet())
        if root not in CLOCKS:
            fail(f"{flop.getName()} is clocked from {root}, not from a clock port")
        domains[CLOCKS[root]].append(flop)
    print(f"stitch_scan: {len(domains['core'])} core_clk flops, {len(domains['ring'])} ring_clk flops")

    # rough placement to stitch by location
    design.evalTclString(f"global_placement -skip_io -density {os.environ['FLOW_DENSITY']}")

    # stitch the chains
    _, scan_enable = port_net(block, "scan_en")
    chains = int(os.environ["FLOW_CORE_CHAINS"])
    report = []
    core_units, core_pairs = units_of(domains["core"])
    core_units.sort(key=lambda unit: location(unit)[0])
    for index in range(chains):
        share = core_units[index * len(core_units) // chains:(index + 1) * len(core_units) // chains]
        report.append(stitch(block, f"core{index}", snake(share),
                             f"scan_in[{index}]", f"scan_out[{index}]", scan_enable))
    ring_units, ring_pairs = units_of(domains["ring"])
    report.append(stitch(block, "ring", snake(ring_units),
                         f"scan_in[{chains}]", f"scan_out[{chains}]", scan_enable))
    print(f"stitch_scan: {core_pairs + ring_pairs} synchronizers kept whole within their chains")

    os.makedirs(os.path.join(os.environ["FLOW_OUT"], "reports"), exist_ok=True)
    with open(os.path.join(os.environ["FLOW_OUT"], "reports", "scan_chains.txt"), "w") as handle:
        handle.write("chain    input        output       flops  first  ...  last\n")
        handle.write("\n".join(report) + "\n")
    for line in report:
        print(f"stitch_scan: {line[:60]}")
    design.writeDb(target)
    design.evalTclString(f"write_verilog {netlist}")


if __name__ == "__main__":
    main()

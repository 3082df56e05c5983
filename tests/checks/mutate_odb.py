#!/usr/bin/env python3
"""Bad databases for the project checks."""

import os
import re
import sys

import odb
from openroad import Design, Tech


def slvt(block, db):
    """Move RVT and LVT logic cells to their SLVT twins until 40% of all instances are SLVT."""
    insts = list(block.getInsts())
    wanted = int(0.40 * len(insts)) + 1
    moved = sum(1 for inst in insts if inst.getMaster().getName().endswith("_SL"))
    for inst in insts:
        if moved >= wanted:
            break
        name = inst.getMaster().getName()
        if inst.getMaster().isBlock() or name.startswith("TAPCELL"):
            continue
        twin = db.findMaster(re.sub(r"_(R|L)$", "_SL", name))
        if twin is not None and twin.getName() != name and inst.swapMaster(twin):
            moved += 1
    print(f"mutate_odb: {moved} of {len(insts)} instances are SLVT now")
    return moved >= wanted


def outline(block, db):
    """Widen the die by 1 um to the east."""
    die = block.getDieArea()
    wider = odb.Rect(die.xMin(), die.yMin(), die.xMax() + block.getDbUnitsPerMicron(), die.yMax())
    block.setDieArea(wider)
    print(f"mutate_odb: die widened from {die.xMax()} to {wider.xMax()} database units")
    return True


def main():
    source, target, kind = sys.argv[1:4]
    if not os.path.isfile(source):
        return f"{source} is missing"
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    mutations = {"slvt": slvt, "outline": outline}
    if kind not in mutations:
        return f"no mutation {kind}"
    if not mutations[kind](block, block.getDb()):
        return f"mutation {kind} could not be made"
    design.writeDb(target)
    print(f"mutate_odb: wrote {target}")
    return None


if __name__ == "__main__":
    problem = main()
    if problem:
        print(f"mutate_odb: FAIL, {problem}", flush=True)
        # OpenROAD's Python prints a traceback for SystemExit, so leave without one
        os._exit(1)

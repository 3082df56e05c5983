#!/usr/bin/env python3
"""Outline and utilization check."""

import argparse
import os
import re

from openroad import Design, Tech

NAME = "outline"
BOX = re.compile(r"^(die|core)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$")


def microns(value, dbu):
    return f"{value / dbu:.5f}".rstrip("0").rstrip(".")


def read_frozen(path, dbu):
    boxes = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise ValueError(f"{path} does not begin with its comment line")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = BOX.match(line)
        if match is None:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        boxes[match.group(1)] = tuple(round(float(value) * dbu) for value in match.groups()[1:])
    for name in ("die", "core"):
        if name not in boxes:
            raise ValueError(f"{path} gives no {name} box")
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Utilization and outline of a database against the frozen outline.")
    parser.add_argument("odb")
    parser.add_argument("--outline", default="flow/outline.txt")
    parser.add_argument("--aspect", type=float, default=1.5)
    parser.add_argument("--tolerance", type=float, default=0.02)
    args = parser.parse_args()
    if not os.path.isfile(args.odb):
        return f"{args.odb} is missing"

    # read the database
    print(f"{NAME}: reading {args.odb}", flush=True)
    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    if block is None:
        return f"{args.odb} holds no block"
    dbu = block.getDbUnitsPerMicron()
    boxes = {"die": block.getDieArea(), "core": block.getCoreArea()}
    corners = {name: (box.xMin(), box.yMin(), box.xMax(), box.yMax()) for name, box in boxes.items()}
    if any(box.dx() <= 0 or box.dy() <= 0 for box in boxes.values()):
        return "the die or core box is empty"

    # sizes and aspect
    aspects = {}
    for name, box in boxes.items():
        aspects[name] = box.dx() / box.dy()
        print(f"{NAME}: {name:4s} {microns(box.dx(), dbu)} x {microns(box.dy(), dbu)} um, "
              f"aspect {aspects[name]:.3f}, box " + " ".join(microns(value, dbu) for value in corners[name]),
              flush=True)

    # utilization
    areas = {"cells": 0, "taps": 0, "macros": 0, "fillers": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            areas["macros"] += area
        elif master.getType() == "CORE_SPACER":
            areas["fillers"] += area
        elif master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL"):
            areas["taps"] += area
        else:
            areas["cells"] += area
    core_area = boxes["core"].dx() * boxes["core"].dy()
    utilization = (areas["cells"] + areas["taps"] + areas["macros"]) / core_area
    square = dbu * dbu
    print(f"{NAME}: cells {areas['cells'] / square:.0f} um2, taps {areas['taps'] / square:.0f} um2, "
          f"macros {areas['macros'] / square:.0f} um2, fillers {areas['fillers'] / square:.0f} um2 left out", flush=True)
    print(f"{NAME}: utilization {utilization:.3f} of {core_area / square:.0f} um2 core", flush=True)

    # compare
    problems = []
    aspect = aspects["die"]
    if abs(aspect - args.aspect) > args.tolerance:
        problems.append(f"die aspect {aspect:.3f} is outside {args.aspect} +- {args.tolerance}")
    if not os.path.isfile(args.outline):
        return f"{args.outline} is missing"
    frozen = read_frozen(args.outline, dbu)
    for name in ("die", "core"):
        if frozen[name] != corners[name]:
            problems.append(f"{name} box " + " ".join(microns(value, dbu) for value in corners[name])
                            + " differs from the frozen " + " ".join(microns(value, dbu) for value in frozen[name]))
    print(f"{NAME}: frozen outline from {args.outline}: die and core "
          f"{'differ' if any('box' in problem for problem in problems) else 'match'}", flush=True)
    if problems:
        for problem in problems:
            print(f"{NAME}:   {problem}", flush=True)
        return "; ".join(problems)
    return None


if __name__ == "__main__":
    try:
        problem = main()
    except Exception as error:  # a check that cannot run fails
        problem = f"crashed: {type(error).__name__}: {error}"
    if problem:
        print(f"CHECK {NAME} FAIL: {problem}", flush=True)
        # OpenROAD's Python prints a traceback for SystemExit, so leave without one
        os._exit(1)
    print(f"CHECK {NAME} PASS", flush=True)

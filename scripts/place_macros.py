#!/usr/bin/env python3
"""Macro placement."""

import os
import re
import sys

import odb
from openroad import Design, Tech


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def fail(message):
    print(f"place_macros: FAIL, {message}")
    sys.exit(1)


def banks(macros):
    """Split a buffer's eight macros into two banks of four by their chip enable."""
    groups = {}
    for inst in macros:
        net = inst.findITerm("ce_in").getNet()
        groups.setdefault(net.getName() if net else inst.getName(), []).append(inst)
    if sorted(len(group) for group in groups.values()) != [4, 4]:
        ordered = sorted(macros, key=lambda inst: natural(inst.getName()))
        return ordered[:4], ordered[4:]
    first, second = sorted(groups.values(), key=lambda group: min(natural(i.getName()) for i in group))
    return (sorted(first, key=lambda i: natural(i.getName())),
            sorted(second, key=lambda i: natural(i.getName())))


def main():
    source, target = sys.argv[1], sys.argv[2]
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    design.evalTclString(f"set_thread_count {os.environ['FLOW_THREADS']}")
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_left, core_bottom = core.xMin() / dbu, core.yMin() / dbu
    core_right, core_top = core.xMax() / dbu, core.yMax() / dbu
    gap = float(os.environ["FLOW_MACRO_GAP"])
    replay_gap = float(os.environ["FLOW_REPLAY_GAP"])
    halo = float(os.environ["FLOW_MACRO_HALO"])

    # find the macros by unit
    found = {"reorder": [], "replay": [], "rx_delay": []}
    others = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name, master = inst.getName(), inst.getMaster().getName()
        unit = name.split(".")[0].removeprefix("u_")
        if unit in ("reorder", "replay") and master == "fakeram_256x128":
            found[unit].append(inst)
        elif unit == "rx_delay" and master == "fakeram7_64x256":
            found[unit].append(inst)
        else:
            others.append(f"{name} ({master})")
    if others:
        fail(f"macros outside the plan: {', '.join(others)}")
    for unit, count in (("reorder", 8), ("replay", 8), ("rx_delay", 2)):
        if len(found[unit]) != count:
            fail(f"{unit} has {len(found[unit])} macros, expected {count}")

    buffer_master = found["replay"][0].getMaster()
    width, height = buffer_master.getWidth() / dbu, buffer_master.getHeight() / dbu
    channel_low, channel_high = core_bottom + height, core_top - height
    if channel_high - channel_low < float(os.environ["FLOW_CHANNEL_MIN"]):
        fail(f"core height {core_top - core_bottom:.1f} um leaves a channel of {channel_high - channel_low:.1f} um")
    bank_width = 4 * width + 3 * gap
    replay_width = 4 * width + 3 * replay_gap
    if bank_width + replay_width > core_right - core_left - 40:
        fail(f"banks of {bank_width:.1f} and {replay_width:.1f} um do not fit a core {core_right - core_left:.1f} um wide")

    # place_macro rounds up to the track grid, so the north and east banks start one pitch in.
    snap = 0.054

    # Pins are on the west edge in R0. Each bank turns them toward the middle
    # third and its control pins toward the channel.
    plan = []
    south, north = banks(found["reorder"])
    for index, (low, high) in enumerate(zip(south, north)):
        x = core_left + index * (width + gap)
        plan.append((low, x, core_bottom, "MY"))
        plan.append((high, x, core_top - height - snap, "R180"))
    south, north = banks(found["replay"])
    for index, (low, high) in enumerate(zip(south, north)):
        x = core_right - replay_width - snap + index * (width + replay_gap)
        plan.append((low, x, core_bottom, "R0"))
        plan.append((high, x, core_top - height - snap, "MX"))
    low, high = sorted(found["rx_delay"], key=lambda inst: natural(inst.getName()))
    delay_width = low.getMaster().getWidth() / dbu
    delay_height = low.getMaster().getHeight() / dbu
    x = (core_left + core_right - delay_width) / 2
    plan.append((low, x, channel_low - delay_height, "R0"))
    plan.append((high, x, channel_high, "MX"))

    # place on track and fix
    for inst, x, y, orient in plan:
        design.evalTclString(
            f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient}")
        inst.setPlacementStatus("LOCKED")
        box = inst.getBBox()
        print(f"place_macros: {inst.getName():45s} {orient:4s} at "
              f"({box.xMin() / dbu:8.3f}, {box.yMin() / dbu:8.3f}) to ({box.xMax() / dbu:8.3f}, {box.yMax() / dbu:8.3f})")

    # every macro inside the core and apart from the others
    boxes = [(inst.getName(), inst.getBBox()) for inst, *_ in plan]
    for name, box in boxes:
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            fail(f"{name} leaves the core")
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            if box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax() and \
               box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax():
                fail(f"{name} overlaps {other}")

    # Keep the global placer out of the gaps between the columns of a bank.
    # Left open, it spreads logic of the central pipelines into them, far from
    # the rest of its cone. The gaps stay open to legalization and repair.
    rows = {}
    for inst, *_ in plan:
        box = inst.getBBox()
        rows.setdefault((box.yMin(), box.yMax()), []).append(box)
    gaps = 0
    for (low, high), boxes_in_row in rows.items():
        boxes_in_row.sort(key=lambda box: box.xMin())
        for left, right in zip(boxes_in_row, boxes_in_row[1:]):
            width = right.xMin() - left.xMax()
            if 2 * halo * dbu < width <= (max(gap, replay_gap) + 1) * dbu:
                blockage = odb.dbBlockage_create(block, left.xMax(), low, right.xMin(), high)
                blockage.setSoft()
                gaps += 1
    print(f"place_macros: {gaps} soft placement blockages between bank columns")

    # Cut the rows around each macro and insert taps and end caps.
    tap = os.environ["FLOW_TAP_CELL"]
    design.evalTclString(
        f"tapcell -distance {os.environ['FLOW_TAP_DISTANCE']} -tapcell_master {tap} -endcap_master {tap} "
        f"-halo_width_x {halo} -halo_width_y {halo}")
    print(f"place_macros: channel {channel_low:.1f} to {channel_high:.1f} um, {len(plan)} macros fixed")
    design.writeDb(target)


if __name__ == "__main__":
    main()

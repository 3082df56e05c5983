#!/usr/bin/env python3
"""Global route congestion."""

import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_image import kind, write_png  # noqa: E402

FAINT = {
    "core": (244, 244, 244),
    "macro": (150, 160, 175),
    "cell": (222, 222, 222),
}


def layer_table(log_path):
    lines = open(log_path, errors="replace").read().splitlines()
    start = None
    for number, line in enumerate(lines):
        if "Final congestion report" in line:
            start = number
    if start is None:
        sys.exit("congestion: no final congestion report in " + log_path)
    table = []
    for line in lines[start + 1:]:
        table.append(line)
        if line.startswith("Total"):
            break
    return table


def markers(report_path):
    found = []
    direction = ""
    comment = ""
    for line in open(report_path, errors="replace"):
        line = line.strip()
        if line.startswith("violation type:"):
            direction = "H" if "Horizontal" in line else "V"
        elif line.startswith("comment:"):
            comment = line
        elif line.startswith("bbox"):
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
            usage = re.search(r"capacity:(-?\d+) usage:(-?\d+) overflow:(-?\d+)", comment)
            if len(numbers) >= 4 and usage:
                capacity, used, overflow = (int(value) for value in usage.groups())
                found.append({"direction": direction, "box": numbers[:4], "capacity": capacity,
                              "usage": used, "overflow": overflow})
    return found


def main():
    database, log_path, report_path, summary_path, image_path = sys.argv[1:6]
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    unit = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_box = [core.xMin() / unit, core.yMin() / unit, core.xMax() / unit, core.yMax() / unit]

    # macro banks and the central channel
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append((inst.getName(), [box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit]))
    middle_y = (core_box[1] + core_box[3]) / 2
    channel_low = max(box[3] for name, box in macros if box[1] < middle_y)
    channel_high = min(box[1] for name, box in macros if box[1] > middle_y)
    banks = {}
    for name, box in macros:
        unit_name = name.split(".")[0]
        if unit_name in ("u_reorder", "u_replay"):
            spans = banks.setdefault(unit_name, [box[0], box[2]])
            spans[0] = min(spans[0], box[0])
            spans[1] = max(spans[1], box[2])
    third = (core_box[2] - core_box[0]) / 3

    def region(box):
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        column = ("west", "middle", "east")[min(2, max(0, int((x - core_box[0]) / third)))]
        if any(m[0] <= x <= m[2] and m[1] <= y <= m[3] for _, m in macros):
            return f"over macros, {column} third"
        if channel_low <= y <= channel_high:
            return f"central channel, {column} third"
        for unit_name, (left, right) in banks.items():
            if left <= x <= right:
                return f"bank channels, {unit_name}"
        side = "north" if y > middle_y else "south"
        return f"{column} third, {side}, off the banks"

    table = layer_table(log_path)
    found = markers(report_path) if os.path.isfile(report_path) else []
    regions = {}
    for marker in found:
        entry = regions.setdefault(region(marker["box"]), {"H": [0, 0], "V": [0, 0]})
        entry[marker["direction"]][0] += 1
        entry[marker["direction"]][1] += max(0, marker["overflow"])

    # summary
    with open(summary_path, "w") as handle:
        handle.write("Overflow by layer, from the router's final report\n\n")
        handle.write("\n".join(table) + "\n\n")
        handle.write(f"Congested edges by region, {len(found)} in all "
                     f"(channel {channel_low:.1f} to {channel_high:.1f} um)\n\n")
        handle.write(f"{'Region':44s} {'H edges':>8s} {'H over':>7s} {'V edges':>8s} {'V over':>7s}\n")
        for name, entry in sorted(regions.items(), key=lambda item: -(item[1]["H"][1] + item[1]["V"][1])):
            handle.write(f"{name:44s} {entry['H'][0]:8d} {entry['H'][1]:7d} {entry['V'][0]:8d} {entry['V'][1]:7d}\n")
        handle.write("\nWorst edges\n\n")
        for marker in sorted(found, key=lambda item: -item["overflow"])[:15]:
            box = marker["box"]
            handle.write(f"  {marker['direction']} ({box[0]:6.1f}, {box[1]:6.1f}) to ({box[2]:6.1f}, {box[3]:6.1f}) "
                         f"capacity {marker['capacity']:3d} usage {marker['usage']:3d} overflow {marker['overflow']:3d}"
                         f"  {region(box)}\n")
    print(open(summary_path).read())

    # picture: the layout faint, congested edges from yellow to red
    die = block.getDieArea()
    width = 1800
    scale = width / (die.dx() / unit)
    height = int(die.dy() / unit * scale) + 1
    pixels = bytearray((255, 255, 255) * (width * height))
    die_x = die.xMin() / unit
    die_top = die.yMax() / unit

    def fill(box, colour):
        x0 = max(0, int((box[0] - die_x) * scale))
        x1 = min(width - 1, max(x0, int((box[2] - die_x) * scale) - 1))
        y0 = max(0, int((die_top - box[3]) * scale))
        y1 = min(height - 1, max(y0, int((die_top - box[1]) * scale) - 1))
        line = bytes(colour) * (x1 - x0 + 1)
        for y in range(y0, y1 + 1):
            start = (y * width + x0) * 3
            pixels[start:start + len(line)] = line

    fill(core_box, FAINT["core"])
    for inst in block.getInsts():
        if inst.isPlaced() and kind(inst.getMaster()) not in ("macro", "tap"):
            box = inst.getBBox()
            fill([box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit], FAINT["cell"])
    for _, box in macros:
        fill(box, FAINT["macro"])
    worst = max([marker["overflow"] for marker in found] + [1])
    for marker in sorted(found, key=lambda item: item["overflow"]):
        share = max(0.0, min(1.0, marker["overflow"] / worst))
        fill(marker["box"], (240, int(220 * (1 - share)), 30))
    write_png(image_path, width, height, pixels)
    print(f"congestion: {image_path} ({width} x {height}), {len(found)} congested edges, worst overflow {worst}")


if __name__ == "__main__":
    main()

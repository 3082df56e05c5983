#!/usr/bin/env python3
"""Layout picture."""

import struct
import sys
import zlib

from openroad import Design, Tech

WHITE = (255, 255, 255)
COLOURS = {
    "core": (236, 236, 236),
    "macro": (70, 80, 100),
    "macro_pin": (230, 60, 40),
    "flop": (40, 90, 200),
    "gate": (240, 140, 20),
    "buffer": (40, 160, 70),
    "tap": (200, 200, 200),
    "logic": (130, 130, 130),
    "port": (220, 30, 30),
}


def kind(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith(("SDF", "DFF")):
        return "flop"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith(("BUF", "INV", "HB")):
        return "buffer"
    if name.startswith(("TAP", "FILL", "DECAP")):
        return "tap"
    return "logic"


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    source, target = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1800
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = bytearray(WHITE * (width * height))

    def fill(box, colour, grow=0):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale) - grow)
        x1 = min(width - 1, max(x0, int((box.xMax() - die.xMin()) * scale) - 1 + grow))
        y0 = max(0, int((die.yMax() - box.yMax()) * scale) - grow)
        y1 = min(height - 1, max(y0, int((die.yMax() - box.yMin()) * scale) - 1 + grow))
        line = bytes(colour) * (x1 - x0 + 1)
        for y in range(y0, y1 + 1):
            start = (y * width + x0) * 3
            pixels[start:start + len(line)] = line

    # draw the core, cells, macros with their pin edges, and ports
    fill(block.getCoreArea(), COLOURS["core"])
    counts = {}
    macros = []
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        what = kind(inst.getMaster())
        counts[what] = counts.get(what, 0) + 1
        if what == "macro":
            macros.append(inst)
        else:
            fill(inst.getBBox(), COLOURS[what])
    for inst in macros:
        fill(inst.getBBox(), COLOURS["macro"])
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                fill(iterm.getBBox(), COLOURS["macro_pin"])
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                fill(box, COLOURS["port"], grow=1)

    write_png(target, width, height, pixels)
    summary = ", ".join(f"{count} {what}" for what, count in sorted(counts.items()))
    print(f"layout_image: {target} ({width} x {height}): {summary}")


if __name__ == "__main__":
    main()

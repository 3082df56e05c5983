#!/usr/bin/env python3
"""Timing model against the block's own port timing"""

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

import liberty
from model_lib import TREES, TRANSITIONS, clock_ports, read_figures

# OpenSTA keeps delays in single precision, about 0.0001 ps at these times.
TOLERANCE = 0.001

# figures whose larger value is the safe one; the others are safe when smaller
LATE = {"setup", "hold", "latest", "slew_max", "insertion_max"}
FIGURES = ("setup", "hold", "latest", "earliest", "slew_max", "slew_min", "insertion_min", "insertion_max")


def group_of(port, figure):
    if figure.startswith("insertion_"):
        return "clocks"
    if port.endswith("_rst_n"):
        return "resets"
    side = "inputs" if figure in ("setup", "hold") else "outputs"
    prefix = port.split("_")[0]
    return f"{prefix}_ {side}" if prefix in ("w", "e", "r") else f"{prefix} {side}"


def tree_figures(paths, model):
    """The model's insertion: its clock tree arcs after the clock's arrival at its pin."""
    found = {}
    for path in paths:
        cell = liberty.read(path).groups("cell")[0]
        for pin in liberty.pins(cell).values():
            for arc in pin.groups("timing"):
                extreme = TREES.get(arc.attribute("timing_type"))
                if not extreme:
                    continue
                clock = clock_ports(model).get(pin.name, pin.name)
                for rf in TRANSITIONS:
                    arrival = model.get((pin.name, f"pin_{extreme}", clock, rf, ""))
                    if arrival is None:
                        continue
                    value = arrival + liberty.table(arc.groups(f"cell_{rf}")[0])[1][0]
                    key = (pin.name, f"insertion_{extreme}", clock, rf, "")
                    found[key] = max(value, found.get(key, value)) if extreme == "max" else min(value, found.get(key, value))
    return found


def check_readable(paths):
    """Read every model with OpenSTA, which fails on a malformed file."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        for path in paths:
            script.write(f"read_liberty {path}\nputs \"views: read {path}\"\n")
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script.name],
                            capture_output=True, text=True, timeout=600)
    os.unlink(script.name)
    output = result.stdout + result.stderr
    if result.returncode != 0 or re.search(r"^Error|\[ERROR|Warning", output, re.M):
        raise SystemExit(f"views: OpenSTA could not read the models cleanly:\n{output[-2000:]}")
    print(output.strip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the models")
    parser.add_argument("--work", required=True, help="folder of the figures")
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    models = {corner: [os.path.join(args.views, f"{args.top}_{corner}{suffix}.lib") for suffix in ("", "_early")]
              for corner in args.corners}
    check_readable([path for paths in models.values() for path in paths])

    # Give each arc's margin as the distance by which the model lies on the
    # safe side of the block: later setup, hold and latest times, earlier
    # earliest times, a wider range of insertion.
    rows = collections.OrderedDict()
    optimistic, missing, total = [], [], 0
    for corner in args.corners:
        block = read_figures(os.path.join(args.work, f"block_ports_{corner}.csv"))
        model = read_figures(os.path.join(args.work, f"model_ports_{corner}.csv"))
        model.update(tree_figures(models[corner], model))
        own_loads = {key[0]: key[4] for key in block if key[1] == "load"}
        for key in sorted(set(block) | set(model)):
            port, figure, clock, rf, load = key
            if figure not in FIGURES:
                continue
            label = figure if not load or load == own_loads.get(port) else f"{figure} swept"
            if key not in block or key not in model:
                missing.append((corner, key, "block" if key not in block else "model"))
                continue
            margin = model[key] - block[key] if figure in LATE else block[key] - model[key]
            total += 1
            entry = rows.setdefault((group_of(port, figure), label), {})
            low, high, count = entry.get(corner, (margin, margin, 0))
            entry[corner] = (min(low, margin), max(high, margin), count + 1)
            if margin < -TOLERANCE:
                optimistic.append((margin, corner, key, model[key], block[key]))

    # table
    lines = [
        "Timing model against the block's own timing with the sign-off drivers and loads, ps.",
        "Margin: how far each arc of the model lies on the safe side of the block (negative is optimistic).",
        "Outputs at the constraints' own load, and swept over the model's table loads and halfway between them.",
        "",
    ]
    head = f"{'group':<13} {'figure':<20}"
    for corner in args.corners:
        head += f" | {corner + ' arcs':>8} {'lowest':>8} {'highest':>8}"
    lines += [head, "-" * len(head)]
    order = lambda item: (item[0][0], FIGURES.index(item[0][1].split()[0]), item[0][1])
    for (group, figure), entry in sorted(rows.items(), key=order):
        line = f"{group:<13} {figure:<20}"
        for corner in args.corners:
            low, high, count = entry.get(corner, (None, None, 0))
            line += f" | {count:>8} " + (f"{low:8.2f} {high:8.2f}" if count else f"{'-':>8} {'-':>8}")
        lines.append(line)
    lines.append("")
    for margin, corner, key, model_value, block_value in sorted(optimistic)[:20]:
        port, figure, clock, rf, load = key
        where = f" at {load} fF" if load else ""
        lines.append(f"optimistic: {corner} {port} {figure} {rf} to {clock}{where}, model {model_value:.4f}, "
                     f"block {block_value:.4f}, margin {margin:.4f}")
    for corner, key, side in missing[:20]:
        lines.append(f"missing: {corner} {','.join(key)} has no {side} figure")
    if optimistic or missing:
        verdict = (f"views: model comparison FAIL, {len(optimistic)} of {total} arcs optimistic by more than "
                   f"{TOLERANCE} ps, {len(missing)} figures without a counterpart")
    else:
        verdict = f"views: model comparison PASS, {total} arcs, none optimistic by more than {TOLERANCE} ps"
    lines.append(verdict)

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"views: wrote {args.out}")
    return 1 if optimistic or missing else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Constraints for the model sessions"""

import argparse
import os
import re


def without(lines, commands, source):
    kept, counts = [], dict.fromkeys(commands, 0)
    for line in lines:
        words = line.split()
        if words and words[0] in counts:
            counts[words[0]] += 1
        else:
            kept.append(line)
    for command, count in counts.items():
        if not count:
            raise SystemExit(f"views: no {command} in {source}, expected at least one")
    return kept, ", ".join(f"{count} {command}" for command, count in counts.items())


def save(target, header, lines):
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    with open(target, "w") as handle:
        handle.write("\n".join(header + lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("--ideal", required=True, help="for the writer and the ideal-edge insertion")
    parser.add_argument("--model", required=True, help="for timing the model cell")
    args = parser.parse_args()

    # join continued lines
    with open(args.source) as handle:
        lines = handle.read().replace("\\\n", " ").splitlines()

    # the block without its drivers
    kept, left = without(lines, ["set_driving_cell"], args.source)
    save(args.ideal, [f"# {args.source} without {left}, for the writer and the ideal-edge insertion"], kept)
    print(f"views: wrote {args.ideal}, {args.source} without {left}")

    # The model's arcs hold the derates and the uncertainty, so the model is
    # timed without them. Its budgets count from the clock alone, because
    # the model has no register to serve as a reference pin.
    kept, left = without(lines, ["set_clock_uncertainty", "set_timing_derate", "source"], args.source)
    kept = [re.sub(r"\[at_mean_arrival\s+(\w+)\]", r"{-clock \1}", line) for line in kept]
    save(args.model, [f"# {args.source} without {left}, for timing the model cell"], kept)
    print(f"views: wrote {args.model}, {args.source} without {left}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""SLVT share check."""

import argparse
import os
import re

from openroad import Design, Tech

NAME = "slvt_share"
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT instances in a database.")
    parser.add_argument("odb")
    parser.add_argument("--limit", type=float, default=0.35)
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

    # count by flavour
    columns = ("all", "fill", "taps", "logic")
    counts = {flavour: dict.fromkeys(columns, 0) for flavour in [*FLAVOURS.values(), "macro"]}
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            flavour = "macro"
        else:
            match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master.getName())
            if match is None:
                unknown.append(master.getName())
                continue
            flavour = FLAVOURS[match.group(1)]
        kind = {"CORE_SPACER": "fill", "CORE_WELLTAP": "taps"}.get(master.getType(), "logic")
        if flavour == "macro":
            kind = "macro"
        counts[flavour]["all"] += 1
        if kind in columns:
            counts[flavour][kind] += 1
    if unknown:
        return f"{len(unknown)} instances of unknown threshold flavour, first master {unknown[0]}"
    totals = {column: sum(count[column] for count in counts.values()) for column in columns}
    if totals["all"] == 0:
        return f"{args.odb} holds no instances"

    # report
    print(f"{NAME}: flavour  {'all':>8s} {'fill':>8s} {'taps':>8s} {'logic':>8s}", flush=True)
    for flavour, count in [*counts.items(), ("total", totals)]:
        print(f"{NAME}: {flavour:7s}  " + " ".join(f"{count[column]:8d}" for column in columns), flush=True)
    slvt = counts["SLVT"]
    placed = totals["all"] - totals["fill"]
    shares = {
        "all instances": slvt["all"] / totals["all"],
        "instances without fill": (slvt["all"] - slvt["fill"]) / placed if placed else 0.0,
        "logic cells": slvt["logic"] / totals["logic"] if totals["logic"] else 0.0,
    }
    for label, share in shares.items():
        print(f"{NAME}: SLVT is {share:.1%} of {label}", flush=True)

    # Fill cells would dilute the share, so the limit applies to the instances without them.
    share = shares["instances without fill"]
    print(f"{NAME}: limit {args.limit:.0%} on the share of instances without fill", flush=True)
    if share > args.limit:
        return f"SLVT share {share:.1%} ({slvt['all'] - slvt['fill']} of {placed} instances without fill) " \
               f"is above {args.limit:.0%}"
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

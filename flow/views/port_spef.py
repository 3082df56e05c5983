#!/usr/bin/env python3
"""Parasitics of the nets that drive output ports"""

import argparse
import re

OUTPUT = re.compile(r"^\*P \S+ O", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    # Keep the header with its name map and ports, then each net whose
    # connections hold an output port.
    kept = total = 0
    with open(args.source) as source, open(args.target, "w") as target:
        net = None
        for line in source:
            if line.startswith("*D_NET"):
                net = [line]
            elif net is None:
                target.write(line)
            else:
                net.append(line)
                if line.startswith("*END"):
                    total += 1
                    text = "".join(net)
                    if OUTPUT.search(text):
                        target.write(text + "\n")
                        kept += 1
                    net = None
    if not kept:
        raise SystemExit(f"views: no net of {args.source} drives an output port")
    print(f"views: wrote {args.target}, {kept} of {total} nets, those that drive output ports")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Withdrawn memory check."""

import argparse
import os
import re
import sys

WITHDRAWN = "fakeram7_256x256"


def findings(path, name, seen):
    """Yield each place where the withdrawn shape is used, following lists."""
    real = os.path.realpath(path)
    if real in seen:
        return
    seen.add(real)
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    if name in os.path.basename(path):
        yield f"{path}: file is the withdrawn view"
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    is_list = path.endswith((".list", ".txt"))
    if path.endswith((".v", ".sv")) and not any(re.match(r"\s*module\s", line) for line in lines):
        raise ValueError(f"{path} holds no module")
    for number, line in enumerate(lines, 1):
        code = line.split("//")[0].split("#")[0] if not is_list else line.strip()
        if is_list:
            if code:
                code = os.path.expandvars(code)
                entry = code if os.path.isabs(code) else os.path.join(os.path.dirname(path), code)
                yield from findings(entry, name, seen)
            continue
        if re.search(rf"^\s*(MACRO|FOREIGN)\s+{name}\b", code):
            yield f"{path}:{number}: LEF defines {name}"
        elif re.search(rf"(^|[\s;]){re.escape(name)}\s+[\\\w]", code) and not code.strip().startswith("module"):
            yield f"{path}:{number}: {name} is instantiated"
        elif re.search(rf"^\s*module\s+{name}\b", code):
            yield f"{path}:{number}: module {name} is defined"


def main():
    parser = argparse.ArgumentParser(description=f"Fail when {WITHDRAWN} appears in a netlist or LEF list.")
    parser.add_argument("files", nargs="+", help="netlists (.v), LEFs, or lists of LEF paths (.list, .txt)")
    parser.add_argument("--name", default=WITHDRAWN)
    args = parser.parse_args()

    seen = set()
    problems = []
    try:
        for path in args.files:
            problems.extend(findings(path, args.name, seen))
    except (FileNotFoundError, ValueError) as error:
        print(f"check_withdrawn: FAIL, cannot check: {error}")
        return 1
    if problems:
        print(f"check_withdrawn: FAIL, the withdrawn memory {args.name} is in use")
        for problem in problems:
            print(f"  {problem}")
        return 1
    print(f"check_withdrawn: pass, no {args.name} in {len(seen)} file(s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

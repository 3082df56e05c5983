#!/usr/bin/env python3
"""Run one flow stage when the content of its inputs has changed."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

# Messages that fail a stage even when the tool exits cleanly. A constraint
# that matches nothing is only a warning in OpenSTA, so it is caught here.
FATAL = [
    re.compile(r"\[ERROR [A-Z]+-\d+\]"),
    re.compile(r"\[WARNING STA-\d+\].*\bnot found\b"),
    re.compile(r"\[WARNING STA-\d+\].*\bmatches nothing\b"),
    re.compile(r"\[WARNING ORD-\d+\].*\bnot found\b"),
    re.compile(r"^ERROR:", re.MULTILINE),
    re.compile(r"Segmentation fault|core dumped"),
]


SCRIPT = re.compile(r"\.(tcl|py|sh|mk)$")
SETTING = re.compile(r"FLOW_[A-Z0-9_]+")


def settings(command, inputs):
    """The FLOW_ settings that the command and its scripts name."""
    names = set(SETTING.findall(" ".join(command)))
    for path in inputs:
        if SCRIPT.search(path) and os.path.isfile(path):
            with open(path, errors="replace") as handle:
                names.update(SETTING.findall(handle.read()))
    return sorted(names)


def digest(command, inputs):
    hasher = hashlib.sha256()
    hasher.update("\0".join(command).encode())
    for name in settings(command, inputs):
        hasher.update(f"{name}={os.environ.get(name, '')}\n".encode())
    for path in inputs:
        hasher.update(path.encode())
        if not os.path.isfile(path):
            sys.exit(f"stage: input {path} is missing")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--timeout", type=int, default=4 * 3600)
    parser.add_argument("--handled", action="append", default=[],
                        help="an error id, such as DRT-0218, that the stage's script catches and handles")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("stage: no command")

    # skip when nothing changed
    key = digest(command, args.inputs)
    if os.path.isfile(args.stamp) and all(os.path.isfile(path) for path in args.outputs):
        with open(args.stamp) as handle:
            if handle.read().strip() == key:
                print(f"{args.name}: up to date")
                return 0

    # run with the log kept
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
    print(f"{args.name}: running, log {args.log}", flush=True)
    start = time.time()
    with open(args.log, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=args.timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    elapsed = time.time() - start

    # judge the log as well as the exit status
    with open(args.log, errors="replace") as handle:
        text = handle.read()
    fatal = [line for line in text.splitlines() if any(pattern.search(line) for pattern in FATAL)]
    fatal = [line for line in fatal if not any(f"[ERROR {error}]" in line for error in args.handled)]
    missing = [path for path in args.outputs if not os.path.isfile(path)]
    if status != 0 or fatal or missing:
        print(f"{args.name}: FAILED after {elapsed:.0f} s (exit {status})")
        for line in fatal[:20]:
            print(f"  {line}")
        for path in missing:
            print(f"  output {path} was not written")
        print("  last lines of the log:")
        for line in text.splitlines()[-15:]:
            print(f"    {line}")
        return 1

    with open(args.stamp, "w") as handle:
        handle.write(key + "\n")
    print(f"{args.name}: done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

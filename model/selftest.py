#!/usr/bin/env python3
# Two-end link self-test

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import fec  # noqa: E402
from link import Config, Link  # noqa: E402


def check_codec():
    assert fec.crc64(b"123456789") == 0x6C40DF5F0B497347, "CRC-64 check value"
    flit = fec.encode(bytes(range(200)), fec.pack_header(fec.DATA, 77))
    assert all(fec.syndromes(flit, i) == (0, 0) for i in range(3)), "clean syndromes"
    for k in (0, 100, 237, 245, 255):
        raw = bytearray(flit)
        raw[k] ^= 0x42
        corrected, count, uncorrectable, good = fec.decode(raw)
        assert corrected == flit and count == 1 and good and not uncorrectable, f"byte {k}"
    print("codec: CRC check value, encode and single-symbol correction pass")


def drive(link, steps, resets, reset_rate, both_rate, quiet):
    for _ in range(steps):
        if link.time in resets:
            link.reset(resets[link.time])
        roll = link.rng.random()
        if roll < reset_rate:
            link.reset(link.rng.randrange(2))
        elif roll < reset_rate + both_rate:
            link.reset(0)
            link.reset(1)
        link.step()

    # let the link settle on a clean channel with no new traffic
    for channel in link.channels:
        channel.drop = channel.corrupt = channel.single = 0.0
    for host in link.hosts:
        host.load = 0.0
    for _ in range(quiet):
        link.step()


def final_checks(link):
    problems = []
    for source, sink in ((link.hosts[0], link.hosts[1]), (link.hosts[1], link.hosts[0])):
        missing = [i for i in range(source.cut, source.next_id) if i not in sink.received_set]
        if missing:
            problems.append(f"{source.name} to {sink.name}: {len(missing)} flits after the last "
                            f"re-base never delivered, first {missing[0]}")
    for end in link.ends:
        if not end.link_up:
            problems.append(f"{end.name}: link not up at the end")
        if end.outstanding:
            problems.append(f"{end.name}: {end.outstanding} flits still outstanding")
    return problems


def run(name, seed, steps, resets=(), reset_rate=0.0, both_rate=0.0, quiet=2000,
        config=None, **channel):
    """Run faults for steps, then a quiet period, then check delivery."""
    link = Link(config or Config(), seed, **channel)
    try:
        drive(link, steps, resets, reset_rate, both_rate, quiet)
        problems = final_checks(link)
    except AssertionError as error:
        problems = [f"slot {link.time}: {error}"]

    a, b = link.ends
    summary = (f"{name}: seed {seed}, {link.time} slots, sent {a.stats.sent_new}+{b.stats.sent_new}, "
               f"delivered {a.stats.delivered}+{b.stats.delivered}, "
               f"retried {a.stats.retried}+{b.stats.retried}, "
               f"CRC fails {a.stats.crc_fail}+{b.stats.crc_fail}, "
               f"corrected {a.stats.corrected}+{b.stats.corrected}, "
               f"cut through {a.stats.cut_through}+{b.stats.cut_through}, "
               f"link inits {a.stats.link_inits}+{b.stats.link_inits}")
    print(("FAIL " if problems else "pass ") + summary, flush=True)
    for problem in problems:
        print("     " + problem)
    return not problems


# the written initialization loses flits when both ends reset together, so these
# runs use the answer flag and the initialization epoch
FIXED = Config(answer_flag=True, init_tag=True)
SMALL = Config(depth=8, ack_coalesce=4, ack_timer=12, replay_timer=40, init_interval=6,
               answer_flag=True, init_tag=True)
WRITTEN = Config(depth=8, ack_coalesce=4, ack_timer=12, replay_timer=40, init_interval=6)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--steps", type=int, default=3000)
    args = parser.parse_args()

    check_codec()
    results = []
    for seed in range(args.seeds):
        results.append(run("clean", seed, args.steps, config=FIXED))
        results.append(run("losses", seed, args.steps, config=FIXED,
                           drop=0.05, corrupt=0.05, single=0.05))
        results.append(run("losses, small window", seed, args.steps, config=SMALL,
                           drop=0.1, corrupt=0.1, single=0.05))
        results.append(run("losses and one-sided resets", seed, args.steps, reset_rate=0.003,
                           config=SMALL, drop=0.1, corrupt=0.05, single=0.05))
        results.append(run("losses and resets of both ends", seed, args.steps,
                           reset_rate=0.002, both_rate=0.002, config=SMALL,
                           drop=0.1, corrupt=0.05, single=0.05))

    # show that the checker sees the power-on loss of the written initialization
    print("written initialization, expected to lose a flit at power-on:")
    caught = not run("written initialization", 2, 400, config=WRITTEN,
                     drop=0.1, corrupt=0.1, single=0.05)
    results.append(caught)
    failed = results.count(False)
    print(f"{len(results) - failed} of {len(results)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Estimate against extraction"""

import argparse
import math
import os
import statistics
import sys

# SPEF units in fF and ohm
CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}

# The estimate read back from its SPEF must time within this of itself, ps.
ROUND_TRIP_LIMIT = 1.0

TIMINGS = ["estimate_stage", "estimate_stage_spef", "routed", "estimate", "clock_routed"]


def fail(message):
    sys.exit("correlate: " + message)


def plain(name):
    return name.replace("\\", "")


class Spef:
    """A SPEF file read net by net, with its header, name map and units."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.cap_scale = None
        self.res_scale = None
        self.handle = open(path)
        self.number = 0
        self.pending = None
        section = None
        for line in self.handle:
            self.number += 1
            line = line.rstrip("\n")
            if line.startswith("*D_NET"):
                self.pending = line
                break
            self.header.append(line)
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                self.cap_scale = float(words[1]) * CAP_UNITS[words[2].upper()]
            elif words[0] == "*R_UNIT":
                self.res_scale = float(words[1]) * RES_UNITS[words[2].upper()]
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif section == "*NAME_MAP" and len(words) == 2 and words[0][1:].isdigit():
                self.names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                pass
            elif not words[0].startswith("*"):
                self.unparsed(line)
        if self.cap_scale is None or self.res_scale is None:
            fail(f"{path}: no C_UNIT or R_UNIT in the header")

    def unparsed(self, line):
        fail(f"{self.path} line {self.number}: unparsed: {line[:120]}")

    def resolve(self, token):
        if not token.startswith("*"):
            return token
        key, colon, rest = token.partition(":")
        if key not in self.names:
            fail(f"{self.path} line {self.number}: {key} not in the name map")
        return self.names[key] + colon + rest

    def nets(self):
        """Each net as its resolved name and its lines, *D_NET to *END."""
        while self.pending is not None:
            lines = [self.pending]
            self.pending = None
            for line in self.handle:
                self.number += 1
                line = line.rstrip("\n")
                if not line and len(lines) == 1:
                    continue
                lines.append(line)
                if line == "*END":
                    break
            else:
                fail(f"{self.path}: the file ends inside a net")
            words = lines[0].split()
            if len(words) != 3:
                self.unparsed(lines[0])
            yield self.resolve(words[1]), lines
            for line in self.handle:
                self.number += 1
                line = line.rstrip("\n")
                if line.startswith("*D_NET"):
                    self.pending = line
                    break
                if line.strip():
                    self.unparsed(line)

    def sections(self, name, lines):
        """Split a net's lines into connections, capacitors and resistors."""
        found = {"*CONN": [], "*CAP": [], "*RES": []}
        section = None
        for line in lines[1:-1]:
            if line in found:
                section = line
            elif section is None or not line.strip():
                self.unparsed(line)
            else:
                found[section].append(line.split())
        for words in found["*CAP"]:
            if len(words) not in (3, 4):
                self.unparsed(" ".join(words))
        for words in found["*RES"]:
            if len(words) != 4:
                self.unparsed(" ".join(words))
        return found["*CONN"], found["*CAP"], found["*RES"]


def pin_caps(args):
    """Put back the capacitance that the estimate's SPEF writer leaves out.
    The writer lists no ground capacitor at a pin node, while its net total
    counts the half of each pin's wire that the estimate places there. The
    difference is shared equally among the net's pins."""
    spef = Spef(args.source)
    nets = added = 0
    with open(args.target, "w") as target:
        target.write("\n".join(spef.header) + "\n")
        for name, lines in spef.nets():
            connections, capacitors, resistors = spef.sections(name, lines)
            if any(len(words) != 3 for words in capacitors):
                fail(f"{spef.path}: net {name} has coupling capacitors, which the estimate never writes")
            total = float(lines[0].split()[2])
            missing = total - sum(float(words[2]) for words in capacitors)
            if missing < -1e-6 * max(total, 1.0):
                fail(f"{spef.path}: net {name} lists {-missing:g} more capacitance than its total")
            out = [lines[0], "*CONN"] + [" ".join(words) for words in connections] + ["*CAP"]
            out += [" ".join(words) for words in capacitors]
            if missing > 0 and connections:
                share = missing / len(connections)
                for index, words in enumerate(connections, len(capacitors) + 1):
                    out.append(f"{index} {words[1]} {share:.6g}")
                added += 1
            out += ["*RES"] + [" ".join(words) for words in resistors] + ["*END"]
            target.write("\n".join(out) + "\n\n")
            nets += 1
    print(f"correlate: wrote {args.target}, pin capacitance put back on {added} of {nets} nets")


def merge(args):
    """The estimate, with each clock net's extracted parasitics in place of
    its estimate. Coupling capacitors are grounded at the net's own node, as
    OpenSTA grounds them when it reads the extraction."""
    clocks = {plain(line.strip()) for line in open(args.clock_nets) if line.strip()}
    estimate = Spef(args.estimate)
    routed = Spef(args.routed)
    cap_factor = routed.cap_scale / estimate.cap_scale
    res_factor = routed.res_scale / estimate.res_scale
    replaced = set()
    written = 0
    with open(args.target, "w") as target:
        target.write("\n".join(estimate.header) + "\n")
        for name, lines in estimate.nets():
            if plain(name) in clocks:
                replaced.add(plain(name))
                continue
            target.write("\n".join(lines) + "\n\n")
            written += 1
        taken = set()
        for name, lines in routed.nets():
            if plain(name) not in clocks:
                continue
            connections, capacitors, resistors = routed.sections(name, lines)
            total = float(lines[0].split()[2]) * cap_factor
            out = [f"*D_NET {name} {total:.6g}", "*CONN"]
            own = set()
            for words in connections:
                words[1] = routed.resolve(words[1])
                own.add(plain(words[1]))
                out.append(" ".join(words))

            def belongs(node):
                return plain(node) in own or plain(node.rsplit(":", 1)[0]) == plain(name)

            out.append("*CAP")
            for words in capacitors:
                nodes = [routed.resolve(word) for word in words[1:-1]]
                value = float(words[-1]) * cap_factor
                if len(nodes) == 2:
                    inside = [node for node in nodes if belongs(node)]
                    if not inside:
                        fail(f"{routed.path}: coupling {words} touches no node of {name}")
                    nodes = inside[:1]
                out.append(f"{words[0]} {nodes[0]} {value:.6g}")
            out.append("*RES")
            for words in resistors:
                value = float(words[3]) * res_factor
                out.append(f"{words[0]} {routed.resolve(words[1])} {routed.resolve(words[2])} {value:.6g}")
            out.append("*END")
            target.write("\n".join(out) + "\n\n")
            taken.add(plain(name))
            written += 1
    missing = (clocks - replaced) | (clocks - taken)
    if missing:
        fail(f"{len(missing)} clock nets missing from one of the files, e.g. {sorted(missing)[:3]}")
    print(f"correlate: wrote {args.target}, {written} nets, {len(taken)} of them the extracted clock nets")


def netlist(args):
    """Compare the instances and nets of two databases."""
    import odb

    def read(path):
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        block = db.getChip().getBlock()
        insts = {}
        for inst in block.getInsts():
            insts[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()),
                                     inst.getOrient(), inst.getPlacementStatus())
        nets = {}
        for net in block.getNets():
            pins = sorted((iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms())
            pins += sorted(("port", bterm.getName()) for bterm in net.getBTerms())
            nets[net.getName()] = (net.getSigType(), tuple(pins))
        return insts, nets

    first = read(args.first)
    second = read(args.second)
    lines = []
    same = True
    for label, old, new in (("instances", first[0], second[0]), ("nets", first[1], second[1])):
        removed = sorted(set(old) - set(new))
        added = sorted(set(new) - set(old))
        changed = sorted(name for name in set(old) & set(new) if old[name] != new[name])
        same = same and not (removed or added or changed)
        lines.append(f"{label}: {len(old)} and {len(new)}, {len(removed)} only in the first, "
                     f"{len(added)} only in the second, {len(changed)} changed")
        lines += [f"  only in the first: {name} {old[name]}" for name in removed[:10]]
        lines += [f"  only in the second: {name} {new[name]}" for name in added[:10]]
        lines += [f"  changed: {name} {old[name]} {new[name]}" for name in changed[:10]]
    lines.insert(0, "same netlist" if same else "netlists differ")
    lines.insert(1, f"{args.first} against {args.second}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        print("correlate: " + line)


def read_endpoints(path):
    """Each endpoint's worst path end per check, and the annotation count."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    ends = {}
    unannotated = None
    with open(path) as handle:
        columns = handle.readline().rstrip("\n").split("\t")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if words[0] == "# unannotated" and len(words) == 2:
                unannotated = int(words[1])
                continue
            if len(words) != len(columns):
                fail(f"{path} line {number}: unparsed: {line.strip()[:120]}")
            row = dict(zip(columns, words))
            for key in ("slack", "arrival", "required", "capture"):
                try:
                    row[key] = float(row[key])
                except ValueError:
                    fail(f"{path} line {number}: {key} is not a number: {row[key]}")
            key = (row["check"], row["pin"])
            if key not in ends or row["slack"] < ends[key]["slack"]:
                ends[key] = row
    if unannotated is None:
        fail(f"{path} ends without its annotation count, so it was cut short")
    if not ends:
        fail(f"{path} holds no endpoint")
    return ends, unannotated


def kind(row):
    master, mterm = row["master"], row["mterm"]
    if not master:
        return "output port"
    if "fakeram" in master:
        return "memory pin"
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith(("DFF", "SDF")):
        return "register " + mterm
    return f"other ({master})"


def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def stats_row(label, pairs):
    """Count, mean, spread and extremes of (difference, pin) pairs."""
    values = [value for value, _ in pairs]
    if not values:
        return None
    low = min(pairs)
    high = max(pairs)
    spread = statistics.stdev(values) if len(values) > 1 else 0.0
    return [label, str(len(values)), f"{statistics.fmean(values):+.2f}", f"{spread:.2f}",
            f"{percentile(values, 0.05):+.2f}", f"{percentile(values, 0.95):+.2f}",
            f"{low[0]:+.2f}", f"{high[0]:+.2f}", low[1], high[1]]


STATS_HEADER = ["group", "endpoints", "mean", "sd", "p5", "p95", "min", "max", "at min", "at max"]


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                       for index, (cell, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def difference_tables(title, first, second, checks, groups=True, field="slack"):
    """Statistics of first minus second per check, then per endpoint kind and clock."""
    lines = [title]
    for check in checks:
        keys = sorted(key for key in first if key[0] == check)
        pairs = [(first[key][field] - second[key][field], key[1]) for key in keys]
        rows = [stats_row("all", pairs)]
        if groups:
            by_group = {}
            for key, pair in zip(keys, pairs):
                by_group.setdefault(kind(second[key]), []).append(pair)
                by_group.setdefault("clock " + second[key]["clock"], []).append(pair)
            rows += [stats_row(group, by_group[group]) for group in sorted(by_group)]
        lines.append(f"{check}, {'slow' if check == 'setup' else 'fast'} corner, ps")
        lines += table(STATS_HEADER, rows)
        lines.append("")
    return lines


def selection_table(estimate, routed, mixed, checks):
    """Mean differences over the endpoints that one timing ranks worst."""
    lines = ["mean slack differences over the worst endpoints of one timing, ps"]
    rows = []
    for check in checks:
        keys = [key for key in routed if key[0] == check]
        for label, ranking in (("extraction", routed), ("estimate", estimate)):
            for count in (20, 200, len(keys)):
                worst = sorted(keys, key=lambda key: (ranking[key]["slack"], key[1]))[:count]
                total = statistics.fmean(estimate[key]["slack"] - routed[key]["slack"] for key in worst)
                clock = statistics.fmean(estimate[key]["slack"] - mixed[key]["slack"] for key in worst)
                data = statistics.fmean(mixed[key]["slack"] - routed[key]["slack"] for key in worst)
                rows.append([check, "all" if count == len(keys) else f"{count} worst by {label}", str(count),
                             f"{total:+.1f}", f"{clock:+.1f}", f"{data:+.1f}"])
                if count == len(keys) and label == "estimate":
                    rows.pop()
    lines += table(["check", "endpoints", "count", "estimate less extraction", "clock nets", "data nets"], rows)
    lines.append("")
    return lines


def read_layers(path):
    layers = {}
    dbu = None
    with open(path) as handle:
        handle.readline()
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "# dbu_per_um":
                dbu = float(words[1])
                continue
            if len(words) != 6:
                fail(f"{path}: unparsed: {line.strip()}")
            layers[words[0]] = {"level": int(words[1]), "ohm": float(words[2]), "ff": float(words[3]),
                                "cut": words[4], "cut_ohm": float(words[5])}
    if dbu is None:
        fail(f"{path} ends without the database units")
    return layers, dbu


def guide_totals(path, layers, dbu, clocks):
    """Length, vias, resistance and capacitance of the global route segments
    per net kind and layer, with the layer values of the estimate."""
    by_level = {layer["level"]: name for name, layer in layers.items()}
    totals = {}

    def add(kind_name, layer, length, vias, resistance, capacitance):
        entry = totals.setdefault((kind_name, layer), [0.0, 0, 0.0, 0.0])
        entry[0] += length
        entry[1] += vias
        entry[2] += resistance
        entry[3] += capacitance

    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words == ["("]:
                if net is None:
                    fail(f"{path} line {number}: segments without a net")
                continue
            if words == [")"]:
                net = None
                continue
            if len(words) == 1:
                net = words[0]
                kind_name = "clock" if plain(net) in clocks else "signal"
                continue
            if len(words) != 6 or net is None or words[2] not in layers or words[5] not in layers:
                fail(f"{path} line {number}: unparsed: {line.strip()}")
            x1, y1, x2, y2 = (int(words[index]) for index in (0, 1, 3, 4))
            low, high = sorted((layers[words[2]]["level"], layers[words[5]]["level"]))
            if low == high:
                layer = layers[words[2]]
                length = (abs(x2 - x1) + abs(y2 - y1)) / dbu
                add(kind_name, words[2], length, 0, length * layer["ohm"], length * layer["ff"])
            else:
                for level in range(low, high):
                    layer = layers[by_level[level]]
                    add(kind_name, layer["cut"], 0.0, 1, layer["cut_ohm"], 0.0)
    return totals


def read_routed_layers(path):
    totals = {}
    with open(path) as handle:
        handle.readline()
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if len(words) != 6:
                fail(f"{path}: unparsed: {line.strip()}")
            totals[(words[0], words[1])] = [float(words[2]), int(words[3]), float(words[4]), float(words[5])]
    return totals


def spef_totals(path, clocks):
    """Capacitance, fF, and the sum of resistors, ohm, per net kind."""
    spef = Spef(path)
    totals = {"signal": [0.0, 0.0, 0], "clock": [0.0, 0.0, 0]}
    for name, lines in spef.nets():
        entry = totals["clock" if plain(name) in clocks else "signal"]
        _, _, resistors = spef.sections(name, lines)
        entry[0] += float(lines[0].split()[2]) * spef.cap_scale
        entry[1] += sum(float(words[3]) for words in resistors) * spef.res_scale
        entry[2] += 1
    return totals


def layer_tables(result, clocks):
    layers, dbu = read_layers(os.path.join(result, "layers.tsv"))
    guides = guide_totals(os.path.join(result, "guides.txt"), layers, dbu, clocks)
    routed = read_routed_layers(os.path.join(result, "routed_layers.tsv"))
    estimate = spef_totals(os.path.join(result, "estimate_slow.spef"), clocks)
    extracted = spef_totals(os.path.join(result, "routed.spef"), clocks)
    order = sorted({key[1] for key in list(guides) + list(routed)},
                   key=lambda name: (name[0] != "M", int("".join(ch for ch in name if ch.isdigit()) or 0)))
    header = ["layer", "guide um", "routed um", "guide vias", "routed vias", "guide ohm", "routed ohm",
              "guide fF", "routed fF", "guide fF/um", "routed fF/um"]
    lines = []
    for kind_name in ("signal", "clock"):
        rows = []
        sums = [[0.0, 0, 0.0, 0.0], [0.0, 0, 0.0, 0.0]]
        for layer in order:
            guide = guides.get((kind_name, layer), [0.0, 0, 0.0, 0.0])
            route = routed.get((kind_name, layer), [0.0, 0, 0.0, 0.0])
            if not any(guide) and not any(route):
                continue
            for total, entry in zip(sums, (guide, route)):
                for index in range(4):
                    total[index] += entry[index]
            unit = [f"{entry[3] / entry[0]:.4f}" if entry[0] else "" for entry in (guide, route)]
            rows.append([layer, f"{guide[0]:.0f}", f"{route[0]:.0f}", guide[1], route[1], f"{guide[2]:.0f}",
                         f"{route[2]:.0f}", f"{guide[3]:.0f}", f"{route[3]:.0f}", *unit])
        rows.append(["layers", f"{sums[0][0]:.0f}", f"{sums[1][0]:.0f}", sums[0][1], sums[1][1],
                     f"{sums[0][2]:.0f}", f"{sums[1][2]:.0f}", f"{sums[0][3]:.0f}", f"{sums[1][3]:.0f}", "", ""])
        est = estimate[kind_name]
        ext = extracted[kind_name]
        rows.append(["pins", "", "", "", "", f"{est[1] - sums[0][2]:.0f}", "", f"{est[0] - sums[0][3]:.0f}", "",
                     "", ""])
        rows.append(["nets", "", "", "", "", f"{est[1]:.0f}", f"{ext[1]:.0f}", f"{est[0]:.0f}", f"{ext[0]:.0f}",
                     "", ""])
        lines.append(f"{kind_name} nets ({est[2]} estimated, {ext[2]} extracted): global route segments with the "
                     "estimate's layer values against the routed wires extracted segment by segment")
        lines += table(header, rows)
        lines.append("")
    lines.append("'pins' is the estimate's wire from each pin to its global route cell, the nets' total less the "
                 "segments. 'nets' is each SPEF as timed (the extraction merged, coupling included).")
    return lines


def read_net_caps(path):
    caps = {}
    with open(path) as handle:
        handle.readline()
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 3:
                fail(f"{path} line {number}: unparsed: {line.strip()[:120]}")
            caps[words[0]] = (words[1], float(words[2]))
    return caps


def net_tables(result):
    """Wire capacitance per net as timed, and a check of the merged file."""
    caps = {label: read_net_caps(os.path.join(result, f"nets_{label}.tsv"))
            for label in ("routed", "estimate", "clock_routed")}
    names = set(caps["routed"])
    for label, values in caps.items():
        if set(values) != names:
            fail(f"nets_{label}.tsv lists other nets than nets_routed.tsv")
    wrong = []
    for name in names:
        kind_name, mixed = caps["clock_routed"][name]
        expected = caps["routed" if kind_name == "clock" else "estimate"][name][1]
        if abs(mixed - expected) > 1e-3 + 1e-4 * abs(expected):
            wrong.append(name)
    if wrong:
        fail(f"{len(wrong)} nets time with other parasitics than intended in clock_routed, e.g. {wrong[:3]}")
    lines = ["wire capacitance per net, extraction over estimate, as timed at the slow corner"]
    rows = []
    for kind_name in ("signal", "clock"):
        ratios = []
        estimate_sum = routed_sum = 0.0
        for name in names:
            if caps["routed"][name][0] != kind_name:
                continue
            estimate_value = caps["estimate"][name][1]
            routed_value = caps["routed"][name][1]
            estimate_sum += estimate_value
            routed_sum += routed_value
            if estimate_value > 0:
                ratios.append(routed_value / estimate_value)
        rows.append([kind_name, str(len(ratios)), f"{estimate_sum:.0f}", f"{routed_sum:.0f}",
                     f"{routed_sum / estimate_sum:.3f}", f"{statistics.median(ratios):.3f}",
                     f"{percentile(ratios, 0.05):.3f}", f"{percentile(ratios, 0.95):.3f}"])
    lines += table(["nets", "count", "estimate fF", "extracted fF", "ratio of sums", "median ratio", "p5", "p95"],
                   rows)
    gaps = sorted((caps["routed"][name][1] - caps["estimate"][name][1], name) for name in names)
    rows = [[name, caps["routed"][name][0], f"{caps['estimate'][name][1]:.1f}", f"{caps['routed'][name][1]:.1f}",
             f"{gap:+.1f}"] for gap, name in gaps[:10] + gaps[-10:]]
    lines.append("the ten nets with the least and the ten with the most extracted capacitance over their estimate")
    lines += table(["net", "kind", "estimate fF", "extracted fF", "difference"], rows)
    lines.append(f"every clock net of clock_routed times with its extraction and every other net with its estimate "
                 f"({len(names)} nets checked)")
    return lines


def report(args):
    result = args.result
    lines = [open(os.path.join(result, "netlist.txt")).read().rstrip(), ""]
    timings = {}
    unannotated = {}
    for label in TIMINGS:
        timings[label], unannotated[label] = read_endpoints(os.path.join(result, f"endpoints_{label}.tsv"))
    if len(set(unannotated.values())) != 1:
        fail(f"drivers without parasitics differ between the timings: {unannotated}")
    keys = set(timings["routed"])
    for label, ends in timings.items():
        if set(ends) != keys:
            missing = sorted(keys - set(ends))[:5]
            extra = sorted(set(ends) - keys)[:5]
            fail(f"{label} does not time the routed endpoints: {len(keys - set(ends))} missing "
                 f"({missing}), {len(set(ends) - keys)} extra ({extra})")

    # endpoint counts and worst slack per timing
    checks = ("setup", "hold")
    rows = []
    for label in TIMINGS:
        row = [label]
        for check in checks:
            slacks = [end["slack"] for key, end in timings[label].items() if key[0] == check]
            row += [str(len(slacks)), f"{min(slacks):+.1f}", f"{sum(min(s, 0) for s in slacks):.1f}"]
        rows.append(row)
    lines.append(f"timings ({unannotated['routed']} drivers without parasitics in each)")
    lines += table(["timing", "setup ends", "WNS", "TNS", "hold ends", "WNS", "TNS"], rows)
    lines.append("")
    kinds = {}
    for key, end in timings["routed"].items():
        kinds.setdefault((key[0], kind(end)), 0)
        kinds[(key[0], kind(end))] += 1
    lines.append("endpoints by kind: " + ", ".join(f"{check} {name} {count}"
                                                  for (check, name), count in sorted(kinds.items())))
    lines.append("")

    spef = timings["estimate_stage_spef"]
    stage = timings["estimate_stage"]
    gaps = [spef[key]["slack"] - stage[key]["slack"] for key in keys]
    worst = max(abs(gap) for gap in gaps)
    lines.append(f"estimate written, its pin capacitance put back, and read again, against the estimate itself: "
                 f"{statistics.fmean(gaps):+.3f} ps on average, at most {worst:.3f} ps apart")
    lines.append("")
    if worst > ROUND_TRIP_LIMIT:
        print("\n".join(lines))
        fail(f"the written estimate times up to {worst:.2f} ps away from the estimate itself, "
             f"more than {ROUND_TRIP_LIMIT} ps, so it cannot stand for the estimate")

    estimate, routed, mixed = timings["estimate"], timings["routed"], timings["clock_routed"]
    lines += difference_tables("slack, estimate less extraction", estimate, routed, checks)
    lines += difference_tables("clock nets' share: slack, estimate less estimate with the clock nets extracted",
                               estimate, mixed, checks)
    lines += difference_tables("capture clock latency, estimate less estimate with the clock nets extracted",
                               estimate, mixed, checks, field="capture")
    lines += difference_tables("data arrival, estimate less estimate with the clock nets extracted (launch clock)",
                               estimate, mixed, checks, False, "arrival")
    lines += difference_tables("data nets' share: slack, estimate with the clock nets extracted less extraction",
                               mixed, routed, checks)
    lines += selection_table(estimate, routed, mixed, checks)
    lines += difference_tables("constraints read on the estimate (as the global route stage reads them) less "
                               "read on the extraction, both on the written estimate", spef, estimate, checks)
    lines += difference_tables("slack as the stages read it: global route stage less extraction", stage, routed,
                               checks, False)
    lines += net_tables(result)
    lines.append("")
    clocks = {plain(line.strip()) for line in open(os.path.join(result, "clock_nets.txt")) if line.strip()}
    lines += layer_tables(result, clocks)

    text = "\n".join(lines) + "\n"
    with open(os.path.join(result, "summary.txt"), "w") as out:
        out.write(text)
    print(text, end="")
    print(f"correlate: wrote {os.path.join(result, 'summary.txt')}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("netlist")
    command.add_argument("first")
    command.add_argument("second")
    command.add_argument("out")
    command = commands.add_parser("merge")
    command.add_argument("estimate")
    command.add_argument("routed")
    command.add_argument("clock_nets")
    command.add_argument("target")
    command = commands.add_parser("pin_caps")
    command.add_argument("source")
    command.add_argument("target")
    command = commands.add_parser("report")
    command.add_argument("result")
    args = parser.parse_args()
    {"netlist": netlist, "pin_caps": pin_caps, "merge": merge, "report": report}[args.command](args)


if __name__ == "__main__":
    main()

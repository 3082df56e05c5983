#!/usr/bin/env python3
"""Late and early timing models from the block's own timing"""

import argparse
import csv
import math
import os

import liberty

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
EDGES = {"rising_edge": "rise", "falling_edge": "fall"}
TREES = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}
TRANSITIONS = ("rise", "fall")


def read_figures(path):
    """{(port, figure, clock, transition, load): ps}"""
    figures = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            key = (row["port"], row["figure"], row["clock"], row["transition"], row["load_ff"])
            figures[key] = float(row["ps"])
    return figures


def clock_ports(figures):
    """{clock port: clock} from the insertion or clock pin rows."""
    return {key[0]: key[2] for key in figures if key[1].startswith(("insertion_", "pin_"))}


def up(value):
    return f"{math.ceil(value * 100) / 100:.2f}"


def down(value):
    return f"{math.floor(value * 100) / 100:.2f}"


def widened(figures, key, loads, halfway, side, lookup):
    """A table's values at the loads, moved out so that the straight line
    between two loads passes the block's figure halfway on the safe side."""
    values = [lookup(figures, (*key, f"{load:.3f}"), "block") for load in loads]
    sign = 1 if side == "late" else -1
    shortfalls = [max(0.0, sign * (lookup(figures, (*key, middle), "block") - (low + high) / 2))
                  for middle, low, high in zip(halfway, values, values[1:])]
    moves = [max([0.0, *shortfalls[max(0, number - 1):number + 1]]) for number in range(len(values))]
    return [value + sign * move for value, move in zip(values, moves)]


def write_wrapper(base, target, top):
    cell = base.groups("cell")[0]
    types = {group.name: group for group in base.groups("type")}
    declarations, connections = [], []
    for group in cell.groups():
        if group.kind == "bus":
            bits = types[group.attribute("bus_type")]
            width = f"[{bits.attribute('bit_from')}:{bits.attribute('bit_to')}] "
        elif group.kind == "pin":
            width = ""
        else:
            continue
        declarations.append(f"  {group.attribute('direction')} {width}{group.name};")
        connections.append(f".{group.name}({group.name})")
    names = [connection[1:connection.index("(")] for connection in connections]
    lines = [f"module {top}_wrapper ({', '.join(names)});", *declarations,
             f"  {top} block ({', '.join(connections)});", "endmodule"]
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"views: wrote {target}, {len(names)} ports of {top} around one instance")


def fold(args):
    base = liberty.read(args.base)
    block = read_figures(args.block)
    model = read_figures(args.model)
    loads = sorted({float(load) for load in args.loads.split()} | {float(key[4]) for key in block if key[1] == "load"})
    load_text = ", ".join(f"{load:.3f}" for load in loads)
    halfway = [f"{(low + high) / 2:.3f}" for low, high in zip(loads, loads[1:])]
    clocks = clock_ports(block)
    missing = []

    def figure(figures, key, source):
        if key not in figures:
            missing.append(f"{source} {','.join(key)}")
            return 0.0
        return figures[key]

    # The optimistic direction of each figure, for --optimistic only.
    skews = {}
    for item in args.optimistic:
        port, name, amount = item.rsplit(":", 2)
        skews[(port, name)] = float(amount) * (1 if name == "earliest" else -1)

    libraries = {}
    for side, name in (("late", os.path.basename(args.late)), ("early", os.path.basename(args.early))):
        library = liberty.read(args.base)
        library.head = f"library ({name.removesuffix('.lib')})"
        library.items = [item for item in library.items if not (isinstance(item, liberty.Group) and item.kind == "lu_table_template")]
        template = liberty.Group("lu_table_template(output_load)")
        template.items = ["variable_1 : total_output_net_capacitance;", f'index_1("{load_text}");']
        position = next(number for number, item in enumerate(library.items) if isinstance(item, liberty.Group))
        library.items.insert(position, template)
        libraries[side] = library

    counts = {"checks": 0, "outputs": 0, "trees": 0}
    for side, library in libraries.items():
        for pin in liberty.pins(library.groups("cell")[0]).values():
            for arc in pin.groups("timing"):
                kind = arc.attribute("timing_type")
                related = arc.attribute("related_pin")

                # setup and hold, the same in both models
                if kind in CHECKS:
                    name = CHECKS[kind]
                    for rf in TRANSITIONS:
                        table = arc.groups(f"{rf}_constraint")[0]
                        written = liberty.table(table)[1][0]
                        key = (pin.name, name, clocks.get(related, related), rf, "")
                        value = written + figure(block, key, "block") - figure(model, key, "model")
                        value += skews.get((pin.name, name), 0.0)
                        table.set_line("values", f'values("{up(value)}");')
                    counts["checks"] += 1

                # Clock to output against the load on the output's net, from
                # the clock's arrival at the model's pin, the latest in the
                # late model and the earliest in the early one. The output
                # pin has no capacitance, because the block's own net is in
                # the figures and a reader would add it to the load.
                elif kind in EDGES:
                    pin.set_line("capacitance", "capacitance : 0;")
                    clock = clocks.get(related, related)
                    extreme, figure_name = ("max", "latest") if side == "late" else ("min", "earliest")
                    pin_time = figure(model, (related, f"pin_{extreme}", clock, EDGES[kind], ""), "model")
                    shift = skews.get((pin.name, figure_name), 0.0)
                    round_out = up if side == "late" else down
                    arc.items = [item for item in arc.items if not isinstance(item, liberty.Group)]
                    for rf in TRANSITIONS:
                        delays = [value - pin_time + shift for value in
                                  widened(block, (pin.name, figure_name, clock, rf), loads, halfway, side, figure)]
                        slews = widened(block, (pin.name, f"slew_{extreme}", clock, rf), loads, halfway, side, figure)
                        for table_name, values in ((f"cell_{rf}", delays), (f"{rf}_transition", slews)):
                            table = liberty.Group(f"{table_name}(output_load)")
                            table.items = [f'index_1("{load_text}");',
                                           f'values("{",".join(round_out(value) for value in values)}");']
                            arc.items.append(table)
                    counts["outputs"] += 1

                # insertion from the clock's arrival at the model's pin
                elif kind in TREES:
                    extreme = TREES[kind]
                    clock = clocks.get(pin.name, pin.name)
                    for rf in TRANSITIONS:
                        value = (figure(block, (pin.name, f"insertion_{extreme}", clock, rf, ""), "block")
                                 - figure(model, (pin.name, f"pin_{extreme}", clock, rf, ""), "model"))
                        table = arc.groups(f"cell_{rf}")[0]
                        table.set_line("values", f'values("{(up if extreme == "max" else down)(value)}");')
                    counts["trees"] += 1

                else:
                    raise SystemExit(f"views: {args.base} has a {kind} arc at {pin.name}, which this script does not fold")

    # every check and output that the block times must have its arc
    arcs = set()
    for pin in liberty.pins(base.groups("cell")[0]).values():
        for arc in pin.groups("timing"):
            kind = arc.attribute("timing_type")
            names = [CHECKS[kind]] if kind in CHECKS else ["latest", "earliest"] if kind in EDGES else []
            arcs.update((pin.name, name, clocks.get(arc.attribute("related_pin"))) for name in names)
    for key in block:
        if key[1] in ("setup", "hold", "latest", "earliest") and key[:3] not in arcs:
            missing.append(f"model arc {','.join(key[:3])}")
    if missing:
        for item in sorted(set(missing))[:20]:
            print(f"views: missing {item}")
        raise SystemExit(f"views: {len(set(missing))} figures or arcs missing, no model written")

    for side, path in (("late", args.late), ("early", args.early)):
        liberty.write(libraries[side], path)
        print(f"views: wrote {path}, {counts['checks'] // 2} checks, {counts['outputs'] // 2} outputs "
              f"at {len(loads)} loads and {counts['trees'] // 2} clock tree arcs from the block's {side} timing")
    for (port, name), amount in skews.items():
        print(f"views: {port} {name} moved {abs(amount):.2f} ps to the optimistic side, as asked")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="a netlist around one instance of the model")
    wrapper.add_argument("--base", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--out", required=True)
    models = commands.add_parser("fold", help="the late and early models")
    models.add_argument("--base", required=True, help="the writer's model, for its pins and arcs")
    models.add_argument("--block", required=True, help="the block's figures under the sign-off constraints")
    models.add_argument("--model", required=True, help="the writer's model timed under the same drivers and loads")
    models.add_argument("--late", required=True)
    models.add_argument("--early", required=True)
    models.add_argument("--loads", required=True, help="loads of the output tables besides the constraints' own, fF")
    models.add_argument("--optimistic", action="append", default=[], metavar="PORT:FIGURE:PS",
                        help="move one arc to the optimistic side, to test the comparison")
    args = parser.parse_args()
    if args.command == "wrapper":
        write_wrapper(liberty.read(args.base), args.out, args.top)
    else:
        fold(args)


if __name__ == "__main__":
    main()

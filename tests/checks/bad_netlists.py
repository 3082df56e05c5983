#!/usr/bin/env python3
"""Bad netlists for the project checks."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "checks"))
import netlist as reader  # noqa: E402

SCAN_FLOP = "SDFHx1_ASAP7_75t_R"


def instance_span(text, name):
    """Start and end of one instance statement, found by its name."""
    bare = re.escape(name.strip().lstrip("\\"))
    match = re.search(rf"^\s*\S+\s+(\\{bare}\s+|{bare}\s*)\(", text, re.MULTILINE)
    if match is None:
        raise ValueError(f"instance {name} not found")
    return match.start(), text.index(");", match.end()) + 2


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    statement, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise ValueError(f"{name} has no single pin {pin}")
    return text[:start] + statement + text[end:]


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def chain_break(text, design):
    """Tie the scan input of a flop deep in a chain to scan_en."""
    flops = [instance for instance in design.instances if instance.cell == SCAN_FLOP]
    outputs = {instance.pins["QN"][0] for instance in flops if instance.pins.get("QN")}
    for flop in flops[len(flops) // 2:]:
        if flop.pins.get("SI", [None])[0] in outputs:
            print(f"bad_netlists: scan input of {flop.name} tied to scan_en")
            return reconnect(text, escaped(flop.name), "SI", "scan_en")
    raise ValueError("no flop fed by another flop")


def cross_domain(text, design):
    """Move one core_clk flop to ring_clk."""
    for flop in design.instances:
        if flop.cell == SCAN_FLOP and flop.pins.get("CLK") == ["core_clk"]:
            print(f"bad_netlists: {flop.name} moved to ring_clk")
            return reconnect(text, escaped(flop.name), "CLK", "ring_clk")
    raise ValueError("no flop clocked straight from core_clk")


def sync_end(text, design):
    """Turn the flop at the end of the ring chain into a synchronizer first stage."""
    drivers = {}
    for instance in design.instances:
        for pin in ("QN", "Y"):
            if instance.pins.get(pin):
                drivers[instance.pins[pin][0]] = instance
    aliases = {left: right for left, right in design.assigns}
    net = aliases.get("scan_out[8]", "scan_out[8]")
    flop = drivers.get(net)
    while flop is not None and re.match(r"(BUF|HB|INV)", flop.cell):
        flop = drivers.get(flop.pins["A"][0])
    if flop is None or flop.cell != SCAN_FLOP:
        raise ValueError("scan_out[8] is not driven from a flop through buffers")
    renamed = "u_scan_end_sync.meta$_DFF_P_"
    text = reconnect(text, escaped(flop.name), "D", "ring_rst_n")
    start, end = instance_span(text, escaped(flop.name))
    statement = text[start:end].replace(escaped(flop.name), escaped(renamed), 1)
    print(f"bad_netlists: {flop.name} renamed {renamed}, its D taken from ring_rst_n")
    return text[:start] + statement + text[end:]


def withdrawn(text, design):
    """Swap one 64x256 memory for the withdrawn 256x256 shape."""
    changed, count = re.subn(r"^(\s*)fakeram7_64x256(\s)", r"\1fakeram7_256x256\2", text, count=1, flags=re.MULTILINE)
    if count != 1:
        raise ValueError("no fakeram7_64x256 in the netlist")
    print("bad_netlists: one fakeram7_64x256 swapped for fakeram7_256x256")
    return changed


PORTS = [
    ("input", "core_clk", 1), ("input", "core_rst_n", 1), ("input", "ring_clk", 1), ("input", "ring_rst_n", 1),
    ("input", "w_tx_valid", 1), ("output", "w_tx_ready", 1), ("input", "w_tx_sof", 1), ("input", "w_tx_data", 256),
    ("output", "w_crd_valid", 1), ("output", "w_crd_flits", 8), ("output", "w_link_up", 1),
    ("output", "w_rx_valid", 1), ("output", "w_rx_sof", 1), ("output", "w_rx_eof", 1), ("output", "w_rx_bad", 1),
    ("output", "w_rx_data", 256), ("output", "e_tx_valid", 1), ("output", "e_tx_sof", 1),
    ("output", "e_tx_data", 256), ("input", "e_rx_valid", 1), ("input", "e_rx_sof", 1), ("input", "e_rx_data", 256),
    ("input", "r_in_valid", 1), ("input", "r_in_data", 16), ("output", "r_out_valid", 1),
    ("output", "r_out_data", 16), ("input", "scan_en", 1), ("input", "scan_in", 9), ("output", "scan_out", 9),
]


def small(gate_off=False):
    """A block with the top's ports and nine short chains, one inverter and a clock gate on the way."""
    lines = [f"module forth_fec ({', '.join(name for _, name, _ in PORTS)});"]
    for direction, name, width in PORTS:
        lines.append(f" {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    lines.append(" wire low;")
    lines.append(" wire gclk;")
    lines.append(" TIELOx1_ASAP7_75t_R tie (.L(low));")
    enable = "low" if gate_off else "scan_en"
    lines.append(f" ICGx2_ASAP7_75t_R gate (.CLK(core_clk), .ENA(low), .SE({enable}), .GCLK(gclk));")
    for chain in range(9):
        previous = f"scan_in[{chain}]"
        for position in range(3 + chain):
            name = f"chain{chain}_flop{position}"
            clock = "ring_clk" if chain == 8 else ("gclk" if position % 2 else "core_clk")
            data = "low"
            if position == 1 and chain in (0, 8):
                name = "u_core_rst_sync.u_sync.meta$_DFF_P_" if chain == 0 else "u_ring_rst_sync.u_sync.meta$_DFF_P_"
                data = "core_rst_n" if chain == 0 else "ring_rst_n"
            output = f"q_{chain}_{position}"
            lines.append(f" wire {output};")
            lines.append(f" {SCAN_FLOP} {escaped(name)} (.CLK({clock}), .D({data}), .SE(scan_en), "
                         f".SI({previous}), .QN({output}));")
            previous = output
            if chain == 2 and position == 1:
                lines.append(f" wire {output}_n;")
                lines.append(f" INVx1_ASAP7_75t_R inverter (.A({output}), .Y({output}_n));")
                previous = f"{output}_n"
        lines.append(f" assign scan_out[{chain}] = {previous};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    kind, source, target = sys.argv[1:4]
    mutations = {"chain_break": chain_break, "cross_domain": cross_domain, "sync_end": sync_end,
                 "withdrawn": withdrawn}
    try:
        if kind in ("small", "small_gate_off"):
            text = small(gate_off=kind == "small_gate_off")
        elif kind in mutations:
            with open(source) as handle:
                text = handle.read()
            design = reader.read(source) if kind != "withdrawn" else None
            text = mutations[kind](text, design)
        else:
            raise ValueError(f"no bad netlist {kind}")
    except (OSError, ValueError, reader.ParseError) as error:
        print(f"bad_netlists: FAIL, {error}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"bad_netlists: wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

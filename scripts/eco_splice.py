#!/usr/bin/env python3
"""Netlist of the late change: the frozen netlist with the change's patch module and new registers spliced in."""
import argparse
import re
import sys

PIPES = 4
BANKS = 4
ID_W = 7

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    sys.exit(f"eco_splice: {message}")


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire"):
                continue
            self.cells[name.strip().lstrip("\\")] = (master, dict(PIN.findall(body)), match.span())

    def find(self, pattern):
        found = [name for name in self.cells if re.fullmatch(pattern, name)]
        if len(found) != 1:
            fail(f"{len(found)} cells match {pattern}")
        return found[0]

    def net(self, cell, pin):
        net = self.cells[cell][1].get(pin)
        if net is None:
            fail(f"{cell} has no net on {pin}")
        # an escaped name keeps the space that ends it
        return net.strip() + " " if net.startswith("\\") else net.strip()


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("frozen", help="netlist of the frozen routed database")
    parser.add_argument("patch", help="synthesized patch module")
    parser.add_argument("chains", help="frozen scan order, chain and register a line")
    parser.add_argument("frozen_report", help="frozen chain report")
    parser.add_argument("out", help="netlist to write")
    parser.add_argument("report", help="chain report to write")
    parser.add_argument("--entries", type=int, required=True, help="entries per dispatch bank")
    args = parser.parse_args()
    entries = args.entries

    netlist = Netlist(open(args.frozen).read())
    edits = []          # (start, end, new text)
    wires = []
    new_cells = []

    def rewire(cell, pin, net):
        master, pins, (start, end) = netlist.cells[cell]
        body = netlist.text[start:end]
        old = f".{pin}({pins[pin]})"
        if body.count(old) != 1:
            fail(f"cannot rewire {cell}/{pin}")
        edits.append((start, end, body.replace(old, f".{pin}({net})")))

    def register(pattern):
        return netlist.find(pattern)

    # Frozen registers that the change reads or whose next state it takes over
    connections = {name: [] for name in (
        "mispredict_n", "known_n", "way_n", "id_n", "way_valid_n", "outcome", "way_d", "way_valid_d",
        "train_way_d", "train_conf_d", "way_d_new", "way_valid_d_new", "train_way_d_new", "train_conf_d_new")}

    for p in range(PIPES):
        mispredict = register(rf"u_issue\.way_mispredict_q\[{p}\]\$\w+")
        connections["mispredict_n"].append(netlist.net(mispredict, "QN"))
        for bit in range(ID_W):
            connections["id_n"].append(netlist.net(register(rf"u_issue\.pipe\[{p}\]\.id7_q\[{bit}\]\$\w+"), "QN"))
    for bit in range(64):
        connections["outcome"].append(f"oc_data[{bit}]")

    for bank in range(BANKS):
        for slot in range(entries):
            k = bank * entries + slot
            prefix = rf"bank\[{bank}\]\.u_entries\.entry\[{slot}\]"
            for bit in range(2):
                cell = register(rf"{prefix}\.way_q\[{bit}\]\$\w+")
                connections["way_d"].append(netlist.net(cell, "D"))
                net = f"eco_way_d[{2 * k + bit}]"
                connections["way_d_new"].append(net)
                rewire(cell, "D", net)
            cell = register(rf"{prefix}\.way_valid_q\$\w+")
            connections["way_valid_n"].append(netlist.net(cell, "QN"))
            connections["way_valid_d"].append(netlist.net(cell, "D"))
            net = f"eco_way_valid_d[{k}]"
            connections["way_valid_d_new"].append(net)
            rewire(cell, "D", net)
    wires += [f"wire [{8 * entries - 1}:0] eco_way_d;", f"wire [{4 * entries - 1}:0] eco_way_valid_d;"]

    for field in ("way", "conf"):
        for bit in range(2 * PIPES):
            cell = register(rf"u_issue\.train_{field}_q\[{bit}\]\$\w+")
            connections[f"train_{field}_d"].append(netlist.net(cell, "D"))
            net = f"eco_train_{field}_d[{bit}]"
            connections[f"train_{field}_d_new"].append(net)
            rewire(cell, "D", net)
        wires.append(f"wire [7:0] eco_train_{field}_d;")

    # New registers: each pipe's reported way and way-known bit, clocked and enabled as its outcome registers
    added = []
    for p in range(PIPES):
        reference = register(rf"u_issue\.way_mispredict_q\[{p}\]\$\w+")
        master = netlist.cells[reference][0]
        for name, data, output in (
                [(f"u_issue.report_way_known_q[{p}]$_DFF_P_", f"oc_data[{16 * p}]", "known_n")]
                + [(f"u_issue.report_way_q[{2 * p + bit}]$_DFF_P_", f"oc_data[{16 * p + 1 + bit}]", "way_n")
                   for bit in range(2)]):
            qn = f"eco_{output}[{len(connections[output])}]"
            connections[output].append(qn)
            added.append((name, master, data, netlist.net(reference, "CLK"), netlist.net(reference, "SE"), qn))
    wires += ["wire [3:0] eco_known_n;", "wire [7:0] eco_way_n;"]
    # way_n is ordered pipe by pipe, two bits each, as the patch reads it
    connections["way_n"] = [f"eco_way_n[{i}]" for i in range(2 * PIPES)]
    connections["known_n"] = [f"eco_known_n[{p}]" for p in range(PIPES)]
    renamed = []
    for name, master, data, clock, enable, qn in added:
        field = "way_n" if "report_way_q" in name else "known_n"
        index = int(re.search(r"\[(\d+)\]", name).group(1))
        renamed.append((name, master, data, clock, enable, f"eco_{field}[{index}]"))
    added = renamed

    # Scan: the new registers join the chain behind the last register of their unit
    order = {}
    for line in open(args.chains):
        chain, name = line.rstrip("\n").split("\t")
        order.setdefault(int(chain), []).append(name.replace("\\", ""))
    anchor = None
    for chain, members in order.items():
        for index, name in enumerate(members):
            if name.startswith("u_issue."):
                anchor = (chain, index)
    if anchor is None:
        fail("no chain holds a register of u_issue")
    chain, index = anchor
    members = order[chain]
    if index + 1 < len(members):
        follower = members[index + 1]
        source = netlist.net(follower, "SI")
    else:
        follower = None
        buffer = f"scan_out_buffer_{chain}"
        source = netlist.net(buffer, "A")
    for name, master, data, clock, enable, qn in sorted(added, key=lambda cell: cell[0]):
        new_cells.append(f" {master} {escaped(name)} (.CLK({clock}),\n    .QN({qn}),\n    .D({data}),\n"
                         f"    .SE({enable}),\n    .SI({source}));\n")
        source = qn
    if follower is not None:
        rewire(follower, "SI", source)
    else:
        rewire(f"scan_out_buffer_{chain}", "A", source)
    order[chain][index + 1:index + 1] = [cell[0] for cell in sorted(added, key=lambda cell: cell[0])]

    # Patch instance, vectors MSB first
    ports = []
    for port, nets in connections.items():
        ports.append(f"    .{port}({{{', '.join(reversed(nets))}}})")
    new_cells.append(" liq_way_patch eco_patch (\n" + ",\n".join(ports) + ");\n")

    # Write
    text = netlist.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    position = text.index("endmodule")
    text = text[:position] + "".join(new_cells) + text[position:]
    declarations = text.index(" wire ")
    text = text[:declarations] + "".join(f" {wire}\n" for wire in wires) + text[declarations:]
    patch = open(args.patch).read()
    with open(args.out, "w") as handle:
        handle.write(text.rstrip() + "\n\n" + patch)

    clocks = {}
    for line in open(args.frozen_report):
        match = re.match(r"chain\s+(\d+)\s+clock\s+(\S+)", line)
        if match:
            clocks[int(match.group(1))] = match.group(2)
    with open(args.report, "w") as handle:
        for chain in sorted(order):
            handle.write(f"chain {chain}  clock {clocks[chain]:<8s}  registers {len(order[chain]):5d}\n")
    print(f"eco_splice: {len(added)} registers added to chain {anchor[0]}, {len(edits)} pins rewired")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Sum the clock gates' enable rates of a bench run by kind and unit, with the registers behind each gate."""

import argparse
import collections
import re
import sys

KINDS = [
    ("u_clock_gate", "bank"),
    ("u_alloc_gate", "allocation"),
    ("u_rewrite_gate", "rewrite"),
    ("u_delay_gate", "delay"),
]
OUTPUT_PINS = {"Y", "QN", "GCLK", "SN", "CON", "H", "L", "rdata_out"}
CELL = re.compile(r"^  (\w+) (\\\S+|\w+)\s+\(\n(.*?)\n  \);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*)\),?$")


def gate_kind(path):
    for name, kind in KINDS:
        if path.endswith(name):
            return kind
    return None


def gate_unit(path):
    match = re.search(r"(bank\[\d+\])", path)
    return match.group(1) if match else "top"


def read_log(name):
    rates = {}
    loads = []
    edges = {}
    passed = False
    with open(name) as log:
        for line in log:
            words = line.split()
            if line.startswith("RATE "):
                kind, group, path = words[1], words[2], words[3]
                figures = [int(word) for word in words[4:8]]
                if kind == "gate":
                    rates[path.removeprefix("liq_tb.dut.").removesuffix(".u_gate_rate.u_counter")] = figures
                else:
                    loads.append((kind, group, path, figures))
            elif line.startswith("EDGES "):
                edges[words[1].removeprefix("liq_tb.dut.").removesuffix(".u_gate_rate")] = int(words[2])
            elif line.strip() == "BENCH PASS":
                passed = True
    return rates, loads, edges, passed


def read_netlist(name):
    with open(name) as netlist:
        text = netlist.read()
    cells = []
    for cell, instance, body in CELL.findall(text):
        pins = {}
        for line in body.splitlines():
            match = PIN.search(line.strip())
            if match:
                pins[match.group(1)] = match.group(2).strip()
        cells.append((cell, instance.lstrip("\\"), pins))
    return cells


# Longest chain of cells from a register output or an input port to each gate's enable
def enable_depths(cells, gates):
    driver = {}
    for cell, instance, pins in cells:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (cell, pins)
    depth = {}

    def levels(net):
        if net in depth:
            return depth[net]
        depth[net] = (0, False)
        source = driver.get(net)
        if source is None:
            result = (0, not net.startswith(("1'b", "_")) and "." not in net)
        elif "DFF" in source[0] or "ICG" in source[0] or "fakeregfile" in source[0]:
            result = (0, False)
        else:
            deepest = 0
            from_port = False
            for pin, input_net in source[1].items():
                if pin not in OUTPUT_PINS:
                    below, port = levels(input_net)
                    deepest = max(deepest, below)
                    from_port |= port
            result = (deepest + 1, from_port)
        depth[net] = result
        return result

    sys.setrecursionlimit(100000)
    return {path: levels(pins["ENA"]) for path, pins in gates.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="simulator log of the workload run with the probes")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the same sources")
    parser.add_argument("--title", required=True)
    parser.add_argument("--gates", type=int, required=True, help="number of clock gates the sources hold")
    args = parser.parse_args()

    rates, loads, edges, passed = read_log(args.log)
    errors = []
    if not passed:
        errors.append(f"{args.log}: the run did not end in BENCH PASS")

    # gates and their registers in the netlist
    cells = read_netlist(args.netlist)
    gates = {}
    clock_net = {}
    for cell, instance, pins in cells:
        if cell.startswith("ICG"):
            path = instance.removesuffix(".u_icg")
            gates[path] = pins
            clock_net[pins["GCLK"]] = path
    registers = collections.Counter()
    child_gates = collections.Counter()
    for cell, instance, pins in cells:
        if "DFF" in cell and pins.get("CLK") in clock_net:
            registers[clock_net[pins["CLK"]]] += 1
        elif cell.startswith("ICG") and pins.get("CLK") in clock_net:
            child_gates[clock_net[pins["CLK"]]] += 1

    # every gate seen once in both, with one cycle count and an edge count that matches its enable
    if len(rates) != args.gates:
        errors.append(f"{len(rates)} gates reported by the run, {args.gates} expected")
    if set(rates) != set(gates):
        missing = sorted(set(gates) ^ set(rates))
        errors.append(f"gates of the run and of the netlist differ: {' '.join(missing[:6])}")
    cycle_counts = {figures[1] for figures in rates.values()}
    if len(cycle_counts) > 1:
        errors.append(f"gates counted different numbers of cycles: {sorted(cycle_counts)}")
    for path, figures in rates.items():
        if gate_kind(path) is None:
            errors.append(f"{path}: gate of no known kind")
        if abs(edges.get(path, -10) - figures[0]) > 1:
            errors.append(f"{path}: enabled in {figures[0]} cycles but its clock rose {edges.get(path)} times")
    depths = enable_depths(cells, {path: gates[path] for path in rates if path in gates})

    # sums by kind and unit
    rows = collections.defaultdict(lambda: [0, 0, 0, 0, 0, 0, 0, 0, False])
    for path, (enabled, cycles, window_enabled, window_cycles) in rates.items():
        for key in ((gate_kind(path), gate_unit(path)), (gate_kind(path), "all")):
            row = rows[key]
            row[0] += 1
            row[1] += registers[path]
            row[2] += enabled / cycles
            row[3] += window_enabled / window_cycles if window_cycles else 0.0
            row[4] += registers[path] * enabled / cycles
            row[5] += registers[path] * window_enabled / window_cycles if window_cycles else 0.0
            row[6] += child_gates[path]
            row[7] = max(row[7], depths.get(path, (0, False))[0])
            row[8] |= depths.get(path, (0, False))[1]

    cycles = cycle_counts.pop() if len(cycle_counts) == 1 else 0
    window = next(iter(rates.values()))[3] if rates else 0
    print(f"{args.title}")
    print(f"workload run: {cycles} cycles of clk, of which {window} in the four-loads-a-cycle window")
    print(f"registers from {args.netlist}, clocked directly by each gate's output")
    print()
    header = ("kind", "unit", "gates", "registers", "gates below", "enable run", "enable window",
              "register clocks/cycle run", "window", "enable depth")
    print("{:<11} {:<8} {:>5} {:>9} {:>11} {:>10} {:>13} {:>25} {:>7} {:>12}".format(*header))
    order = [kind for _, kind in KINDS]
    for key in sorted(rows, key=lambda key: (order.index(key[0]), key[1] == "all", key[1])):
        gates_count, regs, rate, window_rate, clocks, window_clocks, below, depth, port = rows[key]
        print("{:<11} {:<8} {:>5} {:>9} {:>11} {:>9.1f}% {:>12.1f}% {:>25.1f} {:>7.1f} {:>12}".format(
            key[0], key[1], gates_count, regs, below, 100 * rate / gates_count, 100 * window_rate / gates_count,
            clocks, window_clocks, f"{depth} cells" + (", port" if port else "")))
    print()
    print("enable: mean over the gates of the share of cycles with the enable high")
    print("register clocks/cycle: registers behind a gate times its enable rate, summed")
    print("enable depth: most cells between a register (or a port, marked) and a gate's enable pin")

    # load conditions and valid bits of the bound probes
    if loads:
        groups = collections.defaultdict(list)
        for kind, group, _, (enabled, cycles, window_enabled, window_cycles) in loads:
            groups[(kind, group)].append((enabled / cycles, window_enabled / window_cycles if window_cycles else 0.0))
        print()
        print("{:<5} {:<17} {:>9} {:>9} {:>9} {:>9} {:>12} {:>11}".format(
            "probe", "group", "instances", "mean run", "max run", "mean win", "max window", "under 25%"))
        for (kind, group), figures in sorted(groups.items()):
            run = [rate for rate, _ in figures]
            win = [rate for _, rate in figures]
            under = sum(1 for rate in run if rate < 0.25)
            print("{:<5} {:<17} {:>9} {:>8.1f}% {:>8.1f}% {:>8.1f}% {:>11.1f}% {:>11}".format(
                kind, group, len(figures), 100 * sum(run) / len(run), 100 * max(run), 100 * sum(win) / len(win),
                100 * max(win), under))
        print("under 25%: instances whose condition holds in under a quarter of the run's cycles")

    for error in errors:
        print(f"ERROR {error}", file=sys.stderr)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())

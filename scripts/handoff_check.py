#!/usr/bin/env python3
"""Drop-in check of the late change's hand-off views against the frozen block's."""

import argparse
import fnmatch
import gzip
import math
import re
import sys
import tomllib
from pathlib import Path

CORNERS = ("slow", "typical", "fast")


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s{}();:,"\\]+|[{}();:,]|\\')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for token in LIBERTY_TOKEN.findall(text):
        if token != "\\":
            yield token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as source:
        tokens = list(liberty_tokens(source.read()))
    position = 0

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            parent.attributes[name] = tokens[position + 1].strip('"')
            position += 2
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            return
        if tokens[position] != "(":
            raise ValueError(f"{path}: unexpected {tokens[position]!r} after {name}")
        args = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if tokens[position] == "{":
            position += 1
            group = Group(name, args)
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            parent.attributes.setdefault(name, args)
            if tokens[position] == ";":
                position += 1

    top = Group("file", [])
    while position < len(tokens):
        statement(top)
    if len(top.groups) != 1 or top.groups[0].kind != "library":
        raise ValueError(f"{path}: not one library group")
    return top.groups[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    """A lookup table with its axes named by the template, evaluated as the timer does: linear within and beyond
    the index."""

    def __init__(self, group, templates):
        self.axes = []
        template = templates.get(group.args[0] if group.args else "scalar")
        for number in (1, 2):
            index = group.attributes.get(f"index_{number}")
            if index is None and template is not None:
                index = template.attributes.get(f"index_{number}")
            if index is None:
                break
            variable = template.attributes[f"variable_{number}"] if template is not None else f"axis_{number}"
            self.axes.append((variable, numbers(index[0])))
        rows = [numbers(row) for row in group.attributes["values"]]
        self.values = rows if len(self.axes) == 2 else [value for row in rows for value in row]

    def at(self, **point):
        if not self.axes:
            return self.values[0]
        coordinates = [point[variable] for variable, _ in self.axes]
        if len(self.axes) == 1:
            return interpolate(self.axes[0][1], self.values, coordinates[0])
        column = [interpolate(self.axes[1][1], row, coordinates[1]) for row in self.values]
        return interpolate(self.axes[0][1], column, coordinates[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = next((i for i in range(1, len(index) - 1) if x < index[i]), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (x - x0) / (x1 - x0)


def library_units(library):
    time = library.attributes.get("time_unit", "1ns").lower()
    load = [value.lower() for value in library.attributes.get("capacitive_load_unit", ["1", "pf"])]
    time_ps = {"1ps": 1.0, "1ns": 1000.0}[time]
    load_ff = float(load[0]) * {"ff": 1.0, "pf": 1000.0}[load[1]]
    return time_ps, load_ff


def templates_of(library):
    return {group.args[0]: group for group in library.find("lu_table_template")}


def read_model(path):
    """Pins of the block's cell: direction, capacitance, load limit and arcs by (kind, clock)."""
    library = parse_liberty(path)
    time_ps, load_ff = library_units(library)
    templates = templates_of(library)
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, not one")
    pins = {}
    for pin in cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]:
        name = pin.args[0]
        arcs = {}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in ("rising_edge", "falling_edge"):
                kind += ":early" if "sdf_cond" in timing.attributes else ":late"
            key = (kind, timing.attributes.get("related_pin", name))
            if key in arcs:
                raise ValueError(f"{path}: pin {name} has two {key[0]} arcs on {key[1]}")
            arcs[key] = {table.kind: (Table(table, templates), time_ps) for table in timing.groups}
        pins[name] = {
            "direction": pin.attributes.get("direction"),
            "capacitance": float(pin.attributes.get("capacitance", "nan")) * load_ff,
            "max_capacitance": float(pin.attributes.get("max_capacitance", "inf")) * load_ff,
            "arcs": arcs,
        }
    return pins


def read_driver(path, cell_name):
    """Delay and transition of the budget's driver as functions of its load, from rest (input transition 0)."""
    library = parse_liberty(path)
    time_ps, load_ff = library_units(library)
    templates = templates_of(library)
    cell = next((group for group in library.find("cell") if group.args[0] == cell_name), None)
    if cell is None:
        raise ValueError(f"{path}: no cell {cell_name}")
    outputs = [pin for pin in cell.find("pin") if pin.attributes.get("direction") == "output"]
    timings = [timing for timing in outputs[0].find("timing") if timing.attributes.get("timing_sense") == "positive_unate"]
    if len(outputs) != 1 or len(timings) != 1:
        raise ValueError(f"{path}: {cell_name} is not a buffer with one output arc")
    tables = {table.kind: Table(table, templates) for table in timings[0].groups}

    def driver(edge, load):
        point = {"input_net_transition": 0.0, "total_output_net_capacitance": load / load_ff}
        return (tables[f"cell_{edge}"].at(**point) * time_ps, tables[f"{edge}_transition"].at(**point) * time_ps)

    return driver, float(outputs[0].attributes.get("max_capacitance", "inf")) * load_ff


# Abstract

def parse_lef(path):
    """Macro header, pins with their shapes, and blockages by layer, all as comparable values."""
    text = Path(path).read_text()
    text = "\n".join(line.split("#", 1)[0] for line in text.splitlines())
    tokens = text.replace(";", " ; ").split()
    macros = [i for i, token in enumerate(tokens) if token == "MACRO"]
    if len(macros) != 1:
        raise ValueError(f"{path}: {len(macros)} macros, not one")
    header = {"head": tuple(tokens[:macros[0]])}
    pins = {}
    obstructions = {}
    position = macros[0] + 2
    name = tokens[macros[0] + 1]

    def shapes_until(end_words, into, layer=None):
        nonlocal position
        while tokens[position] not in end_words:
            word = tokens[position]
            if word == "LAYER":
                layer = tokens[position + 1]
                position += 2
            elif word in ("RECT", "POLYGON"):
                stop = tokens.index(";", position)
                values = tuple(round(float(value), 4) for value in tokens[position + 1:stop])
                into.setdefault(layer, set()).add((word, values))
                position = stop
            elif word == "VIA":
                stop = tokens.index(";", position)
                into.setdefault(layer, set()).add(("VIA", tuple(tokens[position + 1:stop])))
                position = stop
            else:
                raise ValueError(f"{path}: {word} in the shapes of {name}, which the check does not read")
            position += 1
        return layer

    while True:
        word = tokens[position]
        if word == "END" and tokens[position + 1] == name:
            break
        if word == "PIN":
            pin = tokens[position + 1]
            record = {"attributes": {}, "shapes": {}}
            position += 2
            while not (tokens[position] == "END" and tokens[position + 1] == pin):
                if tokens[position] == "PORT":
                    position += 1
                    shapes_until(("END",), record["shapes"])
                    position += 1
                else:
                    stop = tokens.index(";", position)
                    record["attributes"][tokens[position]] = tuple(tokens[position + 1:stop])
                    position = stop + 1
            pins[pin] = record
            position += 2
        elif word == "OBS":
            position += 1
            shapes_until(("END",), obstructions)
            position += 1
        else:
            stop = tokens.index(";", position)
            header[word] = tuple(tokens[position + 1:stop])
            position = stop + 1
    return name, header, pins, obstructions


def shape_text(layer, shape):
    kind, values = shape
    return f"{layer} {kind} {' '.join(str(value) for value in values)}"


def compare_abstracts(frozen_path, eco_path):
    frozen = parse_lef(frozen_path)
    eco = parse_lef(eco_path)
    differences = []
    if frozen[0] != eco[0]:
        differences.append(f"macro name {frozen[0]} in the frozen abstract, {eco[0]} in the late change's")
    for key in sorted(set(frozen[1]) | set(eco[1])):
        if frozen[1].get(key) != eco[1].get(key):
            differences.append(f"{key}: {' '.join(frozen[1].get(key, ('none',)))} in the frozen abstract, "
                               f"{' '.join(eco[1].get(key, ('none',)))} in the late change's")
    frozen_pins, eco_pins = frozen[2], eco[2]
    for pin in sorted(set(frozen_pins) - set(eco_pins)):
        differences.append(f"pin {pin}: missing from the late change's abstract")
    for pin in sorted(set(eco_pins) - set(frozen_pins)):
        differences.append(f"pin {pin}: not in the frozen abstract")
    for pin in sorted(set(frozen_pins) & set(eco_pins)):
        was, now = frozen_pins[pin], eco_pins[pin]
        for key in sorted(set(was["attributes"]) | set(now["attributes"])):
            if was["attributes"].get(key) != now["attributes"].get(key):
                differences.append(f"pin {pin}: {key} {' '.join(was['attributes'].get(key, ('none',)))} was "
                                   f"{' '.join(now['attributes'].get(key, ('none',)))} in the late change")
        if was["shapes"] == now["shapes"]:
            continue
        removed = [(layer, shape) for layer, shapes in was["shapes"].items() for shape in shapes
                   if shape not in now["shapes"].get(layer, set())]
        added = [(layer, shape) for layer, shapes in now["shapes"].items() for shape in shapes
                 if shape not in was["shapes"].get(layer, set())]
        if len(removed) == 1 and len(added) == 1 and removed[0][1][0] == added[0][1][0] == "RECT":
            (old_layer, (_, old)), (new_layer, (_, new)) = removed[0], added[0]
            moved = f"moved by ({new[0] - old[0]:+.3f}, {new[1] - old[1]:+.3f}) um" if old_layer == new_layer \
                else "changed layer"
            differences.append(f"pin {pin}: {moved}, from {shape_text(old_layer, removed[0][1])} "
                               f"to {shape_text(new_layer, added[0][1])}")
        else:
            for layer, shape in removed:
                differences.append(f"pin {pin}: shape {shape_text(layer, shape)} gone in the late change")
            for layer, shape in added:
                differences.append(f"pin {pin}: shape {shape_text(layer, shape)} new in the late change")
    for layer in sorted(set(frozen[3]) | set(eco[3])):
        was, now = frozen[3].get(layer, set()), eco[3].get(layer, set())
        for shape in sorted(was - now):
            differences.append(f"blockage {shape_text(layer, shape)} gone in the late change")
        for shape in sorted(now - was):
            differences.append(f"blockage {shape_text(layer, shape)} new in the late change")
    summary = (f"{len(frozen_pins)} pins with {sum(len(s) for p in frozen_pins.values() for s in p['shapes'].values())} "
               f"shapes, blockages on {len(frozen[3])} layers")
    return summary, differences


# Budgets

def read_limits(path):
    with open(path, "rb") as source:
        limits = tomllib.load(source)
    timing = limits.get("timing", {})

    def func(entry):
        return "func" in entry.get("modes", ["func"])

    clocks = {}
    for entry in timing.get("clock", []):
        if not func(entry):
            continue
        for name in entry["name"]:
            clocks.setdefault(name, {"period": entry["period_ns"] * 1000.0,
                                     "hold": entry["uncertainty_ns"][0] * 1000.0,
                                     "setup": entry["uncertainty_ns"][1] * 1000.0})
    ports = [entry for entry in timing.get("port", []) if func(entry)]
    return clocks, ports


def port_budget(ports, port, key):
    base = port.split("[")[0]
    for entry in ports:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if key in entry and any(fnmatch.fnmatchcase(port, name) or fnmatch.fnmatchcase(base, name) for name in names):
            return entry[key]
    return None


def port_clocks(sdc_path):
    """The clock of each port's input or output delay in the written constraints."""
    pattern = re.compile(r"^set_(input|output)_delay .*-clock \[get_clocks \{([^}]+)\}\].* \[get_ports \{([^}]+)\}\]\s*$")
    found = {}
    for line in Path(sdc_path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            found.setdefault(match.group(3), set()).add(match.group(2))
    if not found:
        raise ValueError(f"{sdc_path}: no port delays")
    return {port: clocks.pop() if len(clocks) == 1 else None for port, clocks in found.items()}


def mean_arrivals(path):
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        if line.strip():
            clock, value = line.split()
            arrivals[clock] = float(value)
    return arrivals


def relations(launch_period, launch_edge, capture_period, capture_edge):
    """Setup and hold relations between a launching and a capturing clock whose rising edges meet at time 0."""
    scale = 1000
    launch = round(launch_period * scale)
    capture = round(capture_period * scale)
    span = math.lcm(launch, capture)
    launches = [k * launch + (launch // 2 if launch_edge == "fall" else 0) for k in range(span // launch)]
    captures = [k * capture + (capture // 2 if capture_edge == "fall" else 0) for k in range(-1, span // capture + 2)]
    setup = min(min(c for c in captures if c > l) - l for l in launches)
    hold = max(max(c for c in captures if c <= l) - l for l in launches)
    return setup / scale, hold / scale


class Budget:
    def __init__(self, clocks, ports, port_clock, driver, driver_limit, load, offset):
        self.clocks = clocks
        self.ports = ports
        self.port_clock = port_clock
        self.driver = driver
        self.driver_limit = driver_limit
        self.load = load
        self.offset = offset

    def external(self, port, direction, period):
        late = port_budget(self.ports, port, f"{direction}_ns")
        if late is not None:
            return late[0] * 1000.0, late[1] * 1000.0
        share = port_budget(self.ports, port, f"{direction}_pct")
        if share is not None:
            return share[0] / 100 * period, share[1] / 100 * period
        return None

    def slack(self, port, pin, kind, clock, tables, arrivals):
        """The value of the arc at the budget's driver and load, and its slack against the budget; None for an arc
        that no budget covers."""
        zero = {"related_pin_transition": 0.0, "input_net_transition": 0.0}
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            return max(table.at(**zero) * unit for table, unit in tables.values()), None, "insertion delay"
        if clock not in self.clocks:
            return None
        period = self.clocks[clock]["period"]
        if kind == "minimum_period":
            value = max(table.at(**zero) * unit for table, unit in tables.values())
            return value, period - value, f"period {period:.0f}"
        if kind == "min_pulse_width":
            value = max(table.at(**zero) * unit for table, unit in tables.values())
            return value, period / 2 - value, f"half period {period / 2:.0f}"

        reference = self.port_clock.get(port)
        if reference not in self.clocks or reference not in arrivals:
            return None
        direction = "input" if pin["direction"] == "input" else "output"
        delays = self.external(port, direction, self.clocks[reference]["period"])
        if delays is None:
            return None
        early, late = delays
        uncertainty = {side: max(self.clocks[reference][side], self.clocks[clock][side]) + (self.offset if reference != clock else 0)
                       for side in ("setup", "hold")}
        mean = arrivals[reference]
        check, side = (kind.split(":") + [""])[:2]
        edge = "fall" if "falling" in check else "rise"
        basis = f"{direction} {late if check.startswith('setup') or side == 'late' else early:.0f} on {reference}"

        if direction == "input" and check in ("setup_rising", "setup_falling", "hold_rising", "hold_falling"):
            setup_relation, hold_relation = relations(self.clocks[reference]["period"], "rise", period, edge)
            results = []
            for data in ("rise", "fall"):
                if f"{data}_constraint" not in tables:
                    continue
                delay, transition = self.driver(data, pin["capacitance"])
                table, unit = tables[f"{data}_constraint"]
                value = table.at(related_pin_transition=0.0, constrained_pin_transition=transition) * unit
                if check.startswith("setup"):
                    slack = setup_relation - uncertainty["setup"] - (mean + late + delay + value)
                else:
                    slack = mean + early + delay - hold_relation - value - uncertainty["hold"]
                results.append((slack, value))
            if not results:
                return None
            slack, value = min(results)
            return value, slack, basis

        if direction == "output" and check in ("rising_edge", "falling_edge") and side in ("early", "late"):
            setup_relation, hold_relation = relations(period, edge, self.clocks[reference]["period"], "rise")
            point = {"input_net_transition": 0.0, "total_output_net_capacitance": self.load}
            values = [tables[name][0].at(**point) * tables[name][1] for name in ("cell_rise", "cell_fall") if name in tables]
            if not values:
                return None
            if side == "late":
                value = max(values)
                slack = setup_relation + mean - late - uncertainty["setup"] - value
            else:
                value = min(values)
                slack = value + early - hold_relation - mean - uncertainty["hold"]
            return value, slack, basis
        return None


def check_models(corner, frozen, eco, budgets, report):
    """Every arc of the frozen model in the late change's, with both held to the budgets."""
    failures = []
    worst = {}
    rows = 0
    for name in sorted(set(frozen["pins"]) | set(eco["pins"])):
        was, now = frozen["pins"].get(name), eco["pins"].get(name)
        if was is None or now is None:
            failures.append(f"{corner}: pin {name} {'missing from the late change' if now is None else 'new in the late change'}")
            continue
        if was["direction"] != now["direction"]:
            failures.append(f"{corner}: pin {name} is {was['direction']} in the frozen model, {now['direction']} in the late change's")
        for label, pin, budget in (("frozen", was, budgets["frozen"]), ("late change", now, budgets["eco"])):
            if pin["direction"] == "input" and pin["capacitance"] > budget.driver_limit:
                failures.append(f"{corner}: {name} loads the driver with {pin['capacitance']:.2f} fF in the {label} model, "
                                f"over its {budget.driver_limit:.2f} fF")
            if pin["direction"] == "output" and pin["arcs"] and pin["max_capacitance"] < budget.load:
                failures.append(f"{corner}: {name} may drive {pin['max_capacitance']:.2f} fF in the {label} model, "
                                f"under the budget's {budget.load:.2f} fF")
        for key in sorted(set(was["arcs"]) | set(now["arcs"])):
            kind, clock = key
            results = {}
            for label, pin, model in (("frozen", was, frozen), ("eco", now, eco)):
                if key in pin["arcs"]:
                    results[label] = budgets[label].slack(name, pin, kind, clock, pin["arcs"][key], model["arrivals"])
            if "eco" not in results:
                failures.append(f"{corner}: arc {kind} of {name} on {clock} missing from the late change's model")
            rows += 1
            cells = []
            for label in ("frozen", "eco"):
                result = results.get(label)
                if label not in results:
                    cells += ["-", "-"]
                elif result is None:
                    cells += ["no budget", "-"]
                    failures.append(f"{corner}: arc {kind} of {name} on {clock} in the {'frozen' if label == 'frozen' else 'late change'}'s "
                                    f"model has no budget to be held to")
                else:
                    value, slack, _ = result
                    cells += [f"{value:.1f}", "-" if slack is None else f"{slack:.1f}"]
                    if slack is not None:
                        group = (kind, label)
                        if group not in worst or slack < worst[group][0]:
                            worst[group] = (slack, name)
                        if slack < 0:
                            failures.append(f"{corner}: arc {kind} of {name} on {clock} breaks its budget by {-slack:.1f} ps "
                                            f"in the {'frozen' if label == 'frozen' else 'late change'}'s model "
                                            f"(value {value:.1f} ps, {result[2]})")
            basis = next((result[2] for result in results.values() if result), "")
            report.write(f"{corner:8} {name:22} {kind:22} {clock:8} {cells[0]:>9} {cells[1]:>9} {cells[2]:>9} {cells[3]:>9}  {basis}\n")
    return rows, worst, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("frozen", type=Path, help="folder of the frozen block's views")
    parser.add_argument("eco", type=Path, help="folder of the late change's views")
    parser.add_argument("--limits", type=Path, required=True)
    parser.add_argument("--driver-lib", action="append", default=[], metavar="CORNER=LIBERTY",
                        help="kit Liberty that holds the budget's driver cell at a corner")
    parser.add_argument("--clock-offset", type=float, required=True,
                        help="offset allowed between the clock pins, ps, added to paths between two clocks")
    parser.add_argument("--report", type=Path, required=True)
    arguments = parser.parse_args()

    driver_libs = dict(item.split("=", 1) for item in arguments.driver_lib)
    clocks, ports = read_limits(arguments.limits)
    driver_name = port_budget(ports, "*", "driver")
    load = port_budget(ports, "*", "load_ff")
    if driver_name is None or load is None:
        raise ValueError(f"{arguments.limits}: no driver or load for the ports")

    failures = []
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.report, "w") as report:
        report.write(f"Hand-off check of {arguments.eco} against {arguments.frozen}\n\n")
        summary, differences = compare_abstracts(arguments.frozen / "liq.lef", arguments.eco / "liq.lef")
        print(f"abstract: {summary}; {len(differences)} differences")
        report.write(f"Abstract: {summary}; {len(differences)} differences\n")
        for line in differences:
            report.write(f"  {line}\n")
        failures += [f"abstract: {line}" for line in differences]

        report.write("\nArcs at the budget's driver and load, clock pins at rest; values and slacks in ps\n")
        report.write(f"{'corner':8} {'pin':22} {'arc':22} {'clock':8} {'frozen':>9} {'slack':>9} {'late chg':>9} {'slack':>9}  budget\n")
        for corner in CORNERS:
            if corner not in driver_libs:
                raise ValueError(f"no --driver-lib for corner {corner}")
            driver, driver_limit = read_driver(driver_libs[corner], driver_name)
            models = {}
            budgets = {}
            for label, folder in (("frozen", arguments.frozen), ("eco", arguments.eco)):
                models[label] = {"pins": read_model(folder / f"liq_{corner}.lib"),
                                 "arrivals": mean_arrivals(folder / f"liq_{corner}_clocks.txt")}
                budgets[label] = Budget(clocks, ports, port_clocks(folder / "liq_func.sdc"), driver, driver_limit,
                                        load, arguments.clock_offset)
            rows, worst, corner_failures = check_models(corner, models["frozen"], models["eco"], budgets, report)
            shift = ", ".join(f"{clock} {models['eco']['arrivals'][clock] - arrival:+.1f}"
                              for clock, arrival in sorted(models["frozen"]["arrivals"].items())
                              if clock in models["eco"]["arrivals"])
            print(f"{corner}: {rows} arcs; mean clock arrival moved {shift} ps")
            for (kind, label), (slack, name) in sorted(worst.items()):
                print(f"  worst {kind:24} {'frozen' if label == 'frozen' else 'late change':12} {slack:8.1f} ps at {name}")
            failures += corner_failures

        report.write(f"\n{len(failures)} failures\n")
        for line in failures:
            report.write(f"  {line}\n")

    for line in failures[:20]:
        print(f"FAIL {line}")
    if len(failures) > 20:
        print(f"... {len(failures) - 20} more in {arguments.report}")
    if failures:
        print(f"handoff check: FAIL, {len(failures)} failures ({arguments.report})")
        return 1
    print(f"handoff check: PASS ({arguments.report})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, StopIteration, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"handoff check: FAIL, cannot run: {type(error).__name__}: {error}")
        sys.exit(1)

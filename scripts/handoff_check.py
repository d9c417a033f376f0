#!/usr/bin/env python3
"""Drop-in check of a block's hand-off views against the frozen block's."""

import argparse
import fnmatch
import gzip
import itertools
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
                # a layer with its rule, such as the least width that the walls of the notch pin channels take
                stop = tokens.index(";", position)
                layer = " ".join(tokens[position + 1:stop])
                position = stop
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


def compare_abstracts(frozen_path, candidate_path, name):
    frozen = parse_lef(frozen_path)
    eco = parse_lef(candidate_path)
    differences = []
    if frozen[0] != eco[0]:
        differences.append(f"macro name {frozen[0]} in the frozen abstract, {eco[0]} in the {name}'s")
    for key in sorted(set(frozen[1]) | set(eco[1])):
        if frozen[1].get(key) != eco[1].get(key):
            differences.append(f"{key}: {' '.join(frozen[1].get(key, ('none',)))} in the frozen abstract, "
                               f"{' '.join(eco[1].get(key, ('none',)))} in the {name}'s")
    frozen_pins, eco_pins = frozen[2], eco[2]
    for pin in sorted(set(frozen_pins) - set(eco_pins)):
        differences.append(f"pin {pin}: missing from the {name}'s abstract")
    for pin in sorted(set(eco_pins) - set(frozen_pins)):
        differences.append(f"pin {pin}: not in the frozen abstract")
    for pin in sorted(set(frozen_pins) & set(eco_pins)):
        was, now = frozen_pins[pin], eco_pins[pin]
        for key in sorted(set(was["attributes"]) | set(now["attributes"])):
            if was["attributes"].get(key) != now["attributes"].get(key):
                differences.append(f"pin {pin}: {key} {' '.join(was['attributes'].get(key, ('none',)))} was "
                                   f"{' '.join(now['attributes'].get(key, ('none',)))} in the {name}")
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
                differences.append(f"pin {pin}: shape {shape_text(layer, shape)} gone in the {name}")
            for layer, shape in added:
                differences.append(f"pin {pin}: shape {shape_text(layer, shape)} new in the {name}")
    for layer in sorted(set(frozen[3]) | set(eco[3])):
        was, now = frozen[3].get(layer, set()), eco[3].get(layer, set())
        for shape in sorted(was - now):
            differences.append(f"blockage {shape_text(layer, shape)} gone in the {name}")
        for shape in sorted(now - was):
            differences.append(f"blockage {shape_text(layer, shape)} new in the {name}")
    summary = (f"{len(frozen_pins)} pins with {sum(len(s) for p in frozen_pins.values() for s in p['shapes'].values())} "
               f"shapes, blockages on {len(frozen[3])} layers")
    return summary, differences, []


# Floorplan of an abstract: outline, pin edges and pin order

# A pin belongs to the nearest edge of the outline within this distance of its centre, in um. The notch pins
# stand 0.144 um from their edge.
PIN_REACH = 1.0
# Coordinates in the abstract are on a 1 nm grid.
SAME = 0.0005


def rectangles(shapes, what):
    found = []
    for layer, items in sorted(shapes.items()):
        for kind, values in sorted(items):
            if kind != "RECT":
                raise ValueError(f"{what}: {kind} on {layer}, where the floorplan check reads rectangles only")
            found.append((layer, values))
    return found


def covers(boxes, x, y):
    return any(box[0] < x < box[2] and box[1] < y < box[3] for box in boxes)


def grid(boxes):
    """The grid that the boxes' edges draw, and which of its cells the boxes cover."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    covered = {(i, j) for i in range(len(xs) - 1) for j in range(len(ys) - 1)
               if covers(boxes, (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2)}
    return xs, ys, covered


def area_outside(boxes, others):
    """Area that the boxes cover and the others do not."""
    xs, ys, _ = grid(boxes + others)
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if covers(boxes, x, y) and not covers(others, x, y):
                area += (x1 - x0) * (y1 - y0)
    return area


def outline_edges(boxes):
    """Edges of the region that the boxes cover: name, facing, position across and span along."""
    xs, ys, covered = grid(boxes)
    pieces = []
    for i, x in enumerate(xs):
        for j in range(len(ys) - 1):
            west, east = (i - 1, j) in covered, (i, j) in covered
            if west != east:
                pieces.append(("east" if west else "west", x, ys[j], ys[j + 1]))
    for j, y in enumerate(ys):
        for i in range(len(xs) - 1):
            south, north = (i, j - 1) in covered, (i, j) in covered
            if south != north:
                pieces.append(("north" if south else "south", y, xs[i], xs[i + 1]))
    joined = []
    for facing, across, low, high in sorted(pieces):
        if joined and joined[-1][:2] == (facing, across) and abs(joined[-1][3] - low) < SAME:
            joined[-1] = (facing, across, joined[-1][2], high)
        else:
            joined.append((facing, across, low, high))
    outer = {"west": xs[0], "south": ys[0], "east": xs[-1], "north": ys[-1]}
    edges = []
    for facing, across, low, high in joined:
        axis = "x" if facing in ("east", "west") else "y"
        name = f"{facing} edge" if abs(across - outer[facing]) < SAME else f"notch edge facing {facing} at {axis} {across:g}"
        if any(edge[0] == name for edge in edges):
            name += f" from {low:g} to {high:g}"
        edges.append((name, facing, across, low, high))
    return edges


def pin_place(boxes, edges):
    """The edge that a pin stands on and its position along that edge, or None for a pin on no edge."""
    x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
    y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
    best = None
    for name, facing, across, low, high in edges:
        along, off = (y, x) if facing in ("east", "west") else (x, y)
        if low <= along <= high and (best is None or abs(off - across) < best[0]):
            best = (abs(off - across), name, along)
    if best is None or best[0] > PIN_REACH:
        return None, None
    return best[1], best[2]


def translation(was, now):
    """The shift that takes one set of pin rectangles onto the other, or None if none does."""
    if len(was) != len(now) or not was:
        return None
    dx = now[0][1][0] - was[0][1][0]
    dy = now[0][1][1] - was[0][1][1]
    for (old_layer, old), (new_layer, new) in zip(was, now):
        shifted = (old[0] + dx, old[1] + dy, old[2] + dx, old[3] + dy)
        if old_layer != new_layer or any(abs(a - b) > SAME for a, b in zip(shifted, new)):
            return None
    return dx, dy


def list_tables(text):
    """Rows of every list-table of a reStructuredText document, each row a list of its cells' text."""
    tables = []
    lines = text.splitlines()
    for number, line in enumerate(lines):
        if not line.strip().startswith(".. list-table::"):
            continue
        rows = []
        for body in lines[number + 1:]:
            if body.strip() and not body[0].isspace():
                break
            item = body.strip()
            if re.match(r"\* -(\s|$)", item):
                rows.append([item[3:].strip()])
            elif re.match(r"-(\s|$)", item) and rows:
                rows[-1].append(item[1:].strip())
            elif item and rows:
                rows[-1][-1] = f"{rows[-1][-1]} {item}".strip()
        tables.append(rows)
    return tables


def read_pin_reasons(path):
    """Moved pins and their reasons, from the document's list-table whose columns are pin, move (um) and reason."""
    tables = [rows for rows in list_tables(Path(path).read_text())
              if rows and len(rows[0]) == 3 and [cell.split()[0].lower() if cell else "" for cell in rows[0]] ==
              ["pin", "move", "reason"]]
    if len(tables) > 1:
        raise ValueError(f"{path}: {len(tables)} tables of moved pins, not one")
    reasons = {}
    for row in tables[0][1:] if tables else []:
        if len(row) != 3:
            raise ValueError(f"{path}: moved pin row {row} has {len(row)} cells, not 3")
        pin = row[0].strip("` ")
        move = [float(value) for value in re.findall(r"[-+]?\d+(?:\.\d*)?", row[1])]
        if len(move) != 2 or not row[2]:
            raise ValueError(f"{path}: moved pin {pin} needs a move of two values in um and a reason")
        if pin in reasons:
            raise ValueError(f"{path}: pin {pin} is listed twice as moved")
        reasons[pin] = (move[0], move[1], row[2])
    return reasons


def compare_floorplans(frozen_path, candidate_path, name, reasons):
    """Outline, pin edges and pin order of a derivative's abstract against the frozen block's. A pin may move along
    its edge with a reason; every other change is a difference."""
    frozen = parse_lef(frozen_path)
    candidate = parse_lef(candidate_path)
    differences = []
    listed = []
    if frozen[0] != candidate[0]:
        differences.append(f"macro name {frozen[0]} in the frozen abstract, {candidate[0]} in the {name}'s")
    for key in sorted(set(frozen[1]) | set(candidate[1])):
        if frozen[1].get(key) != candidate[1].get(key):
            differences.append(f"{key}: {' '.join(frozen[1].get(key, ('none',)))} in the frozen abstract, "
                               f"{' '.join(candidate[1].get(key, ('none',)))} in the {name}'s")

    # Outline, which the blockages over the L give on every layer in use
    blocked = {}
    for label, path, lef in (("frozen", frozen_path, frozen), ("candidate", candidate_path, candidate)):
        blocked[label] = {layer: [box for _, box in rectangles({layer: shapes}, f"{path}: blockage")]
                          for layer, shapes in lef[3].items()}
    for layer in sorted(set(blocked["frozen"]) | set(blocked["candidate"])):
        was, now = blocked["frozen"].get(layer, []), blocked["candidate"].get(layer, [])
        lost, gained = area_outside(was, now), area_outside(now, was)
        if lost > 0 or gained > 0:
            differences.append(f"outline: blockage on {layer} differs by {lost:.3f} um2 only in the frozen abstract "
                               f"and {gained:.3f} um2 only in the {name}'s")
    edges = {label: outline_edges([box for boxes in layers.values() for box in boxes])
             for label, layers in blocked.items()}
    if not edges["frozen"]:
        raise ValueError(f"{frozen_path}: no blockage, so no outline")
    if edges["frozen"] != edges["candidate"]:
        differences.append(f"outline: edges {[edge[0] for edge in edges['frozen']]} in the frozen abstract, "
                           f"{[edge[0] for edge in edges['candidate']]} in the {name}'s")

    # Pins: same set, same attributes, each on its edge
    frozen_pins, candidate_pins = frozen[2], candidate[2]
    for pin in sorted(set(frozen_pins) - set(candidate_pins)):
        differences.append(f"pin {pin}: missing from the {name}'s abstract")
    for pin in sorted(set(candidate_pins) - set(frozen_pins)):
        differences.append(f"pin {pin}: not in the frozen abstract")
    places = {"frozen": {}, "candidate": {}}
    shapes = {"frozen": {}, "candidate": {}}
    for label, path, pins in (("frozen", frozen_path, frozen_pins), ("candidate", candidate_path, candidate_pins)):
        for pin, record in pins.items():
            shapes[label][pin] = rectangles(record["shapes"], f"{path}: pin {pin}")
            if record["attributes"].get("USE", ("SIGNAL",))[0] in ("POWER", "GROUND"):
                continue
            places[label][pin] = pin_place([box for _, box in shapes[label][pin]], edges[label])
            if places[label][pin][0] is None:
                where = "the frozen abstract" if label == "frozen" else f"the {name}'s abstract"
                differences.append(f"pin {pin}: on no edge of the outline in {where}")

    moved = set()
    for pin in sorted(set(frozen_pins) & set(candidate_pins)):
        was, now = frozen_pins[pin], candidate_pins[pin]
        for key in sorted(set(was["attributes"]) | set(now["attributes"])):
            if was["attributes"].get(key) != now["attributes"].get(key):
                differences.append(f"pin {pin}: {key} {' '.join(was['attributes'].get(key, ('none',)))} was "
                                   f"{' '.join(now['attributes'].get(key, ('none',)))} in the {name}")
        old, new = shapes["frozen"][pin], shapes["candidate"][pin]
        if old == new:
            continue
        if pin not in places["frozen"]:
            # The supply pins lie on the straps of the core grid, which the block takes as it is.
            for layer, box in sorted(set(old) - set(new)):
                differences.append(f"pin {pin}: shape {shape_text(layer, ('RECT', box))} gone in the {name}")
            for layer, box in sorted(set(new) - set(old)):
                differences.append(f"pin {pin}: shape {shape_text(layer, ('RECT', box))} new in the {name}")
            continue
        (edge, _), (edge_now, _) = places["frozen"][pin], places["candidate"].get(pin, (None, None))
        if edge is None or edge_now is None:
            continue
        if edge_now != edge:
            differences.append(f"pin {pin}: moved from the {edge} to the {edge_now} in the {name}")
            continue
        shift = translation(old, new)
        texts = (", ".join(shape_text(layer, ("RECT", box)) for layer, box in old),
                 ", ".join(shape_text(layer, ("RECT", box)) for layer, box in new))
        if shift is None:
            differences.append(f"pin {pin}: shapes {texts[0]} are {texts[1]} in the {name}")
            continue
        dx, dy = shift
        facing = next(item[1] for item in edges["frozen"] if item[0] == edge)
        across = dx if facing in ("east", "west") else dy
        text = f"pin {pin}: moved by ({dx:+.3f}, {dy:+.3f}) um"
        if abs(across) > SAME:
            differences.append(f"{text}, off the line of its {edge}, from {texts[0]} to {texts[1]}")
            continue
        moved.add(pin)
        text += f" along the {edge}, from {texts[0]} to {texts[1]}"
        reason = reasons.get(pin)
        if reason is None:
            differences.append(f"{text}, with no reason in the integration notes")
        elif abs(reason[0] - dx) > SAME or abs(reason[1] - dy) > SAME:
            differences.append(f"{text}, where the integration notes give a move of ({reason[0]:+.3f}, "
                               f"{reason[1]:+.3f}) um")
        else:
            listed.append(f"{text}; reason: {reason[2]}")
    for pin in sorted(set(reasons) - moved):
        differences.append(f"pin {pin}: listed as moved in the integration notes, but not moved along its edge "
                           f"in the {name}'s abstract")

    # Order along each edge
    for edge in [item[0] for item in edges["frozen"]]:
        orders = {label: [pin for pin, _ in sorted(((pin, along) for pin, (place, along) in places[label].items()
                                                    if place == edge), key=lambda item: (item[1], item[0]))]
                  for label in places}
        was, now = orders["frozen"], orders["candidate"]
        if set(was) != set(now) or was == now:
            continue
        changed = [index for index, (first, second) in enumerate(zip(was, now)) if first != second]
        differences.append(f"pin order on the {edge}: {len(changed)} of {len(was)} places differ, the first "
                           f"holds {was[changed[0]]} in the frozen abstract and {now[changed[0]]} in the {name}'s")

    counts = {edge[0]: 0 for edge in edges["frozen"]}
    for place, _ in places["frozen"].values():
        if place is not None:
            counts[place] += 1
    box = [min(edge[2] for edge in edges["frozen"] if edge[1] in ("east", "west")),
           min(edge[2] for edge in edges["frozen"] if edge[1] in ("north", "south")),
           max(edge[2] for edge in edges["frozen"] if edge[1] in ("east", "west")),
           max(edge[2] for edge in edges["frozen"] if edge[1] in ("north", "south"))]
    summary = (f"outline of {len(edges['frozen'])} edges in a {box[2] - box[0]:g} by {box[3] - box[1]:g} um box, "
               f"{len(frozen_pins)} pins, of them on the edges "
               + ", ".join(f"{count} {place}" for place, count in counts.items()))
    return summary, differences, listed


def box_size(header, path):
    size = header.get("SIZE", ())
    if len(size) != 3 or size[1] != "BY":
        raise ValueError(f"{path}: no SIZE line of the form width BY height")
    return float(size[0]), float(size[2])


def layer_pitches(path):
    """Routing pitch of each layer of a technology LEF."""
    pitches = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "PITCH" and layer:
            pitches[layer] = float(words[1])
    if not pitches:
        raise ValueError(f"{path}: no layer pitch found")
    return pitches


def compare_smaller_box(frozen_path, candidate_path, name, pitches):
    """Abstract of a block in a smaller box with the frozen notch. The notch and the pins on its edges stay as they
    are, the north and east edges move in by the difference of the two boxes with their pins, and the south and
    west edges keep their line, where a pin beyond the shorter edge may move in by that difference."""
    frozen = parse_lef(frozen_path)
    candidate = parse_lef(candidate_path)
    differences = []
    listed = []
    if frozen[0] != candidate[0]:
        differences.append(f"macro name {frozen[0]} in the frozen abstract, {candidate[0]} in the {name}'s")
    for key in sorted((set(frozen[1]) | set(candidate[1])) - {"SIZE"}):
        if frozen[1].get(key) != candidate[1].get(key):
            differences.append(f"{key}: {' '.join(frozen[1].get(key, ('none',)))} in the frozen abstract, "
                               f"{' '.join(candidate[1].get(key, ('none',)))} in the {name}'s")

    # Box and cut
    frozen_side, frozen_height = box_size(frozen[1], frozen_path)
    side, height = box_size(candidate[1], candidate_path)
    if abs(frozen_side - frozen_height) > SAME:
        differences.append(f"SIZE: the frozen box is {frozen_side:g} by {frozen_height:g} um, not square")
    if abs(side - height) > SAME:
        differences.append(f"SIZE: the {name}'s box is {side:g} by {height:g} um, not square")
    cut = round(frozen_side - side, 4)
    if cut < SAME:
        differences.append(f"SIZE: the {name}'s box of {side:g} um is not smaller than the frozen {frozen_side:g} um")

    def moved_in(box):
        """A frozen rectangle with the north and east edges of the box moved in by the cut."""
        x0, y0, x1, y1 = box
        return (x0, y0, round(x1 - cut, 4) if abs(x1 - frozen_side) < SAME else x1,
                round(y1 - cut, 4) if abs(y1 - frozen_height) < SAME else y1)

    # Outline and blockage, which must be the frozen ones with the two edges moved in
    blocked = {}
    for label, path, lef in (("frozen", frozen_path, frozen), ("candidate", candidate_path, candidate)):
        blocked[label] = {layer: [box for _, box in rectangles({layer: shapes}, f"{path}: blockage")]
                          for layer, shapes in lef[3].items()}
    expected = {layer: [moved_in(box) for box in boxes] for layer, boxes in blocked["frozen"].items()}
    for layer in sorted(set(expected) | set(blocked["candidate"])):
        was, now = expected.get(layer, []), blocked["candidate"].get(layer, [])
        lost, gained = area_outside(was, now), area_outside(now, was)
        if lost > 0 or gained > 0:
            differences.append(f"outline: blockage on {layer} differs from the frozen one moved in by {cut:g} um, "
                               f"by {lost:.3f} um2 only in the frozen abstract and {gained:.3f} um2 only in the "
                               f"{name}'s")
    edges = {label: outline_edges([box for boxes in layers.values() for box in boxes])
             for label, layers in (("frozen", blocked["frozen"]), ("expected", expected),
                                   ("candidate", blocked["candidate"]))}
    if not edges["frozen"]:
        raise ValueError(f"{frozen_path}: no blockage, so no outline")
    notch = {label: [edge for edge in edges[label] if edge[0].startswith("notch edge")] for label in edges}
    if not notch["frozen"]:
        raise ValueError(f"{frozen_path}: the outline has no notch")
    if notch["candidate"] != notch["frozen"]:
        differences.append(f"notch: edges {[edge[:1] + edge[2:] for edge in notch['frozen']]} in the frozen abstract, "
                           f"{[edge[:1] + edge[2:] for edge in notch['candidate']]} in the {name}'s")
    if edges["candidate"] != edges["expected"]:
        differences.append(f"outline: edges {[edge[:1] + edge[2:] for edge in edges['expected']]} expected from the "
                           f"frozen abstract, {[edge[:1] + edge[2:] for edge in edges['candidate']]} in the {name}'s")

    # Pins: same set and attributes, each on the edge of the same name
    frozen_pins, candidate_pins = frozen[2], candidate[2]
    for pin in sorted(set(frozen_pins) - set(candidate_pins)):
        differences.append(f"pin {pin}: missing from the {name}'s abstract")
    for pin in sorted(set(candidate_pins) - set(frozen_pins)):
        differences.append(f"pin {pin}: not in the frozen abstract")
    places = {"frozen": {}, "candidate": {}}
    shapes = {"frozen": {}, "candidate": {}}
    for label, path, pins in (("frozen", frozen_path, frozen_pins), ("candidate", candidate_path, candidate_pins)):
        for pin, record in pins.items():
            shapes[label][pin] = rectangles(record["shapes"], f"{path}: pin {pin}")
            if record["attributes"].get("USE", ("SIGNAL",))[0] in ("POWER", "GROUND"):
                continue
            places[label][pin] = pin_place([box for _, box in shapes[label][pin]], edges[label])
            if places[label][pin][0] is None:
                where = "the frozen abstract" if label == "frozen" else f"the {name}'s abstract"
                differences.append(f"pin {pin}: on no edge of the outline in {where}")

    # Each edge's pins: the notch pins in place, the north and east pins moved in with their edge and in place
    # along it, the south and west pins on their line, in place or moved in by the cut rounded up to whole tracks
    # of their layer
    tally = {edge[0]: {"pins": 0, "in place": 0, "moved by the cut": 0} for edge in edges["frozen"]}
    for pin in sorted(set(frozen_pins) & set(candidate_pins)):
        was, now = frozen_pins[pin], candidate_pins[pin]
        for key in sorted(set(was["attributes"]) | set(now["attributes"])):
            if was["attributes"].get(key) != now["attributes"].get(key):
                differences.append(f"pin {pin}: {key} {' '.join(was['attributes'].get(key, ('none',)))} was "
                                   f"{' '.join(now['attributes'].get(key, ('none',)))} in the {name}")
        old, new = shapes["frozen"][pin], shapes["candidate"][pin]
        if pin not in places["frozen"]:
            # The supply pins lie on the straps of the core grid, which the smaller box shortens or drops.
            if {layer for layer, _ in old} != {layer for layer, _ in new}:
                differences.append(f"pin {pin}: on {sorted({layer for layer, _ in old})} in the frozen abstract, "
                                   f"on {sorted({layer for layer, _ in new})} in the {name}'s")
            for layer, box in new:
                if box[0] < -SAME or box[1] < -SAME or box[2] > side + SAME or box[3] > height + SAME:
                    differences.append(f"pin {pin}: shape {shape_text(layer, ('RECT', box))} outside the "
                                       f"{name}'s box")
            continue
        (edge, _), (edge_now, _) = places["frozen"][pin], places["candidate"].get(pin, (None, None))
        if edge is None or edge_now is None:
            continue
        tally[edge]["pins"] += 1
        texts = (", ".join(shape_text(layer, ("RECT", box)) for layer, box in old),
                 ", ".join(shape_text(layer, ("RECT", box)) for layer, box in new))
        if edge_now != edge:
            differences.append(f"pin {pin}: moved from the {edge} to the {edge_now} in the {name}")
            continue
        shift = translation(old, new)
        if shift is None:
            differences.append(f"pin {pin}: shapes {texts[0]} are {texts[1]} in the {name}, not the same layer "
                               f"and size")
            continue
        dx, dy = shift
        facing = next(item[1] for item in edges["frozen"] if item[0] == edge)
        across, along = (dx, dy) if facing in ("east", "west") else (dy, dx)
        text = f"pin {pin}: moved by ({dx:+.3f}, {dy:+.3f}) um, from {texts[0]} to {texts[1]}"
        if edge.startswith("notch edge"):
            if abs(dx) > SAME or abs(dy) > SAME:
                differences.append(f"{text}, where every pin of the {edge} keeps its frozen place")
                continue
        elif facing in ("north", "east"):
            if abs(across + cut) > SAME:
                differences.append(f"{text}, where the {edge} moves in by {cut:g} um")
                continue
            if abs(along) > SAME:
                differences.append(f"{text}, off its place along the {edge}")
                continue
        else:
            if abs(across) > SAME:
                differences.append(f"{text}, off the line of the {edge}")
                continue
            layer = old[0][0]
            if layer not in pitches:
                differences.append(f"{text}, on {layer}, which has no pitch in the technology LEF")
                continue
            step = math.ceil(cut / pitches[layer] - 1e-6) * pitches[layer]
            if abs(along + step) < SAME:
                tally[edge]["moved by the cut"] += 1
                continue
            if abs(along) > SAME:
                differences.append(f"{text}, where a pin of the {edge} stays or moves in by {step:g} um, the cut "
                                   f"in whole {layer} tracks")
                continue
        tally[edge]["in place"] += 1

    # Order along each edge
    for edge in [item[0] for item in edges["frozen"]]:
        orders = {label: [pin for pin, _ in sorted(((pin, along) for pin, (place, along) in places[label].items()
                                                    if place == edge), key=lambda item: (item[1], item[0]))]
                  for label in places}
        was, now = orders["frozen"], orders["candidate"]
        if set(was) != set(now) or was == now:
            continue
        changed = [index for index, (first, second) in enumerate(zip(was, now)) if first != second]
        differences.append(f"pin order on the {edge}: {len(changed)} of {len(was)} places differ, the first "
                           f"holds {was[changed[0]]} in the frozen abstract and {now[changed[0]]} in the {name}'s")

    for edge, counts in tally.items():
        if edge.startswith("notch edge"):
            how = f"{counts['in place']} of {counts['pins']} pins in their frozen place"
        elif next(item[1] for item in edges["frozen"] if item[0] == edge) in ("north", "east"):
            how = f"moved in by {cut:g} um, {counts['in place']} of {counts['pins']} pins in place along it"
        else:
            how = (f"on its line, {counts['in place']} of {counts['pins']} pins in place and "
                   f"{counts['moved by the cut']} moved in by the cut in whole tracks")
        listed.append(f"{edge}: {how}")
    notch_side = max(edge[2] for edge in notch["frozen"])
    summary = (f"box of {frozen_side:g} um in the frozen abstract and {side:g} um in the {name}'s, a cut of "
               f"{cut:g} um, notch of {notch_side:g} um, {len(frozen_pins)} pins")
    return summary, differences, listed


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


def written_budgets(sdc_path, names):
    """Input and output delays, as [min, max] in ns, that the written constraints give the named ports."""
    pattern = re.compile(r"^set_(input|output)_delay\s+(-?[0-9.]+)\s+(.*)\[get_ports \{([^}]+)\}\]\s*$")
    found = {}
    for line in Path(sdc_path).read_text().splitlines():
        match = pattern.match(line)
        if not match or match.group(4) not in names:
            continue
        direction, value, flags, port = match.groups()
        sides = [side for side in ("min", "max") if f"-{side}" in flags.split()] or ["min", "max"]
        entry = found.setdefault((port, direction), [None, None])
        for side in sides:
            entry[0 if side == "min" else 1] = float(value) / 1000.0
    missing = [name for name in names if not any(port == name for port, _ in found)]
    if missing:
        raise ValueError(f"{sdc_path}: no input or output delay for {', '.join(missing)}")
    for (port, direction), entry in found.items():
        if None in entry:
            raise ValueError(f"{sdc_path}: {direction} delay of {port} lacks its -min or -max")
    return found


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
    def __init__(self, clocks, ports, port_clock, driver, driver_limit, load, offset, written=None):
        self.clocks = clocks
        self.ports = ports
        self.port_clock = port_clock
        # budgets that the limits leave out and the written constraints give, in ns
        self.written = written or {}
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
        written = self.written.get((port, direction))
        if written is not None:
            return written[0] * 1000.0, written[1] * 1000.0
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


def check_models(corner, frozen, candidate, budgets, report, name, both=False):
    """Every arc of the frozen model in the candidate's, and with both every arc of the candidate's in the frozen
    model, each model held to its own budgets."""
    failures = []
    worst = {}
    rows = 0
    whose = {"frozen": "frozen", "candidate": name}
    for port in sorted(set(frozen["pins"]) | set(candidate["pins"])):
        was, now = frozen["pins"].get(port), candidate["pins"].get(port)
        if was is None or now is None:
            failures.append(f"{corner}: pin {port} {'missing from' if now is None else 'new in'} the {name}")
            continue
        if was["direction"] != now["direction"]:
            failures.append(f"{corner}: pin {port} is {was['direction']} in the frozen model, {now['direction']} in the {name}'s")
        for label, pin in (("frozen", was), ("candidate", now)):
            budget = budgets[label]
            if pin["direction"] == "input" and pin["capacitance"] > budget.driver_limit:
                failures.append(f"{corner}: {port} loads the driver with {pin['capacitance']:.2f} fF in the {whose[label]} model, "
                                f"over its {budget.driver_limit:.2f} fF")
            if pin["direction"] == "output" and pin["arcs"] and pin["max_capacitance"] < budget.load:
                failures.append(f"{corner}: {port} may drive {pin['max_capacitance']:.2f} fF in the {whose[label]} model, "
                                f"under the budget's {budget.load:.2f} fF")
        for key in sorted(set(was["arcs"]) | set(now["arcs"])):
            kind, clock = key
            results = {}
            for label, pin, model in (("frozen", was, frozen), ("candidate", now, candidate)):
                if key in pin["arcs"]:
                    results[label] = budgets[label].slack(port, pin, kind, clock, pin["arcs"][key], model["arrivals"])
            if "candidate" not in results:
                failures.append(f"{corner}: arc {kind} of {port} on {clock} missing from the {name}'s model")
            if both and "frozen" not in results:
                failures.append(f"{corner}: arc {kind} of {port} on {clock} in the {name}'s model, not in the "
                                f"frozen one")
            rows += 1
            cells = []
            for label in ("frozen", "candidate"):
                result = results.get(label)
                if label not in results:
                    cells += ["-", "-"]
                elif result is None:
                    cells += ["no budget", "-"]
                    failures.append(f"{corner}: arc {kind} of {port} on {clock} in the {whose[label]}'s "
                                    f"model has no budget to be held to")
                else:
                    value, slack, _ = result
                    cells += [f"{value:.1f}", "-" if slack is None else f"{slack:.1f}"]
                    if slack is not None:
                        group = (kind, label)
                        if group not in worst or slack < worst[group][0]:
                            worst[group] = (slack, port)
                        if slack < 0:
                            failures.append(f"{corner}: arc {kind} of {port} on {clock} breaks its budget by {-slack:.1f} ps "
                                            f"in the {whose[label]}'s model (value {value:.1f} ps, {result[2]})")
            basis = " / ".join(dict.fromkeys(result[2] for result in results.values() if result))
            report.write(f"{corner:8} {port:22} {kind:22} {clock:8} {cells[0]:>9} {cells[1]:>9} {cells[2]:>9} {cells[3]:>9}  {basis}\n")
    return rows, worst, failures


def check_corner_order(models, report, whose):
    """Each view's clock-to-output and insertion delays rise from the fast corner to the slow one at every point of
    the slow table. A view written with several corners loaded takes another corner's delays, which this finds."""
    failures = []
    counts = {}
    for label, corners in models.items():
        compared = 0
        slow = corners["slow"]["pins"]
        for port, pin in sorted(slow.items()):
            for key, tables in sorted(pin["arcs"].items()):
                if pin["direction"] != "output" and not key[0].endswith("clock_tree_path"):
                    continue
                for kind, (table, unit) in sorted(tables.items()):
                    views = {}
                    for corner in CORNERS:
                        arc = corners[corner]["pins"].get(port, {}).get("arcs", {}).get(key)
                        if arc is None or kind not in arc:
                            failures.append(f"order: {kind} of {key[0]} at {port} missing from the {whose[label]} "
                                            f"{corner} view")
                            break
                        views[corner] = arc[kind]
                    else:
                        names = [variable for variable, _ in table.axes]
                        for point in itertools.product(*[index for _, index in table.axes]):
                            at = dict(zip(names, point))
                            values = [views[corner][0].at(**at) * views[corner][1] for corner in ("fast", "typical", "slow")]
                            compared += 1
                            if not values[0] < values[1] < values[2]:
                                failures.append(f"order: {kind} of {key[0]} at {port} is {values[0]:.1f}, {values[1]:.1f} "
                                                f"and {values[2]:.1f} ps at fast, typical and slow in the {whose[label]} "
                                                f"views ({', '.join(f'{name} {value:g}' for name, value in at.items())})")
        for clock, arrival in sorted(corners["slow"]["arrivals"].items()):
            values = [corners[corner]["arrivals"].get(clock, math.nan) for corner in ("fast", "typical", "slow")]
            compared += 1
            if not values[0] < values[1] < values[2]:
                failures.append(f"order: mean arrival of {clock} is {values[0]}, {values[1]} and {values[2]} ps at "
                                f"fast, typical and slow in the {whose[label]} views")
        if compared == 0:
            failures.append(f"order: no arc of the {whose[label]} views to compare")
        counts[label] = compared
        report.write(f"  {whose[label]:12} {compared} points\n")
    return counts, failures


def clock_periods(sdc_path):
    """Period of each clock in written constraints, ps."""
    pattern = re.compile(r"^create_clock -name (\S+) -period (\S+) ")
    periods = {}
    for line in Path(sdc_path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            periods[match.group(1)] = float(match.group(2))
    if not periods:
        raise ValueError(f"{sdc_path}: no clocks")
    return periods


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("frozen", type=Path, help="folder of the frozen block's views")
    parser.add_argument("candidate", type=Path, help="folder of the views that are to drop in for the frozen block")
    parser.add_argument("--name", default="late change", help="what the candidate is, for the messages")
    parser.add_argument("--limits", type=Path, required=True, help="the candidate's limits")
    parser.add_argument("--frozen-limits", type=Path, help="the frozen block's limits, if not the candidate's")
    parser.add_argument("--floorplan", action="store_true",
                        help="hold the abstract to the frozen outline, pin edges and pin order, not to equality")
    parser.add_argument("--pin-reasons", type=Path, help="integration notes with the table of moved pins")
    parser.add_argument("--tech-lef", type=Path, help="the kit's technology LEF, for the layers' pitches")
    parser.add_argument("--smaller-box", action="store_true",
                        help="hold the abstract to the frozen notch and pins, with the north and east edges moved in "
                             "by the difference of the two boxes, and every arc to both models")
    parser.add_argument("--driver-lib", action="append", default=[], metavar="CORNER=LIBERTY",
                        help="kit Liberty that holds the budget's driver cell at a corner")
    parser.add_argument("--constraint-budget", action="append", default=[], metavar="PORT",
                        help="a port that the limits give no budget, held to the delays of the written liq_func.sdc")
    parser.add_argument("--clock-offset", type=float, required=True,
                        help="offset allowed between the clock pins, ps, added to paths between two clocks")
    parser.add_argument("--report", type=Path, required=True)
    arguments = parser.parse_args()
    if arguments.pin_reasons and not arguments.floorplan:
        raise ValueError("--pin-reasons needs --floorplan, since equal abstracts allow no moved pin")
    if arguments.smaller_box and arguments.floorplan:
        raise ValueError("--smaller-box and --floorplan hold the abstract to different outlines")
    if arguments.smaller_box and not arguments.tech_lef:
        raise ValueError("--smaller-box needs --tech-lef for the pitch of the pins that move along an edge")

    driver_libs = dict(item.split("=", 1) for item in arguments.driver_lib)
    limits = {}
    for label, path in (("frozen", arguments.frozen_limits or arguments.limits), ("candidate", arguments.limits)):
        clocks, ports = read_limits(path)
        driver_name = port_budget(ports, "*", "driver")
        load = port_budget(ports, "*", "load_ff")
        if driver_name is None or load is None:
            raise ValueError(f"{path}: no driver or load for the ports")
        limits[label] = (clocks, ports, driver_name, load)
    folders = {"frozen": arguments.frozen, "candidate": arguments.candidate}
    whose = {"frozen": "frozen", "candidate": arguments.name}

    failures = []
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.report, "w") as report:
        report.write(f"Hand-off check of {arguments.candidate} ({arguments.name}) against {arguments.frozen}\n\n")
        if arguments.smaller_box:
            summary, differences, listed = compare_smaller_box(arguments.frozen / "liq.lef",
                                                               arguments.candidate / "liq.lef", arguments.name,
                                                               layer_pitches(arguments.tech_lef))
        elif arguments.floorplan:
            reasons = read_pin_reasons(arguments.pin_reasons) if arguments.pin_reasons else {}
            summary, differences, listed = compare_floorplans(arguments.frozen / "liq.lef", arguments.candidate / "liq.lef",
                                                              arguments.name, reasons)
            summary += f"; {len(listed)} pins moved with a reason"
        else:
            summary, differences, listed = compare_abstracts(arguments.frozen / "liq.lef", arguments.candidate / "liq.lef",
                                                             arguments.name)
        print(f"abstract: {summary}; {len(differences)} differences")
        report.write(f"Abstract: {summary}; {len(differences)} differences\n")
        for line in listed:
            print(f"  {line}")
            report.write(f"  {line}\n")
        for line in differences:
            report.write(f"  {line}\n")
        failures += [f"abstract: {line}" for line in differences]

        # The views must carry the periods that their limits give, or every budget below is read at the wrong clock.
        written = {label: clock_periods(folder / "liq_func.sdc") for label, folder in folders.items()}
        print("constraints: " + "; ".join(
            f"{whose[label]} " + ", ".join(f"{clock} {period:g}" for clock, period in sorted(periods.items()))
            for label, periods in written.items()) + " ps")
        report.write("\nClock periods in the written constraints, ps\n")
        for label in folders:
            for clock, entry in sorted(limits[label][0].items()):
                period = written[label].get(clock)
                report.write(f"  {whose[label]:12} {clock:8} {period if period is not None else '-':>9} "
                             f"limits {entry['period']:.0f}\n")
                if period is None or abs(period - entry["period"]) > 0.5:
                    failures.append(f"constraints: {clock} has period {period} ps in the {whose[label]} views' "
                                    f"liq_func.sdc, {entry['period']:.0f} ps in their limits")

        report.write("\nArcs at the budget's driver and load, clock pins at rest; values and slacks in ps\n")
        report.write(f"{'corner':8} {'pin':22} {'arc':22} {'clock':8} {'frozen':>9} {'slack':>9} "
                     f"{arguments.candidate.name[:9]:>9} {'slack':>9}  budget\n")
        views = {label: {} for label in folders}
        for corner in CORNERS:
            if corner not in driver_libs:
                raise ValueError(f"no --driver-lib for corner {corner}")
            models = {}
            budgets = {}
            for label, folder in folders.items():
                clocks, ports, driver_name, load = limits[label]
                driver, driver_limit = read_driver(driver_libs[corner], driver_name)
                models[label] = {"pins": read_model(folder / f"liq_{corner}.lib"),
                                 "arrivals": mean_arrivals(folder / f"liq_{corner}_clocks.txt")}
                written = {}
                if arguments.constraint_budget:
                    for port in arguments.constraint_budget:
                        if port_budget(ports, port, "input_ns") or port_budget(ports, port, "input_pct") \
                                or port_budget(ports, port, "output_ns") or port_budget(ports, port, "output_pct"):
                            raise ValueError(f"--constraint-budget {port}: the limits already give it a budget")
                    written = written_budgets(folder / "liq_func.sdc", arguments.constraint_budget)
                budgets[label] = Budget(clocks, ports, port_clocks(folder / "liq_func.sdc"), driver, driver_limit,
                                        load, arguments.clock_offset, written)
            for label in folders:
                views[label][corner] = models[label]
            rows, worst, corner_failures = check_models(corner, models["frozen"], models["candidate"], budgets, report,
                                                        arguments.name, both=arguments.smaller_box)
            shift = ", ".join(f"{clock} {models['candidate']['arrivals'][clock] - arrival:+.1f}"
                              for clock, arrival in sorted(models["frozen"]["arrivals"].items())
                              if clock in models["candidate"]["arrivals"])
            print(f"{corner}: {rows} arcs; mean clock arrival moved {shift} ps")
            for (kind, label), (slack, port) in sorted(worst.items()):
                print(f"  worst {kind:24} {whose[label]:12} {slack:8.1f} ps at {port}")
            failures += corner_failures

        report.write("\nDelays that rise from the fast corner to the slow one\n")
        counts, order_failures = check_corner_order(views, report, whose)
        print("corner order: " + "; ".join(f"{whose[label]} {count} points" for label, count in counts.items())
              + f", {len(order_failures)} out of order")
        failures += order_failures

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

#!/usr/bin/env python3
"""Map the DRC windows that sign-off runs drew onto the die grid and the floorplan regions of the L."""

import argparse
import glob
import json
import math
import os
import re

import klayout.db as db

WINDOW_UM = 10.0
HALO_UM = 1.08
ROUTING_VIAS = [(25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]
NOTCH_PINS = ("alu_tag", "spec_tag", "spec_cancel")


# DEF and LEF

def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = re.search(r"DIEAREA(.*?);", text, re.S).group(1)
    values = [int(v) / scale for v in re.findall(r"-?\d+", numbers)]
    outline = list(zip(values[0::2], values[1::2]))

    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    placed = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    instances = [(m.group(1), m.group(2), int(m.group(3)) / scale, int(m.group(4)) / scale, m.group(5))
                 for m in placed.finditer(components)]

    pins = {}
    section = re.search(r"^PINS.*?^END PINS", text, re.S | re.M).group(0)
    pin = re.compile(r"-\s+(\S+)\s+\+\s+NET.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
    for m in pin.finditer(section):
        pins[m.group(1)] = (int(m.group(2)) / scale, int(m.group(3)) / scale)
    return outline, instances, pins


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for m in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", m.group(2))
            if size:
                sizes[m.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


# Floorplan regions

def macro_boxes(instances, sizes):
    boxes = {}
    for name, master, x, y, orient in instances:
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        unit = name.split(".")[0]
        boxes.setdefault(unit, []).append((x, y, x + width, y + height))
    return boxes


def channels(boxes):
    # A channel is the gap between two neighboring macro columns of one unit. Back-to-back columns have none.
    found = []
    for unit, group in sorted(boxes.items()):
        columns = {}
        for box in group:
            columns.setdefault((box[0], box[2]), []).append(box)
        ordered = sorted(columns.items())
        for (left, right), (next_left, next_right) in zip(ordered, ordered[1:]):
            x0, x1 = left[1], next_left[0]
            if x1 - x0 < 1.0:
                continue
            y0 = max(min(b[1] for b in right), min(b[1] for b in next_right))
            y1 = min(max(b[3] for b in right), max(b[3] for b in next_right))
            found.append((unit, (x0, y0, x1, y1)))
    return found


def windows_over(box, pitch, count):
    # A window that reaches only into a macro halo does not count as over the channel.
    x0, y0, x1, y1 = box
    found = set()
    for column in range(count):
        for row in range(count):
            width = min(x1, (column + 1) * pitch) - max(x0, column * pitch)
            height = min(y1, (row + 1) * pitch) - max(y0, row * pitch)
            if width > HALO_UM and height > HALO_UM:
                found.add((column, row))
    return found


def regions(outline, instances, pins, sizes, pitch, count):
    xs = [p[0] for p in outline]
    ys = [p[1] for p in outline]
    inner = [p for p in outline if min(xs) < p[0] < max(xs) and min(ys) < p[1] < max(ys)]
    found = {}
    found["inner corner"] = {(int(x // pitch), int(y // pitch)) for x, y in inner}

    notch = set()
    for name, (x, y) in pins.items():
        if re.sub(r"\[.*", "", name) in NOTCH_PINS:
            notch.add((int(x // pitch), int(y // pitch)))
    found["notch pin edges"] = notch

    for unit, box in channels(macro_boxes(instances, sizes)):
        label = "channel of %s, x %.2f to %.2f" % (unit, box[0], box[2])
        found[label] = windows_over(box, pitch, count)
    return found


# Windows of a sign-off run

def window_places(folder, pitch):
    # Routing vias are clipped to the window, while cells are kept whole, so the vias' box names the window.
    places = {}
    for path in glob.glob(os.path.join(folder, "drc", "window*.gds")):
        number = int(re.search(r"window(\d+)\.gds$", path).group(1))
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = db.Box()
        for layer, datatype in ROUTING_VIAS:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                box += top.bbox_per_layer(index)
        if box.empty():
            places[number] = None
            continue
        area = box.to_dtype(layout.dbu)
        places[number] = (int((area.left + area.right) / 2 // pitch), int((area.bottom + area.top) / 2 // pitch))
    return places


def report_figures(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        return None
    check = json.load(open(path))["checks"].get("drc", {})
    figures = {k: v["value"] for k, v in check.get("figures", {}).items()}
    return check.get("status"), check.get("seconds"), figures


def count_mark(count):
    return "." if count == 0 else str(count) if count < 10 else "+"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of a sign-off run")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--against", nargs="+", default=[],
                        help="LABEL=FOLDER of runs on another GDS of the same die, whose windows are compared")
    args = parser.parse_args()

    outline, instances, pins = read_def(args.def_file)
    side = max(max(p[0] for p in outline), max(p[1] for p in outline))
    count = int(math.ceil(side / WINDOW_UM))
    pitch = side / count
    found = regions(outline, instances, pins, read_sizes(args.lef), pitch, count)

    drawn = {}
    print("window grid: %d x %d of %.4f um, origin at the south-west corner of the die" % (count, count, pitch))
    print()
    print("%-10s %8s %7s %7s %7s %s" % ("run", "windows", "new", "judged", "stock", "check s"))
    covered = set()
    for entry in args.runs:
        label, folder = entry.split("=", 1)
        places = window_places(folder, pitch)
        if not places:
            raise SystemExit("drc_windows: no drc/window*.gds in %s" % folder)
        placed = {p for p in places.values() if p}
        new = placed - covered
        covered |= placed
        for place in placed:
            drawn.setdefault(place, []).append(label)
        _, seconds, figures = report_figures(folder) or (None, None, {})
        unplaced = sum(1 for p in places.values() if p is None)
        print("%-10s %8s %7d %7s %7s %s" % (
            label, "%d%s" % (len(placed), "+%d" % unplaced if unplaced else ""), len(new),
            figures.get("drc_violations", "-"), figures.get("drc_stock_markers", "-"),
            "%.0f" % seconds if seconds else "-"))
    print()
    print("distinct windows: %d of %d (%.1f%%)" % (len(covered), count * count, 100.0 * len(covered) / (count * count)))
    print()

    if args.against:
        other = set()
        for entry in args.against:
            label, folder = entry.split("=", 1)
            places = window_places(folder, pitch)
            if not places:
                raise SystemExit("drc_windows: no drc/window*.gds in %s" % folder)
            other |= {p for p in places.values() if p}
        both = covered & other
        print("compared runs: %d distinct windows, %d of them also run here" % (len(other), len(both)))
        print("only in the compared runs (%d): %s" % (len(other - covered), " ".join("%d,%d" % p for p in sorted(other - covered)) or "none"))
        print("only here (%d): %s" % (len(covered - other), " ".join("%d,%d" % p for p in sorted(covered - other)) or "none"))
        print()

    marks = {}
    for label, places in found.items():
        for place in places:
            marks.setdefault(place, "R" if "predictor" in label else "P" if "payload" in label else "N")
        missing = sorted(places - covered)
        print("%-44s %2d of %2d run%s" % (label, len(places & covered), len(places),
                                          "; missing " + " ".join("%d,%d" % p for p in missing) if missing else ""))
        for place in sorted(places):
            print("    %2d,%2d  %s" % (place[0], place[1], " ".join(drawn.get(place, ["-"]))))
    for place in found["inner corner"]:
        marks[place] = "C"

    print()
    print("runs that drew each window (left, + for ten or more), and regions (right): C inner corner,")
    print("N notch pins, P payload channel, R predictor channel; blank is outside the die")
    print()
    die = db.DPolygon([db.DPoint(*p) for p in outline])
    for row in range(count - 1, -1, -1):
        left = []
        right = []
        for column in range(count):
            x = (column + 0.5) * pitch
            y = (row + 0.5) * pitch
            in_notch = not die.inside(db.DPoint(x, y)) and (column, row) not in found["inner corner"]
            left.append(" " if in_notch and not drawn.get((column, row)) else
                        count_mark(len(drawn.get((column, row), []))))
            right.append(" " if in_notch else marks.get((column, row), "."))
        print("%2d  %s    %s" % (row, " ".join(left), " ".join(right)))
    print("    " + " ".join(str(c % 10) for c in range(count)) + "    " + " ".join(str(c % 10) for c in range(count)))


if __name__ == "__main__":
    main()

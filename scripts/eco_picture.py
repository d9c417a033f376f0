#!/usr/bin/env python3
"""Picture of the late change's routed layout with its changed cells marked."""

import re
import sys

from layout_units import (BACKGROUND, INK, LEGEND_HEIGHT, LEGEND_MARGIN, MACRO_FILL, PHYSICAL, ROWS, blank_picture,
                          draw_legend, read_placement, save_picture)

KINDS = ("added", "resized", "moved", "removed")
COLOURS = {"added": ("#e8112d", "#8c0a1b"), "resized": ("#1f6fd1", "#0d3a73"), "moved": ("#f08c00", "#8a5000")}
FROZEN = "#c8c8c8"

# A cell row is about 1.5 pixels tall at 900 pixels wide, so each changed cell is drawn at least this size
# in um to be seen among the frozen ones.
MARKER = 1.3


def read_changes(path):
    """Instance names of the change list by kind, checked against the counts on its first line."""
    lines = open(path).read().splitlines()
    if not lines:
        sys.exit(f"eco_picture: {path} is empty")
    changes = {kind: set() for kind in KINDS}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) < 2 or fields[0] not in changes:
            sys.exit(f"eco_picture: unparsed line in {path}: {line}")
        # The list keeps the DEF's escapes (bank\[0\]), which the layout reader drops from its names.
        changes[fields[0]].add(fields[1].replace("\\", ""))

    stated = {kind: int(count) for kind, count in re.findall(r"\b(added|removed|resized|moved) (\d+)", lines[0])}
    counted = {kind: len(names) for kind, names in changes.items()}
    if stated != counted:
        sys.exit(f"eco_picture: {path} lists {counted}, its first line says {stated}")
    return changes


def marker(box, dbu):
    """Cell box in um, grown to the marker size where it is smaller."""
    cell = box.to_dtype(dbu)
    return cell.enlarged(max(MARKER - cell.width(), 0) / 2, max(MARKER - cell.height(), 0) / 2)


def main():
    if len(sys.argv) not in (6, 7):
        sys.exit("usage: eco_picture.py SETTINGS.tcl CHANGED.def CHANGES.txt FROZEN.def OUT.png [WIDTH]")
    settings_path, def_path, changes_path, frozen_path, image_path = sys.argv[1:6]
    width = int(sys.argv[6]) if len(sys.argv) == 7 else 900
    changes = read_changes(changes_path)
    changed = {name: kind for kind in KINDS for name in changes[kind]}
    flow, design, top, outline, property_name = read_placement(settings_path, def_path)

    # Picture layers, drawn in this order, each with its fill, frame and frame width
    picture, canvas, die_layer = blank_picture(design, top, outline)
    rows_layer = picture.layer(101, 0)
    macro_layer = picture.layer(102, 0)
    ink_layer = picture.layer(103, 0)
    frozen_layer = picture.layer(1, 0)
    kind_layers = {kind: picture.layer(number + 2, 0) for number, kind in enumerate(KINDS)}
    styles = [(die_layer, BACKGROUND, INK, 1), (rows_layer, ROWS, ROWS, 1), (frozen_layer, FROZEN, FROZEN, 1)]
    styles += [(macro_layer, MACRO_FILL, INK, 1)]
    styles += [(kind_layers[kind], fill, frame, 1) for kind, (fill, frame) in COLOURS.items()]
    styles += [(kind_layers["removed"], BACKGROUND, INK, 2), (ink_layer, INK, INK, 0)]

    # Cells of the changed layout
    found = {kind: 0 for kind in KINDS}
    for instance in top.each_inst():
        master = instance.cell.name
        name = instance.property(property_name)
        if name is None:
            continue
        box = instance.bbox()
        if master in flow["macro_cells"]:
            canvas.shapes(macro_layer).insert(box)
        elif PHYSICAL.match(master):
            canvas.shapes(rows_layer).insert(box)
        elif name in changed:
            kind = changed[name]
            canvas.shapes(kind_layers[kind]).insert(marker(box, picture.dbu))
            found[kind] += 1
        else:
            canvas.shapes(frozen_layer).insert(box)

    # Removed cells where the frozen layout had them
    _, frozen_design, frozen_top, _, frozen_property = read_placement(settings_path, frozen_path)
    for instance in frozen_top.each_inst():
        if instance.property(frozen_property) in changes["removed"]:
            canvas.shapes(kind_layers["removed"]).insert(marker(instance.bbox(), frozen_design.dbu))
            found["removed"] += 1

    missing = {kind: len(changes[kind]) - found[kind] for kind in KINDS if found[kind] != len(changes[kind])}
    if missing:
        sys.exit(f"eco_picture: changed instances not found in the layouts: {missing}")

    # Legend in the notch, which is outside the block
    block = top.dbbox()
    x = block.left + LEGEND_MARGIN
    y = block.bottom + block.height() / 2 - LEGEND_MARGIN - LEGEND_HEIGHT
    entries = [(f"late change: {len(changed)} instances", None)]
    entries += [(f"{kind} {len(changes[kind])}", kind_layers[kind]) for kind in KINDS[:-1]]
    entries += [(f"removed {len(changes['removed'])}, frozen location", kind_layers["removed"])]
    entries += [("frozen cells", frozen_layer), ("macro", macro_layer)]
    draw_legend(canvas, ink_layer, entries, x, y)

    # Drawing
    margin = block.width() * 0.01
    height = save_picture(picture, styles, block.enlarged(margin, margin), width, image_path)

    summary = ", ".join(f"{kind} {count}" for kind, count in found.items())
    print(f"eco_picture: {image_path}, {width} x {height}; {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Picture of a placed or routed DEF with the standard cells coloured by unit."""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from gds_merge import settings

# Units by the module path at the start of an instance name, first match wins. Cells that repair, the clock
# tree and the port buffers added carry no unit's name and fall to the last entry.
UNITS = [
    ("picker rows", r"u_picker\.", "#4e79a7"),
    ("entry bank 0", r"bank\[0\]\.", "#f28e2b"),
    ("entry bank 1", r"bank\[1\]\.", "#e15759"),
    ("entry bank 2", r"bank\[2\]\.", "#59a14f"),
    ("entry bank 3", r"bank\[3\]\.", "#76b7b2"),
    ("dispatch", r"u_dispatch\.", "#edc948"),
    ("issue", r"u_issue\.", "#b07aa1"),
    ("predictor logic", r"u_predictor\.", "#ff9da7"),
    ("payload read select", r"u_payload\.", "#9c755f"),
    ("register block", r"u_regs\.", "#3b3b3b"),
    ("top level and layout buffers", r"", "#c4c4c4"),
]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

BACKGROUND = "#ffffff"
ROWS = "#ececec"
MACRO_FILL = "#ffffff"
INK = "#000000"

# Sizes in um on a block of about 160 um
LABEL_HEIGHT = 2.0
LEGEND_HEIGHT = 2.8
LEGEND_PITCH = 5.0
LEGEND_MARGIN = 4.0


def macro_label(name):
    """Short label of a macro from its instance name."""
    payload = re.search(r"g_bank\[(\d+)\]\.g_pipe\[(\d+)\]", name)
    if payload:
        return [f"B{payload.group(1)}", f"P{payload.group(2)}"]
    predictor = re.search(r"g_copy\[(\d+)\]", name)
    if predictor:
        return ["copy", predictor.group(1)]
    return [name.split(".")[0]]


def read_placement(settings_path, def_path):
    """Flow settings, layout and top cell of a DEF read for its placement, with the outline layer and the name
    of the property that holds each instance's name."""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    flow = settings(settings_path)

    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in flow["vt_tags"]]
    lefs += [os.path.join(platform, "lef", f"{cell}.lef") for cell in flow["macro_cells"]]
    for path in lefs + [def_path]:
        if not os.path.isfile(path):
            sys.exit(f"layout_units: missing {path}")

    # Placement only: the cells become their LEF outlines, and wires, pins and vias are not read. The kit's
    # LEF names a layout for every cell, which would leave the cells empty unless the LEF is taken instead.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.create_other_layers = True
    for item in ("routing", "special_routing", "pins", "lef_pins", "obstructions", "blockages", "labels",
                 "lef_labels", "via_geometry", "fills"):
        setattr(config, f"produce_{item}", False)
    design = db.Layout()
    design.read(def_path, options)
    top = design.top_cell()
    outline = design.find_layer(db.LayerInfo(config.cell_outline_layer))
    if top is None or outline is None:
        sys.exit(f"layout_units: no top cell or outline in {def_path}")
    return flow, design, top, outline, config.instance_property_name


def blank_picture(design, top, outline):
    """Picture layout with the block's outline on its first layer."""
    picture = db.Layout()
    picture.dbu = design.dbu
    canvas = picture.create_cell(top.name)
    die_layer = picture.layer(100, 0)
    canvas.shapes(die_layer).insert(top.shapes(outline))
    return picture, canvas, die_layer


def draw_legend(canvas, ink_layer, entries, x, y):
    """Swatch and text of each (text, layer) entry, downwards from x, y in um. An entry without a layer is
    a heading."""
    for text, layer in entries:
        if layer is not None:
            canvas.shapes(layer).insert(db.DBox(x, y, x + LEGEND_HEIGHT, y + LEGEND_HEIGHT))
        indent = LEGEND_HEIGHT * 1.6 if layer is not None else 0
        position = db.DTrans(db.DVector(x + indent, y))
        canvas.shapes(ink_layer).insert(db.DText(text, position, LEGEND_HEIGHT, -1))
        y -= LEGEND_PITCH


def save_picture(picture, styles, frame, width, image_path):
    """Draw the picture's layers in order, each as (layer, fill, frame, frame width), and return the height."""
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-font", "2")
    view.set_config("text-lazy-rendering", "false")
    index = view.show_layout(picture, False)
    view.clear_layers()
    for layer, fill, frame_colour, frame_width in styles:
        properties = lay.LayerPropertiesNode()
        info = picture.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame_colour[1:], 16)
        properties.dither_pattern = 0
        properties.width = frame_width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    height = round(width * frame.height() / frame.width())
    view.save_image_with_options(image_path, width, height, 0, 1, 0, frame, False)
    return height


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: layout_units.py SETTINGS.tcl DESIGN.def OUT.png [WIDTH]")
    settings_path, def_path, image_path = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) == 5 else 900
    flow, design, top, outline, property_name = read_placement(settings_path, def_path)

    # Picture layers, drawn in this order, each with its fill, frame and frame width
    picture, canvas, die_layer = blank_picture(design, top, outline)
    rows_layer = picture.layer(101, 0)
    macro_layer = picture.layer(102, 0)
    ink_layer = picture.layer(103, 0)
    unit_layers = {label: picture.layer(number + 1, 0) for number, (label, _, _) in enumerate(UNITS)}
    styles = [(die_layer, BACKGROUND, INK, 1), (rows_layer, ROWS, ROWS, 1)]
    styles += [(unit_layers[label], colour, colour, 1) for label, _, colour in UNITS]
    # Texts get no frame, because a frame marks each text's origin with a dot
    styles += [(macro_layer, MACRO_FILL, INK, 1), (ink_layer, INK, INK, 0)]

    # Cells by unit, macros by master
    patterns = [(label, re.compile(pattern)) for label, pattern, _ in UNITS]
    counts = {label: 0 for label, _, _ in UNITS}
    macros = []
    for instance in top.each_inst():
        master = instance.cell.name
        name = instance.property(property_name)
        if name is None:
            continue
        box = instance.bbox()
        if master in flow["macro_cells"]:
            macros.append((name, box))
            continue
        if PHYSICAL.match(master):
            canvas.shapes(rows_layer).insert(box)
            continue
        for label, pattern in patterns:
            if pattern.match(name):
                canvas.shapes(unit_layers[label]).insert(box)
                counts[label] += 1
                break
    if not macros or counts[UNITS[0][0]] == 0:
        sys.exit("layout_units: no macros or no picker cells found")

    for name, box in macros:
        canvas.shapes(macro_layer).insert(box)
        lines = macro_label(name)
        centre = box.center().to_dtype(picture.dbu)
        for index, line in enumerate(lines):
            y = centre.y + (len(lines) / 2 - index - 1) * LABEL_HEIGHT * 1.4
            label = db.DText(line, db.DTrans(db.DVector(centre.x, y)), LABEL_HEIGHT, -1)
            label.halign = db.HAlign.HAlignCenter
            canvas.shapes(ink_layer).insert(label)

    # Legend in the notch, which is outside the block
    block = top.dbbox()
    x = block.left + LEGEND_MARGIN
    y = block.bottom + block.height() / 2 - LEGEND_MARGIN - LEGEND_HEIGHT
    entries = [(label, unit_layers[label]) for label, _, _ in UNITS]
    entries += [("payload macro: bank B, pipe P", macro_layer), ("predictor macro: copy N", macro_layer)]
    draw_legend(canvas, ink_layer, entries, x, y)

    # Drawing
    margin = block.width() * 0.01
    height = save_picture(picture, styles, block.enlarged(margin, margin), width, image_path)

    summary = ", ".join(f"{label} {count}" for label, count in counts.items())
    print(f"layout_units: {image_path}, {width} x {height}, {len(macros)} macros; cells: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

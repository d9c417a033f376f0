#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts and layer map."""

import os
import re
import sys

import klayout.db as db

# Macros that have no layout of their own stay empty cells, as black boxes.
BLACK_BOXES = re.compile(r"^fakeregfile_")


def settings(path):
    """Values of the flow settings that the merge needs, read from the Tcl file."""
    text = open(path).read()
    values = {}
    for name in ("macro_cells", "vt_tags"):
        match = re.search(r"^set %s \{([^}]*)\}" % name, text, re.M)
        if not match:
            sys.exit(f"gds_merge: {name} not found in {path}")
        values[name] = match.group(1).split()
    return values


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: gds_merge.py SETTINGS.tcl DESIGN.def OUT.gds")
    settings_path, def_path, gds_path = sys.argv[1:]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    flow = settings(settings_path)

    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in flow["vt_tags"]]
    lefs += [os.path.join(platform, "lef", f"{cell}.lef") for cell in flow["macro_cells"]]
    cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in flow["vt_tags"]]
    for path in lefs + cell_gds + [def_path]:
        if not os.path.isfile(path):
            sys.exit(f"gds_merge: missing {path}")

    # Layer map and LEF/DEF options from the kit's technology file; the LEF paths are given in full,
    # since the file's own paths count from the DEF's folder and vias go missing without them.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    if top is None:
        sys.exit("gds_merge: the DEF has no top cell")

    # Cells of the design take the kit's layout: their LEF abstracts are cleared first
    used = {layout.cell(index).name for index in top.called_cells()}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in cell_gds:
        layout.read(path)

    empty = sorted(name for name in used
                   if not name.startswith("VIA") and layout.cell(name).bbox().empty())
    missing = [name for name in empty if not BLACK_BOXES.match(name)]
    if missing:
        sys.exit(f"gds_merge: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

    # Only the design's own tree is written
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top.name).copy_tree(top)
    merged.write(gds_path)
    print(f"gds_merge: {gds_path}, top {top.name}, {len(used)} cells, black boxes: {', '.join(empty) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Picture of the ECO's cells
"""Draw the routed block from its GDS with KLayout and mark the cells that the ECO added, resized or moved."""

import argparse

import klayout.db as db
import klayout.lay as lay

# GDS layer and datatype of the drawn metals, from the kit's layer map
SHOWN = {(68, 20): "met1", (69, 20): "met2", (70, 20): "met3", (71, 20): "met4"}

# Marker layer for the ECO's cells, and the marker's half size in microns, so that a cell shows at block scale
MARK_LAYER = (1000, 0)
MARK_HALF_UM = 12.0
MARKED = {"added", "resized", "moved"}


def read_cells(path):
    """Centres of the cells that the ECO changed, from the list of eco/compare_start.tcl."""
    centres = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if len(fields) != 7:
                raise SystemExit(f"eco_image: {path}:{number}: cannot read '{line.strip()}'")
            if fields[0] not in MARKED:
                continue
            x0, y0, x1, y1 = (float(value) for value in fields[3:7])
            centres.append(((x0 + x1) / 2, (y0 + y1) / 2))
    return centres


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("layer_properties")
    parser.add_argument("cells")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    centres = read_cells(args.cells)
    if not centres:
        raise SystemExit(f"eco_image: no added, resized or moved cell in {args.cells}")

    print(f"eco_image: reading {args.gds}")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layer_properties)
    view.max_hier()
    layout = view.cellview(0).layout()
    top = layout.top_cell()

    # Add a square marker over each changed cell
    marks = top.shapes(layout.layer(*MARK_LAYER))
    for x, y in centres:
        marks.insert(db.DBox(x - MARK_HALF_UM, y - MARK_HALF_UM, x + MARK_HALF_UM, y + MARK_HALF_UM))

    # Show the metals as light outlines and the markers in solid red
    shown = 0
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        key = (node.source_layer, node.source_datatype)
        node.visible = key in SHOWN
        if node.visible:
            node.fill_color = 0xD8D8D8
            node.frame_color = 0xD8D8D8
            node.dither_pattern = 1
            shown += 1
        iterator.next()
    if not shown:
        raise SystemExit("eco_image: none of the metal layers was found in the layer properties")
    marker = lay.LayerPropertiesNode()
    marker.source = f"{MARK_LAYER[0]}/{MARK_LAYER[1]}"
    marker.fill_color = 0xFF0000
    marker.frame_color = 0xFF0000
    marker.dither_pattern = 0
    view.insert_layer(view.end_layers(), marker)

    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(args.png, args.width, height)
    print(f"eco_image: {args.png} written, {args.width} x {height} pixels, {len(centres)} cells marked")


if __name__ == "__main__":
    main()

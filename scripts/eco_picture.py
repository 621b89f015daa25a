#!/usr/bin/env python3
"""Picture of an ECO's new wires"""

import argparse
import os
import tempfile

import klayout.db as db
import klayout.lay as lay

# GDS layers of M1, M2 and M3, and the outline's
METALS = {19: 0x303030, 20: 0x304060, 30: 0x305030}
NEW_WIRE = {20: 0xff4040, 30: 0xffd020}
OUTLINE = 100


def merged_layers(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        regions[(info.layer, info.datatype)] = db.Region(top.begin_shapes_rec(index)).merged()
    return layout, top, regions


def main():
    parser = argparse.ArgumentParser(description="draw the metal of a final GDS with the wires that it adds to a start GDS")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--width", type=int, default=800)
    options = parser.parse_args()

    # Read both layouts flat
    print(f"eco_picture: reading {options.start} and {options.final}")
    _, _, start = merged_layers(options.start)
    layout, top, final = merged_layers(options.final)
    box = top.bbox()

    # Draw the metal faintly and the new M2 and M3 shapes widened, so that they show at this scale
    picture = db.Layout()
    picture.dbu = layout.dbu
    cell = picture.create_cell("eco")
    cell.shapes(picture.layer(OUTLINE, 0)).insert(db.Box(box))
    for layer in METALS:
        cell.shapes(picture.layer(layer, 1)).insert(final.get((layer, 0), db.Region()))
    added = 0
    for layer in NEW_WIRE:
        new = final.get((layer, 0), db.Region()) - start.get((layer, 0), db.Region())
        added += new.count()
        cell.shapes(picture.layer(layer, 2)).insert(new.sized(60))

    # Render it
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "eco.gds")
        picture.write(path)
        view = lay.LayoutView()
        view.load_layout(path, True)
        view.max_hier()
        view.clear_layers()
        entries = [(OUTLINE, 0, 0x808080, 1)] + [(layer, 1, colour, 0) for layer, colour in METALS.items()] + \
                  [(layer, 2, colour, 0) for layer, colour in NEW_WIRE.items()]
        for layer, datatype, colour, width in entries:
            node = lay.LayerPropertiesNode()
            node.source = f"{layer}/{datatype}@1"
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.set_config("background-color", "#000000")
        scale = layout.dbu
        view.zoom_box(db.DBox(box.left * scale, box.bottom * scale, box.right * scale, box.top * scale))
        height = round(options.width * box.height() / box.width())
        view.save_image(options.out, options.width, height)
    print(f"eco_picture: wrote {options.out}, {added} new M2 and M3 shapes drawn in red and yellow")


if __name__ == "__main__":
    main()

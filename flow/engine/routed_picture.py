#!/usr/bin/env python3
"""Routed engine picture"""

import os
import sys

import klayout.db as db
import klayout.lay as lay

# Layers from the platform's layer map, drawn bottom up
LAYERS = [
    ("die", "235/0", 0xffffff, 0x000000, 1),
    ("cell outlines", "100/0", 0xf0f0f0, 0xc0c0c0, 0),
    ("M1", "19/0", 0x9ecae1, 0x9ecae1, 0),
    ("M2", "20/0", 0x3182bd, 0x3182bd, 0),
    ("M3", "30/0", 0x31a354, 0x31a354, 0),
    ("M4", "40/0", 0xe6550d, 0xe6550d, 0),
    ("M5", "50/0", 0x756bb1, 0x756bb1, 0),
    ("M6", "60/0", 0xd6616b, 0xd6616b, 5),
    ("M7", "70/0", 0x636363, 0x636363, 5),
]


def main():
    engine = os.environ["ENGINE_DIR"]
    source = os.path.join(engine, "final.gds")
    target = os.path.join(engine, "routed.png")
    layout = db.Layout()
    layout.read(source)
    print(f"picture: read {source}", flush=True)

    # Mark the SRAMs inside the shards, whose cells are empty abstracts, at the size that their LEF gives
    with open(os.path.join(os.environ["KIT_DIR"], "lef", "fakeram7_128x64.lef")) as lef:
        width, height = next(map(float, line.split()[1:4:2]) for line in lef if line.split()[:1] == ["SIZE"])
    top = layout.top_cell()
    sram = layout.layer(db.LayerInfo(236, 0))
    found = 0
    macro = layout.cell("fakeram7_128x64")
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = [macro.cell_index()]
    while not iterator.at_end():
        box = db.DBox(0, 0, width, height).transformed(iterator.dtrans() * iterator.inst_dtrans())
        top.shapes(sram).insert(box)
        found += 1
        iterator.next()
    print(f"picture: {found} SRAMs", flush=True)

    # Render each metal in its own colour on white
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for name, source_layer, fill, frame, pattern in LAYERS + [("SRAM", "236/0", 0xa0a0a0, 0x000000, 0)]:
        node = lay.LayerPropertiesNode()
        node.source = source_layer
        node.name = name
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(target, 1600, 1400)
    print(f"picture: wrote {target}")
    return 0 if found else 1


if __name__ == "__main__":
    sys.exit(main())

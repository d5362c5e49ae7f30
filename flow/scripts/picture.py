#!/usr/bin/env python3
"""Shard layout picture"""

import fnmatch
import os
import sys

import klayout.db as db
import klayout.lay as lay

GROUPS = [
    ("SRAM", ["fakeram7_*"], "#a0a0a0"),
    ("scan flops", ["SDFH*"], "#d62728"),
    ("clock gates", ["ICG*"], "#ff7f0e"),
    ("buffers", ["BUF*", "HB*"], "#1f77b4"),
    ("taps", ["TAPCELL*"], "#2ca02c"),
    ("logic", ["*"], "#e8c400"),
    ("pins", [], "#000000"),
    ("M6 supply pins", [], "#9ecae1"),
]


def main():
    shard = os.environ["SHARD_DIR"]
    source = os.path.join(shard, "placed.shapes")
    target = os.path.join(shard, "placed.png")

    # Draw each cell as a box on the layer of its group
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("flow_shard")
    layers = {name: layout.layer(db.LayerInfo(index + 1, 0, name)) for index, (name, _, _) in enumerate(GROUPS)}
    die = layout.layer(db.LayerInfo(100, 0, "die"))
    counts = dict.fromkeys(layers, 0)
    with open(source) as listing:
        for line in listing:
            kind, name, *corners = line.split()
            box = db.DBox(*map(float, corners))
            if kind == "die":
                top.shapes(die).insert(db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2,
                                                 db.DPoint(box.right, box.bottom), box.p1], 0.2))
                continue
            if kind == "pin":
                group = "M6 supply pins" if name in ("VDD", "VSS") else "pins"
            else:
                group = next(group for group, patterns, _ in GROUPS if any(fnmatch.fnmatch(name, p) for p in patterns))
            top.shapes(layers[group]).insert(box)
            counts[group] += 1
    print(f"picture: read {source}", flush=True)

    # Render with solid colours on white
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.clear_layers()
    for index, (name, _, color) in enumerate(GROUPS):
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0"
        node.fill_color = int(color[1:], 16)
        node.frame_color = int(color[1:], 16) if "pins" in name else 0x404040
        node.dither_pattern = 1 if name == "M6 supply pins" else 0
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = "100/0"
    node.fill_color = 0x000000
    node.frame_color = 0x000000
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(target, 1600, 1400)
    for name, _, color in GROUPS:
        print(f"picture: {name:12s} {color} {counts[name]}")
    print(f"picture: wrote {target}")


if __name__ == "__main__":
    sys.exit(main())

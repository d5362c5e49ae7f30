#!/usr/bin/env python3
"""Engine GDS stream"""

import os
import sys

import klayout.db as db

# The SRAM is an abstract with no layout in the kit, so its cell stays empty.
EMPTY_ALLOWED = ("fakeram7_128x64",)


def main():
    kit = os.environ["KIT_DIR"]
    engine = os.environ["ENGINE_DIR"]
    source = os.path.join(engine, "final.def")
    shard_gds = os.path.join(os.environ["SHARD_DIR"], "final.gds")
    target = os.path.join(engine, "final.gds")

    # Read the DEF with the platform's layer map and every LEF by its full path
    # The technology file names its LEFs relative to the DEF's folder, which would drop the vias here.
    technology = db.Technology()
    technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefs = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
    options.lefdef_config.lef_files = [os.path.abspath(os.path.join(kit, "lef", name)) for name in lefs] + \
        [os.path.abspath(os.environ["SHARD_LEF"])]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(source, options)
    print(f"stream: read {source}", flush=True)

    # Replace the cells' abstracts by their layouts
    top = layout.cell("flow_engine")
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for flavour in ("L", "R", "SL"):
        layout.read(os.path.join(kit, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))
    print("stream: merged the cell layouts", flush=True)

    # Put the shard's own layout in place of its abstract
    # The shard's GDS holds the same standard cells, so its cells overwrite those of the same name.
    shard_options = db.LoadLayoutOptions()
    shard_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(shard_gds, shard_options)
    shard = layout.cell("flow_shard")
    if shard is None or shard.is_empty():
        sys.exit(f"stream: {shard_gds} holds no flow_shard layout")
    print(f"stream: merged {shard_gds}", flush=True)

    # Keep the design's tree alone
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell("flow_engine").copy_tree(top)

    # Check for empty and orphan cells
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and cell.name not in EMPTY_ALLOWED:
            print(f"stream: cell {cell.name} has no layout")
            errors += 1
        if cell.name != "flow_engine" and cell.parent_cells() == 0:
            print(f"stream: cell {cell.name} is not placed")
            errors += 1
    if errors:
        sys.exit(f"stream: {errors} faulty cells")

    result.write(target)
    print(f"stream: wrote {target}, {sum(1 for _ in result.each_cell())} cells", flush=True)


if __name__ == "__main__":
    main()

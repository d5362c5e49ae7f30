# DRC coverage of the run records: which of the deck's windows each sign-off drc run drew
# The deck checks a large die on a grid of ceil(W/10) x ceil(H/10) windows of 10 um. Each drawn window is placed on
# that grid from the extent of its GDS clip's via shapes, each folder's windows go to windows.txt in it, and the
# union over all folders is printed. A folder without window clips, or a clip without vias, fails the count.
# usage: $PYTHON_EXE scripts/drc_windows.py WIDTH HEIGHT DRC_FOLDER...
import sys, glob, os, math, klayout.db as db
width, height = float(sys.argv[1]), float(sys.argv[2])
cols, rows = math.ceil(width / 10), math.ceil(height / 10)
px, py = width / cols, height / rows
VIAS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0)]
union = set()
for out in sys.argv[3:]:
    drawn = set()
    missing = 0
    for path in glob.glob(os.path.join(out, "window*.gds")):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = db.DBox()
        for layer, datatype in VIAS:
            li = layout.find_layer(layer, datatype)
            if li is not None:
                box += top.dbbox_per_layer(li)
        if box.empty():
            missing += 1
            continue
        c = box.center()
        drawn.add((round((c.x - 5) / px), round((c.y - 5) / py)))
    if not drawn or missing:
        sys.exit(f"{out}: {len(drawn)} windows placed, {missing} clips without vias; the count is incomplete")
    new = len(drawn - union)
    union |= drawn
    print(f"{out}: {len(drawn)} windows placed ({missing} without vias), {new} new, union {len(union)} of {cols * rows}")
    with open(os.path.join(out, "windows.txt"), "w") as f:
        f.write("".join(f"{c} {r}\n" for c, r in sorted(drawn)))
print(f"union: {len(union)} of {cols * rows} windows ({100 * len(union) / (cols * rows):.1f}%)")

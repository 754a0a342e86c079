# ---------------------------------------------------------------------------
# tile_route_lef.py : the tile's abstract with its M6 shapes in detail
# ---------------------------------------------------------------------------

# Usage: klayout -b -r flow/tile_route_lef.py -rd lef=TILE.lef -rd gds=TILE.gds
#        -rd out=TILE_route.lef
#
# The tile's abstract (flow/abstract.tcl) covers M1 to M6 with one
# obstruction each. The tile routes its signals up to M6 but lays only a
# few dozen wires there; the rest of its M6 is its supply straps. This
# copy keeps the obstructions of M1 to M5 and gives M6 the tile's own M6
# shapes, read flat from its GDS (drawn and pin datatypes), merged and cut
# into rectangles, so that the engine's closing ECO can cross a tile on M6
# between them. Every other line of the abstract is kept as it is.
#
# The script fails when the abstract has no single M6 obstruction to
# replace or when the GDS has no M6 shape.

import sys

import pya

M6_LAYER = 60
M6_DATATYPES = (0, 251)

with open(lef) as handle:
    lines = handle.read().split("\n")

layout = pya.Layout()
layout.read(gds)
tops = [cell for cell in layout.top_cells()]
if len(tops) != 1:
    print(f"ERROR: {gds} has {len(tops)} top cells")
    sys.exit(1)
top = tops[0]

region = pya.Region()
for datatype in M6_DATATYPES:
    index = layout.find_layer(M6_LAYER, datatype)
    if index is not None:
        region.insert(pya.Region(top.begin_shapes_rec(index)))
region.merge()
if region.is_empty():
    print(f"ERROR: {gds} has no M6 shape")
    sys.exit(1)

# Manhattan polygons cut into rectangles
boxes = []
for polygon in region.each():
    for part in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids):
        box = part.bbox()
        if pya.Polygon(box).area() != part.area():
            print(f"ERROR: M6 shape at {box} is not a rectangle")
            sys.exit(1)
        boxes.append(box)

dbu = layout.dbu

# The M6 obstruction: 'LAYER M6 ;' inside OBS followed by one RECT line
output = []
replaced = 0
in_obs = False
skip = 0
for number, line in enumerate(lines):
    if skip:
        skip -= 1
        continue
    stripped = line.strip()
    if stripped == "OBS":
        in_obs = True
    elif stripped == "END" and in_obs:
        in_obs = False
    if in_obs and stripped == "LAYER M6 ;":
        following = lines[number + 1].strip() if number + 1 < len(lines) else ""
        if not following.startswith("RECT") or (number + 2 < len(lines) and lines[number + 2].strip().startswith("RECT")):
            print("ERROR: the M6 obstruction is not one rectangle")
            sys.exit(1)
        output.append(line)
        indent = lines[number + 1][: len(lines[number + 1]) - len(lines[number + 1].lstrip())]
        for box in boxes:
            output.append(f"{indent}RECT {box.left * dbu:.4f} {box.bottom * dbu:.4f} "
                          f"{box.right * dbu:.4f} {box.top * dbu:.4f} ;")
        replaced += 1
        skip = 1
        continue
    output.append(line)

if replaced != 1:
    print(f"ERROR: {replaced} M6 obstructions in {lef}, expected one")
    sys.exit(1)

with open(out, "w") as handle:
    handle.write("\n".join(output))
print(f"tile_route_lef: {len(boxes)} M6 rectangles in place of the M6 obstruction, {out}")

import argparse
import hashlib
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Digest of every layer of a GDS, flattened into its top cell")
parser.add_argument("gds")
parser.add_argument("csv", nargs="?", help="output file; the table goes to stdout without it")
parser.add_argument("--top", help="top cell, needed only when the GDS has several")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
if args.top:
    top = layout.cell(args.top)
    if top is None:
        sys.exit("gds_layers: no cell %s in %s" % (args.top, args.gds))
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("gds_layers: %d top cells in %s, give --top" % (len(tops), args.gds))
    top = tops[0]


# SHAPE TEXT
# One line per shape in the top cell's coordinates. Boxes and paths keep their kind, so a layer
# whose shapes change kind differs. A box under a rotation other than a multiple of 90 degrees or
# under a magnification becomes a polygon, since a box cannot hold it.
def shape_line(shape, trans):
    if shape.is_box():
        if not trans.is_ortho() or trans.is_mag():
            return "polygon " + str(db.Polygon(shape.box).transformed(trans))
        return "box " + str(shape.box.transformed(trans))
    if shape.is_path():
        return "path " + str(shape.path.transformed(trans))
    if shape.is_polygon() or shape.is_simple_polygon():
        return "polygon " + str(shape.polygon.transformed(trans))
    if shape.is_text():
        text = shape.text.transformed(trans)
        return "text %s f=%d h=%s v=%s" % (text, text.font, text.halign, text.valign)
    return "other " + str(shape)


def layer_digest(index):
    lines = []
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        lines.append(shape_line(shapes.shape(), shapes.trans()).encode())
        shapes.next()
    lines.sort()
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line)
        digest.update(b"\n")
    return len(lines), digest.hexdigest()


rows = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    count, digest = layer_digest(index)
    rows.append((info.layer, info.datatype, count, digest))
rows.sort()

out = open(args.csv, "w") if args.csv else sys.stdout
out.write("# scripts/gds_layers.py of %s, top cell %s\n" % (os.path.abspath(args.gds), top.name))
out.write("layer,datatype,shapes,digest\n")
for row in rows:
    out.write("%d,%d,%d,%s\n" % row)
if args.csv:
    out.close()
print("gds_layers: %d layers, %d shapes of %s" % (len(rows), sum(row[2] for row in rows), top.name), file=sys.stderr)

import multiprocessing
import os
import sys
import tempfile
import time

import klayout.db as db

source, target = sys.argv[1:3]
start = time.time()
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
side = top.dbbox().width()


def um(value):
    return int(round(value / layout.dbu))


def shapes(layer, datatype, store=None):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    if store is None:
        return db.Region(top.begin_shapes_rec(index))
    return db.Region(top.begin_shapes_rec(index), store)


def mm2(region):
    return region.area() * layout.dbu ** 2 / 1e6


def grid(width, height, pitch_x, pitch_y):
    # Every grid position over the die as a box, made from an array and flattened.
    scratch = layout.layer(1000, 0)
    unit = layout.create_cell("fill_unit")
    unit.shapes(scratch).insert(db.Box(0, 0, um(width), um(height)))
    array = layout.create_cell("fill_array")
    array.insert(db.CellInstArray(unit.cell_index(), db.Trans(), db.Vector(um(pitch_x), 0),
                                  db.Vector(0, um(pitch_y)), int(side / pitch_x) + 1, int(side / pitch_y) + 1))
    boxes = db.Region()
    boxes.insert(array.begin_shapes_rec(scratch))
    array.delete()
    unit.delete()
    layout.delete_layer(scratch)
    return boxes


# AREA INSIDE THE SEAL RING
seal = shapes(39, 0).merged()
inside = db.Region()
for polygon in seal.each():
    for hole in range(polygon.holes()):
        inside.insert(db.Polygon(list(polygon.each_point_hole(hole))))
if inside.is_empty():
    sys.exit("no seal ring in " + source)
outside = db.Region(top.bbox().enlarged(um(10), um(10))) - inside.sized(-um(2.0))

# MACROS, PADS AND CELLS
# Via instances are left out, so the empty channels between the SRAM rows,
# crossed only by rails and strap vias, take Activ fill.
macros = db.Region()
pads = db.Region()
cells = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or "sealring" in name:
        continue
    cells.insert(instance.bbox())
    if name.startswith("RM_IHPSG13"):
        macros.insert(instance.bbox())
    if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        pads.insert(instance.bbox())
macros.merge()
pads.merge()
cells.merge()
scratch_dir = tempfile.mkdtemp(prefix="gds_fill_", dir=os.path.dirname(os.path.abspath(target)))

# ACTIV AND GATPOLY
# Activ squares of 4 um on a 5 um pitch go only where there is no cell, 1.6 um
# clear of every cell outline, which covers the fill rules' spacing to Activ,
# GatPoly, Cont, NWell and the PWell block. A GatPoly square of 3 um sits in
# each, 0.5 um inside its edges, because GatPoly fill that meets an Activ fill
# edge needs a 0.18 um end cap beyond it.
device_blocked = outside + cells.sized(um(1.6))
activ = grid(4.0, 4.0, 5.0, 5.0).not_interacting(device_blocked)
gatpoly = activ.sized(-um(0.5))
device = db.Layout()
device.dbu = layout.dbu
for name, layer, tiles in (("activ", 1, activ), ("gatpoly", 5, gatpoly)):
    device.create_cell(name + "_fill").shapes(device.layer(layer, 22)).insert(tiles)
    print(f"{name}: {tiles.count()} squares, {mm2(tiles):.3f} mm2")
device.write(os.path.join(scratch_dir, "device.oas"))


# METAL
# A layer gets squares on a fixed grid first, at every position that touches
# nothing blocked, and then pieces: the free area left in cells of a 5 um grid,
# with every part under 1 um wide cut away. Squares of 4 um on a 5.4 to 6.5 um
# pitch fill open ground to 55 to 38%. The pieces reach into the gaps between
# routes, where the logic band needs them to pass the 25% window minimum. The
# gap kept from the squares to the pieces stops pieces between squares, so
# open ground stays at the square density and Metal3 to Metal5 stay under the
# 60% global maximum. Every keep-out is sized with square corners, so every
# vertex stays on the 5 nm grid.
def fill_metal(job):
    name, layer, keepout, squares, square_gap, piece_cell = job
    began = time.time()
    store = db.DeepShapeStore()
    blocked = (shapes(layer, 0, store) + shapes(layer, 2, store)).sized(um(keepout), 4)
    blocked.flatten()
    blocked += outside + pads.sized(um(keepout))
    if layer in (8, 10, 30, 50):
        blocked += macros.sized(um(keepout))
    result = db.Layout()
    result.dbu = layout.dbu
    cell = result.create_cell(name + "_fill")
    fill_layer = result.layer(layer, 22)
    lines = []
    for width, pitch in squares:
        chosen = grid(width, width, pitch, pitch).not_interacting(blocked)
        blocked += chosen.sized(um(square_gap), 4)
        cell.shapes(fill_layer).insert(chosen)
        lines.append(f"{name}: {chosen.count()} squares of {width} um, {mm2(chosen):.3f} mm2")
    if piece_cell:
        pieces = grid(piece_cell, piece_cell, 5.0, 5.0) - blocked
        pieces = pieces.sized(-um(0.5), 4).sized(um(0.5), 4)
        # Where two corners of the free area meet on a diagonal, the opening
        # leaves a neck or notch under the fill width and space, so those few
        # pieces are dropped.
        faults = pieces.width_check(um(1.0)).edges() + pieces.space_check(um(0.42)).edges()
        pieces = pieces.not_interacting(faults)
        cell.shapes(fill_layer).insert(pieces)
        lines.append(f"{name}: {pieces.count()} pieces, {mm2(pieces):.3f} mm2")
    path = os.path.join(scratch_dir, name + ".oas")
    result.write(path)
    lines.append(f"{name}: {time.time() - began:.0f} s")
    return path, lines


# The fill rules ask 0.42 um from a metal to its fill and between fill shapes,
# 1 to 5 um fill width, and 3 um spacing with 5 to 10 um width on the top
# metals, and the keep-outs below leave some margin on them. Metal1 to Metal4 stay off the SRAMs, whose own metal is above 35%
# there. Metal5 and the top metals, which the SRAMs do not use, are filled
# over them between the straps. Metal2 is the sparsest layer, so it keeps the
# denser 5.4 um square pitch and larger pieces.
metal_jobs = [
    # name, layer, keep-out, squares (side, pitch), gap to pieces, piece cell
    ("metal1", 8, 0.5, [(4.0, 6.0)], 1.0, 4.0),
    ("metal2", 10, 0.5, [(4.0, 5.4)], 0.5, 4.5),
    ("metal3", 30, 0.5, [(4.0, 6.0)], 1.0, 4.5),
    ("metal4", 50, 0.5, [(4.0, 6.5)], 1.0, 4.0),
    ("metal5", 67, 0.5, [(4.0, 6.5)], 1.0, 4.5),
    ("topmetal1", 126, 3.5, [(8.0, 11.5), (5.0, 8.5)], 3.5, None),
    ("topmetal2", 134, 3.5, [(8.0, 11.5), (5.0, 8.5)], 3.5, None),
]

# Layers run in four forked workers, since one layer takes one to three minutes.
with multiprocessing.get_context("fork").Pool(4) as pool:
    results = pool.map(fill_metal, metal_jobs, chunksize=1)

# MERGE
paths = [os.path.join(scratch_dir, "device.oas")] + [path for path, _ in results]
for path in paths:
    layout.read(path)
    os.remove(path)
os.rmdir(scratch_dir)
for name in ["activ", "gatpoly"] + [job[0] for job in metal_jobs]:
    top.insert(db.CellInstArray(layout.cell(name + "_fill").cell_index(), db.Trans()))
for _, lines in results:
    print("\n".join(lines))

# The library and structure times are written as zero, so the same layout
# always gives the same file and checksum.
options = db.SaveLayoutOptions()
options.set_format_from_filename(target)
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"done in {time.time() - start:.0f} s")

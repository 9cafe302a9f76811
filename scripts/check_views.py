import hashlib
import os
import re
import struct
import sys

import klayout.db as db

views = sys.argv[1]
design = sys.argv[2]
failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL  {text}")


def finish():
    sys.exit(1 if failures else 0)


# MANIFEST
# Every file that the manifest lists is there, with its size and checksum.
manifest = os.path.join(views, "manifest.txt")
listed = {}
if not os.path.exists(manifest):
    fail(f"{manifest} is missing")
else:
    with open(manifest) as handle:
        lines = handle.read().splitlines()
    if "file\tbytes\tsha256" not in lines:
        fail("the manifest has no file table")
    else:
        for line in lines[lines.index("file\tbytes\tsha256") + 1:]:
            name, size, checksum = line.split("\t")
            listed[name] = (int(size), checksum)
    for name, (size, checksum) in listed.items():
        path = os.path.join(views, name)
        if not os.path.exists(path):
            fail(f"manifest: {name} is missing")
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 24), b""):
                digest.update(block)
        if os.path.getsize(path) != size or digest.hexdigest() != checksum:
            fail(f"manifest: {name} differs from its entry")
    if listed and not failures:
        print(f"PASS  manifest: {len(listed)} files match their size and SHA-256")

for name in (f"{design}.lef", f"{design}.gds", f"{design}.v"):
    if not os.path.exists(os.path.join(views, name)):
        fail(f"{name} is missing")
if failures:
    finish()

# TIME STAMPS
# A view that carries its write time changes its checksum on every rebuild,
# and the manifest can then no longer confirm a file. The GDS is read up to
# its first structure, since the writer zeroes all its times or none. The
# SPEF header must hold an empty *DATE, and no other view may have a time of
# day or a date among its first lines.
date_pattern = re.compile(r"\b\d{1,2}:\d{2}:\d{2}\b|\b(19|20)\d\d-\d\d-\d\d\b"
                          r"|\b(Jan|Feb|Mar|Apr|May|Jun|Jul|Aug|Sep|Oct|Nov|Dec)\w* \d{1,2},? (19|20)\d\d\b")
stamped = []
for name in listed:
    path = os.path.join(views, name)
    if name.endswith(".gds"):
        with open(path, "rb") as handle:
            head = handle.read(4096)
        offset = 0
        times = {}
        while offset + 4 <= len(head) and "BGNSTR" not in times:
            length, kind = struct.unpack_from(">HH", head, offset)
            if length < 4:
                break
            if kind in (0x0102, 0x0502) and offset + length <= len(head):
                times["BGNLIB" if kind == 0x0102 else "BGNSTR"] = struct.unpack_from(">12h", head, offset + 4)
            offset += length
        if set(times) != {"BGNLIB", "BGNSTR"}:
            stamped.append(f"{name}: no BGNLIB and BGNSTR record in its first 4 kB")
        for record, values in times.items():
            if any(values):
                stamped.append(f"{name}: {record} time {values[0]}-{values[1]:02}-{values[2]:02} "
                               f"{values[3]:02}:{values[4]:02}:{values[5]:02}")
        continue
    with open(path, errors="replace") as handle:
        head = [handle.readline() for _ in range(40)]
    if name.endswith(".spef"):
        dates = [line.strip() for line in head if line.startswith("*DATE")]
        if dates != ['*DATE ""']:
            stamped.append(f"{name}: {dates[0] if dates else 'no *DATE line'}")
        head = [line for line in head if not line.startswith("*DATE")]
    for line in head:
        if date_pattern.search(line):
            stamped.append(f"{name}: {line.strip()}")
            break
for text in stamped:
    print(f"      {text}")
if stamped:
    fail(f"{len(stamped)} views carry a time stamp")
elif listed:
    print(f"PASS  time stamps: none in the {len(listed)} views")

# LEF
# The abstract as the LEF writer gives it: one MACRO, its SIZE and FOREIGN
# origin, and each PIN with its direction, use and port rectangles.
with open(os.path.join(views, f"{design}.lef")) as handle:
    lef = handle.read()
macro = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}", lef, re.M | re.S)
if not macro:
    fail(f"the LEF has no macro {design}")
    finish()
body = macro.group(1)
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
foreign = re.search(rf"^\s*FOREIGN {re.escape(design)} ([-\d.]+) ([-\d.]+) ;", body, re.M)
if not size or not foreign:
    fail("the LEF macro has no SIZE or FOREIGN origin")
    finish()
lef_width, lef_height = float(size.group(1)), float(size.group(2))
origin_x, origin_y = float(foreign.group(1)), float(foreign.group(2))

lef_pins = {}
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
    text = pin.group(2)
    direction = re.search(r"DIRECTION (\w+)", text)
    use = re.search(r"USE (\w+)", text)
    rectangles = []
    layer = None
    for line in text.splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
        if found:
            rectangles.append((layer, *map(float, found.groups())))
    lef_pins[pin.group(1)] = {
        "direction": direction.group(1).lower() if direction else "",
        "use": use.group(1).upper() if use else "SIGNAL",
        "rectangles": rectangles,
    }
signal_pins = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
supply_pins = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}

# GDS
# The top cell's bounding box, seal ring included, and its pin labels. The
# platform's layer map gives the label layer of each routing layer.
layout = db.Layout()
layout.read(os.path.join(views, f"{design}.gds"))
tops = [cell for cell in layout.top_cells() if cell.name == design]
if len(tops) != 1:
    fail(f"the GDS has no top cell {design} (top cells: {[cell.name for cell in layout.top_cells()]})")
    finish()
top = tops[0]
box = top.dbbox()
label_layers = {}
with open(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.map")) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "NAME" and fields[1].endswith("/PIN"):
            label_layers[fields[1][:-4]] = (int(fields[2]), int(fields[3]))
labels = {}
for layer_name, (number, datatype) in label_layers.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    shapes = top.begin_shapes_rec(index)
    shapes.max_depth = 0
    while not shapes.at_end():
        shape = shapes.shape()
        if shape.is_text():
            position = shape.text_dpos
            labels.setdefault(shape.text_string, []).append((layer_name, position.x, position.y))
        shapes.next()

# SIZE
# A tolerance of one database unit.
tolerance = 0.001
lef_box = (origin_x, origin_y, origin_x + lef_width, origin_y + lef_height)
gds_box = (box.left, box.bottom, box.right, box.top)
if all(abs(a - b) <= tolerance for a, b in zip(lef_box, gds_box)):
    print(f"PASS  LEF size {lef_width:g} x {lef_height:g} um at ({origin_x:g}, {origin_y:g}) "
          f"equals the GDS top cell's bounding box")
else:
    fail(f"LEF outline {lef_box} differs from the GDS top cell's bounding box {gds_box}")

# PINS AGAINST THE GDS
# Every port rectangle of the LEF holds a label of its pin on the same layer
# in the GDS, and every label of the GDS belongs to a LEF pin.
misplaced = []
for name, pin in sorted(lef_pins.items()):
    if not pin["rectangles"]:
        misplaced.append(f"{name} has no port shape")
    for layer, x1, y1, x2, y2 in pin["rectangles"]:
        inside = [label for label in labels.get(name, [])
                  if label[0] == layer and x1 - tolerance <= label[1] <= x2 + tolerance
                  and y1 - tolerance <= label[2] <= y2 + tolerance]
        if not inside:
            misplaced.append(f"{name} on {layer} at ({x1:g} {y1:g} {x2:g} {y2:g}) has no label there in the GDS")
unknown = sorted(set(labels) - set(lef_pins))
for name in unknown:
    misplaced.append(f"GDS label {name} is no LEF pin")
for text in misplaced[:20]:
    print(f"      {text}")
rectangles = sum(len(pin["rectangles"]) for pin in lef_pins.values())
if misplaced:
    fail(f"{len(misplaced)} LEF pin shapes or GDS labels do not match")
else:
    print(f"PASS  LEF pins: {len(lef_pins)} pins ({len(supply_pins)} supplies) with {rectangles} shapes, "
          f"each on a GDS label of its name and layer")

# PINS AGAINST THE NETLIST
# The netlist's ports, bit by bit, against the LEF's signal pins.
with open(os.path.join(views, f"{design}.v")) as handle:
    netlist = handle.read()
module = re.search(rf"^module {re.escape(design)}\s*\((.*?)\);(.*?)^endmodule", netlist, re.M | re.S)
if not module:
    fail(f"the netlist has no module {design}")
    finish()
ports = {}
for found in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;\s]+)\s*;", module.group(2), re.M):
    kind, high, low, name = found.groups()
    if high is None:
        ports[name] = kind
    else:
        step = 1 if int(high) >= int(low) else -1
        for bit in range(int(low), int(high) + step, step):
            ports[f"{name}[{bit}]"] = kind
differences = []
for name in sorted(set(ports) | set(signal_pins)):
    if name not in signal_pins:
        differences.append(f"netlist port {name} has no LEF pin")
    elif name not in ports:
        differences.append(f"LEF pin {name} is no port of the netlist")
    elif ports[name] != signal_pins[name]["direction"]:
        differences.append(f"{name} is {ports[name]} in the netlist and {signal_pins[name]['direction']} in the LEF")
for text in differences[:20]:
    print(f"      {text}")
if differences:
    fail(f"{len(differences)} differences between the LEF's signal pins and the netlist's ports")
else:
    print(f"PASS  LEF signal pins equal the netlist's {len(ports)} ports, with their directions")

finish()

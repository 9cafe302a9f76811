import argparse
import collections
import multiprocessing
import os
import re
import shlex
import sys
import time
import xml.etree.ElementTree

import klayout.db as db

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS", "BEGINEXT"}
UNCOUNTED = {"PROPERTYDEFINITIONS", "COMPONENTMASKSHIFT", "BEGINEXT"}
HEADER = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
          "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_VALUES = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP", "XTALK",
              "FREQUENCY", "VOLTAGE", "FIXEDBUMP"}
COMPONENT_VALUES = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"}

Instance = collections.namedtuple("Instance", "master status x y orient")
Net = collections.namedtuple("Net", "connections attributes wiring")


class InputError(Exception):
    pass


# DEF READER
# Every statement of the file is read and checked. A keyword that the reader
# does not know stops the run, so that nothing in either file goes uncompared.
def statements(path):
    pending = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            tokens = shlex.split(text, posix=False) if '"' in text else text.split()
            if not pending:
                start = number
                if tokens[0] == "END":
                    if len(tokens) > 2:
                        raise InputError(f"{path}:{number}: unparsed line: {text}")
                    yield number, tokens
                    continue
            while ";" in tokens:
                end = tokens.index(";") + 1
                pending.extend(tokens[:end])
                yield start, pending
                pending = []
                start = number
                tokens = tokens[end:]
            pending.extend(tokens)
    if pending:
        raise InputError(f"{path}:{start}: statement without its closing semicolon")


def point(tokens, index, last, where):
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise InputError(f"{where}: unparsed point {' '.join(tokens[index:close + 1])}")
    if "*" in values[:2] and last is None:
        raise InputError(f"{where}: point with '*' and no point before it")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y, extension), close + 1


def parse_wiring(tokens, index, kind, special, where):
    # Wires become sorted end point pairs and vias their name and place, so
    # that the comparison does not depend on the order of the writer.
    elements = []
    path = None
    last = None
    joined = False
    mask = None
    while True:
        token = tokens[index]
        if token == ";":
            break
        if token == "+":
            key = tokens[index + 1]
            if special and path is not None and key in ("SHAPE", "STYLE", "MASK"):
                path.extend((key, tokens[index + 2]))
                index += 3
                continue
            break
        if path is None or token == "NEW":
            if token == "NEW":
                index += 1
            path = [kind, tokens[index]]
            index += 1
            if special:
                if not tokens[index].isdigit():
                    raise InputError(f"{where}: special wire on {path[1]} without a width")
                path.append(tokens[index])
                index += 1
            last = None
            joined = False
            continue
        if token == "(":
            here, index = point(tokens, index, last, where)
            if joined:
                ends = sorted([last, here], key=lambda p: (p[0], p[1]))
                elements.append(("wire", tuple(path), mask, ends[0], ends[1]))
            last = here
            joined = True
            mask = None
            continue
        if token == "RECT":
            if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise InputError(f"{where}: unparsed RECT")
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            elements.append(("rect", tuple(path), mask, (last[0] + dx1, last[1] + dy1, None),
                             (last[0] + dx2, last[1] + dy2, None)))
            mask = None
            index += 7
            continue
        if token == "VIRTUAL":
            last, index = point(tokens, index + 1, last, where)
            joined = True
            continue
        if token == "MASK":
            mask = tokens[index + 1]
            index += 2
            continue
        if token == "TAPER":
            path.append(token)
            index += 1
            continue
        if token in ("TAPERRULE", "STYLE"):
            path.extend((token, tokens[index + 1]))
            index += 2
            continue
        if token in (")", "(", "+", "NEW") or last is None:
            raise InputError(f"{where}: unparsed wiring at '{token}'")
        via = [token]
        index += 1
        if tokens[index] in ORIENTS:
            via.append(tokens[index])
            index += 1
        if tokens[index] == "DO":
            via.extend(tokens[index:index + 7])
            index += 7
        elements.append(("via", tuple(via), mask, last, last))
        path[1] = token
        mask = None
        joined = True
    return elements, index


def parse_net(tokens, special, where):
    connections = []
    attributes = []
    wiring = []
    index = 2
    while tokens[index] == "(":
        close = tokens.index(")", index)
        connections.append(tuple(tokens[index + 1:close]))
        index = close + 1
    while tokens[index] != ";":
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise InputError(f"{where}: unparsed net attribute at '{tokens[index]}'")
        key = tokens[index + 1]
        if key in WIRING:
            elements, index = parse_wiring(tokens, index + 2, key, special, where)
            wiring.extend(elements)
        elif special and key == "SHIELD":
            elements, index = parse_wiring(tokens, index + 3, "SHIELD " + tokens[index + 2], special, where)
            wiring.extend(elements)
        elif key in NET_VALUES:
            attributes.append((key, tokens[index + 2]))
            index += 3
        elif key == "PROPERTY":
            index += 2
            while tokens[index] not in ("+", ";"):
                attributes.append(("PROPERTY", tokens[index], tokens[index + 1]))
                index += 2
        else:
            raise InputError(f"{where}: unparsed net attribute '+ {key}'")
    return Net(collections.Counter(connections), tuple(sorted(attributes)), collections.Counter(wiring))


def parse_component(tokens, where):
    status, x, y, orient = "UNPLACED", None, None, None
    index = 3
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise InputError(f"{where}: unparsed component attribute at '{tokens[index]}'")
        key = tokens[index + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            if tokens[index + 2] != "(" or tokens[index + 5] != ")" or tokens[index + 6] not in ORIENTS:
                raise InputError(f"{where}: unparsed placement")
            status, x, y, orient = key, int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6]
            index += 7
        elif key == "UNPLACED":
            index += 2
        elif key in COMPONENT_VALUES:
            index += 3
        elif key == "HALO":
            index += 7 if tokens[index + 2] == "SOFT" else 6
        elif key == "ROUTEHALO":
            index += 5
        elif key == "PROPERTY":
            index += 2
            while tokens[index] not in ("+", ";"):
                index += 2
        else:
            raise InputError(f"{where}: unparsed component attribute '+ {key}'")
    return Instance(tokens[2], status, x, y, orient)


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"cannot read {path}")
    design = {"units": None, "die": None, "components": {}, "nets": {}, "specialnets": {},
              "frame": collections.defaultdict(collections.Counter)}
    section = None
    declared = 0
    counted = 0
    ended = False
    number = 0
    try:
        for number, tokens in statements(path):
            where = f"{path}:{number}"
            head = tokens[0]
            if ended:
                raise InputError(f"{where}: text after END DESIGN")
            if section is None:
                if head == "END" and tokens[1:] == ["DESIGN"]:
                    ended = True
                elif head in SECTIONS:
                    section = head
                    counted = 0
                    declared = None if head in UNCOUNTED else int(tokens[1])
                elif head in HEADER:
                    design["frame"]["HEADER"][tuple(tokens)] += 1
                    if head == "UNITS":
                        design["units"] = int(tokens[3])
                    if head == "DIEAREA":
                        design["die"] = [int(value) for value in tokens if value.lstrip("-").isdigit()]
                else:
                    raise InputError(f"{where}: unparsed statement '{head}'")
                continue
            if head == "END":
                if tokens[1:] != [section]:
                    raise InputError(f"{where}: END {' '.join(tokens[1:])} inside {section}")
                if declared is not None and counted != declared:
                    raise InputError(f"{where}: {section} declares {declared} items and holds {counted}")
                section = None
                continue
            if declared is not None:
                if head != "-":
                    raise InputError(f"{where}: unparsed item in {section}")
                counted += 1
            if section == "COMPONENTS":
                if tokens[1] in design["components"]:
                    raise InputError(f"{where}: component {tokens[1]} given twice")
                design["components"][tokens[1]] = parse_component(tokens, where)
            elif section in ("NETS", "SPECIALNETS"):
                nets = design[section.lower()]
                if tokens[1] in nets:
                    raise InputError(f"{where}: net {tokens[1]} given twice")
                nets[tokens[1]] = parse_net(tokens, section == "SPECIALNETS", where)
            else:
                design["frame"][section][tuple(tokens)] += 1
    except (IndexError, ValueError) as error:
        raise InputError(f"{path}:{number}: unparsed statement ({error})")
    if not ended:
        raise InputError(f"{path}: no END DESIGN, the file is cut short")
    if design["units"] is None or design["die"] is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    return design


# LEF SIZES
def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"cannot read {path}")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO[ \t]+(\S+)[ \t]*$(.*?)^END[ \t]+\1[ \t]*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def instance_box(instance, sizes, units):
    if instance.x is None:
        raise InputError(f"unplaced instance of {instance.master} in a routed layout")
    if instance.master not in sizes:
        raise InputError(f"no LEF gives the size of {instance.master}")
    width, height = (round(value * units) for value in sizes[instance.master])
    if instance.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (instance.x, instance.y, instance.x + width, instance.y + height)


def element_box(element, pad):
    (x1, y1, _), (x2, y2, _) = element[3], element[4]
    return (min(x1, x2) - pad, min(y1, y2) - pad, max(x1, x2) + pad, max(y1, y2) + pad)


# REPORT TABLES
def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def listing(title, rows, limit):
    if not rows:
        return [f"{title}: none"]
    lines = [f"{title}:"]
    for row in rows[:limit]:
        lines.append("  " + row)
    if len(rows) > limit:
        lines.append(f"  and {len(rows) - limit} more")
    return lines


def microns(value, units):
    return f"{value / units:.3f}"


def place(instance, units):
    return f"({microns(instance.x, units)}, {microns(instance.y, units)}) {instance.orient}"


# DEF COMPARISON
def read_moved_list(path):
    reasons = {}
    if path is None:
        return reasons
    if not os.path.isfile(path):
        raise InputError(f"cannot read {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 1)
            if len(fields) < 2:
                raise InputError(f"{path}:{number}: a moved instance needs its reason")
            reasons[fields[0]] = fields[1]
    return reasons


def compare_instances(base, eco, sizes, is_fill, reasons, units, limit, failures):
    lines = []
    boxes = []
    counts = {}
    for kind in ("logic", "fill"):
        old = {name: item for name, item in base.items() if is_fill(item.master) == (kind == "fill")}
        new = {name: item for name, item in eco.items() if is_fill(item.master) == (kind == "fill")}
        added = sorted(set(new) - set(old))
        removed = sorted(set(old) - set(new))
        common = set(old) & set(new)
        resized = sorted(name for name in common if old[name].master != new[name].master)
        moved = sorted(name for name in common
                       if (old[name].x, old[name].y, old[name].orient) != (new[name].x, new[name].y, new[name].orient))
        status = sorted(name for name in common if old[name].status != new[name].status)

        # A removed and an added instance of one master in one place is a
        # change of name only, which leaves the layout as it was.
        spots = collections.defaultdict(list)
        for name in removed:
            spots[old[name]].append(name)
        renamed = []
        for name in added:
            if spots.get(new[name]):
                renamed.append((spots[new[name]].pop(), name))
        renamed_old = {pair[0] for pair in renamed}
        renamed_new = {pair[1] for pair in renamed}
        added = [name for name in added if name not in renamed_new]
        removed = [name for name in removed if name not in renamed_old]
        counts[kind] = (len(added), len(removed), len(resized), len(moved), len(renamed), len(status))

        if kind == "logic":
            for name in added:
                boxes.append(("instance " + name, instance_box(new[name], sizes, units)))
            for name in removed:
                boxes.append(("instance " + name, instance_box(old[name], sizes, units)))
            for name in set(resized) | set(moved):
                boxes.append(("instance " + name, instance_box(old[name], sizes, units)))
                boxes.append(("instance " + name, instance_box(new[name], sizes, units)))
            lines += listing("Logic instances added",
                             [f"{name} {new[name].master} {place(new[name], units)}" for name in added], limit)
            lines += listing("Logic instances removed",
                             [f"{name} {old[name].master} {place(old[name], units)}" for name in removed], limit)
            lines += listing("Logic instances resized",
                             [f"{name} {old[name].master} -> {new[name].master}" for name in resized], limit)
            rows = []
            for name in moved:
                reason = reasons.get(name)
                if reason is None:
                    failures.append(f"logic instance {name} moved and is not listed")
                rows.append(f"{name} {place(old[name], units)} -> {place(new[name], units)}: "
                            + (reason if reason else "NOT LISTED"))
            lines += listing("Logic instances moved", rows, limit)
            stale = sorted(set(reasons) - set(moved))
            if stale:
                lines += listing("Listed as moved but not moved", stale, limit)
            lines += listing("Logic instances renamed", [f"{a} -> {b}" for a, b in renamed], limit)
        else:
            # Fill is compared by master and place, whatever its names.
            old_fill = collections.Counter(old.values())
            new_fill = collections.Counter(new.values())
            for item in (old_fill - new_fill) + (new_fill - old_fill):
                boxes.append(("fill " + item.master, instance_box(item, sizes, units)))
    rows = [[kind, *counts[kind]] for kind in ("logic", "fill")]
    head = table(["instances", "added", "removed", "resized", "moved", "renamed", "status changed"], rows)
    return head + [""] + lines, boxes


def compare_nets(base, eco, pad, limit, special):
    # Only the wires and vias that differ mark the layout as changed, since the
    # rest of a rerouted net stays where it was.
    boxes = []
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    by_wiring = collections.defaultdict(list)
    for name in removed:
        if base[name].wiring:
            by_wiring[frozenset(base[name].wiring.items())].append(name)
    renamed = []
    for name in added:
        match = by_wiring.get(frozenset(eco[name].wiring.items()))
        if eco[name].wiring and match:
            renamed.append((match.pop(), name))
    added = [name for name in added if name not in {pair[1] for pair in renamed}]
    removed = [name for name in removed if name not in {pair[0] for pair in renamed}]
    common = sorted(set(base) & set(eco))
    connected = [name for name in common if base[name].connections != eco[name].connections]
    attributed = [name for name in common if base[name].attributes != eco[name].attributes]
    rerouted = []

    def add_boxes(name, elements):
        for element in elements:
            extra = pad
            if special and element[0] != "via":
                extra = max(pad, int(element[1][2]) // 2)
            boxes.append(("net " + name, element_box(element, extra)))

    for name in common:
        if base[name].wiring != eco[name].wiring:
            gone = base[name].wiring - eco[name].wiring
            new = eco[name].wiring - base[name].wiring
            rerouted.append(f"{name}: {sum(gone.values())} wires and vias removed, {sum(new.values())} added")
            add_boxes(name, gone)
            add_boxes(name, new)
    for name in added:
        add_boxes(name, eco[name].wiring)
    for name in removed:
        add_boxes(name, base[name].wiring)

    kind = "special nets" if special else "nets"
    row = [kind, len(added), len(removed), len(renamed), len(connected), len(rerouted), len(attributed)]
    title = kind.capitalize()
    lines = listing(f"{title} added", added, limit)
    lines += listing(f"{title} removed", removed, limit)
    lines += listing(f"{title} renamed", [f"{a} -> {b}" for a, b in renamed], limit)
    lines += listing(f"{title} with other connections", connected, limit)
    lines += listing(f"{title} rerouted", rerouted, limit)
    lines += listing(f"{title} with other attributes", attributed, limit)
    changed = len(added) + len(removed) + len(connected) + len(rerouted) + len(attributed)
    return row, lines, boxes, changed


def compare_frame(base, eco, limit):
    lines = []
    rows = []
    changed = 0
    for section in sorted(set(base) | set(eco)):
        gone = base[section] - eco[section]
        new = eco[section] - base[section]
        rows.append([section, sum(base[section].values()), sum(gone.values()), sum(new.values())])
        changed += sum(gone.values()) + sum(new.values())
        examples = [" ".join(item[:6]) + " (base only)" for item in gone]
        examples += [" ".join(item[:6]) + " (ECO only)" for item in new]
        if examples:
            lines += listing(f"{section} statements that differ", examples, limit)
    return table(["section", "statements", "base only", "ECO only"], rows) + [""] + lines, changed


# ECO AREA
# Each changed object's box is widened by the margin, and boxes that then
# touch are joined into one, until no two boxes of the area meet.
def eco_area(boxes, margin):
    area = [db.Box(x1 - margin, y1 - margin, x2 + margin, y2 + margin) for _, (x1, y1, x2, y2) in boxes]
    while True:
        region = db.Region()
        for box in area:
            region.insert(box)
        joined = sorted((polygon.bbox() for polygon in region.merged().each()), key=lambda box: (box.left, box.bottom))
        if len(joined) == len(area):
            return joined
        area = joined


# GDS XOR
def read_gds(path):
    if not os.path.isfile(path):
        raise InputError(f"cannot read {path}")
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        raise InputError(f"{path} has {len(layout.top_cells())} top cells")
    return layout


def layer_keys(*layouts):
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    return sorted(keys)


def layer_index(layout, key):
    index = layout.find_layer(*key)
    return layout.layer(*key) if index is None else index


# The whole die is flattened tile by tile, every layer in one pass, and each
# tile's XOR is clipped to the tile. The pieces are merged afterwards, so a
# difference that crosses a tile edge counts once.
def tiled_xor(base, eco, keys, threads, tile, results):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.dbu = base.dbu
    script = []
    pieces = {}
    for number, key in enumerate(keys):
        for name, layout in (("base", base), ("eco", eco)):
            processor.input(f"{name}{number}", layout, layout.top_cell().cell_index(), layer_index(layout, key))
        pieces[key] = db.Region()
        processor.output(f"xor{number}", pieces[key])
        script.append(f"_output(xor{number}, base{number} ^ eco{number})")
    processor.queue("; ".join(script))
    processor.execute("ECO footprint XOR")
    for key, region in pieces.items():
        results[key] += region


# WINDOWS OF DIFFERENCE
# A cell that compares equal to its namesake, shape for shape and down its
# whole tree, gives the same geometry wherever both layouts place it alike.
# Every difference then lies within the shapes of a cell's own that differ,
# the instances that one layout has and the other lacks, and the windows of
# the cells that differ, carried up through their placements. The XOR is
# computed only inside these windows, and is exact there.
def placements(layout, cell):
    groups = collections.defaultdict(collections.Counter)
    for instance in cell.each_inst():
        array = instance.cell_inst
        array.cell_index = 0
        groups[layout.cell_name(instance.cell_index)][array] += 1
    return groups


def cell_windows(base, base_cell, eco, eco_cell, keys, cache):
    name = base_cell.name
    if name in cache:
        return cache[name]
    windows = db.Region()
    flags = db.LayoutDiff.Silent | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
    if not db.LayoutDiff().compare(base_cell, eco_cell, flags):
        for key in keys:
            own_base = base.find_layer(*key)
            own_eco = eco.find_layer(*key)
            shapes_base = db.Region() if own_base is None else db.Region(base_cell.shapes(own_base))
            shapes_eco = db.Region() if own_eco is None else db.Region(eco_cell.shapes(own_eco))
            for polygon in (shapes_base ^ shapes_eco).each():
                windows.insert(polygon.bbox())
        groups_base = placements(base, base_cell)
        groups_eco = placements(eco, eco_cell)
        odd = {}
        inner = {}
        for child in set(groups_base) | set(groups_eco):
            only_base = groups_base[child] - groups_eco[child]
            only_eco = groups_eco[child] - groups_base[child]
            if only_base or only_eco:
                odd[child] = (only_base, only_eco)
            if groups_base[child] & groups_eco[child]:
                child_windows = cell_windows(base, base.cell(child), eco, eco.cell(child), keys, cache)
                if not child_windows.is_empty():
                    inner[child] = child_windows
        for layout, cell, side in ((base, base_cell, 0), (eco, eco_cell, 1)):
            for instance in cell.each_inst():
                child = layout.cell_name(instance.cell_index)
                if child not in odd and child not in inner:
                    continue
                array = instance.cell_inst
                array.cell_index = 0
                if child in odd and array in odd[child][side]:
                    windows.insert(instance.bbox())
                elif side == 0 and child in inner:
                    for trans in instance.cell_inst.each_cplx_trans():
                        windows.insert(inner[child].transformed(trans))
    cache[name] = windows
    return windows


# The windows are cut into tiles, which forked workers XOR flat, each tile
# clipped from both layouts. A tiling processor takes about 7 s to start on
# this die however small its frame, so it serves only the whole-die XOR.
WORK = {}


def xor_window_tiles(tiles):
    base, eco, keys = WORK["base"], WORK["eco"], WORK["keys"]
    found = collections.defaultdict(list)
    for tile in tiles:
        clip = db.Region(tile)
        for key in keys:
            flat = []
            for layout in (base, eco):
                index = layout.find_layer(*key)
                if index is None:
                    flat.append(db.Region())
                else:
                    flat.append(db.Region(layout.top_cell().begin_shapes_rec_touching(index, tile)) & clip)
            found[key] += [polygon.to_s() for polygon in (flat[0] ^ flat[1]).each()]
    return found


def xor_gds(base, eco, threads, tile, whole):
    if abs(base.dbu - eco.dbu) > 1e-12:
        raise InputError(f"database units differ: {base.dbu} and {eco.dbu} um")
    if base.top_cell().name != eco.top_cell().name:
        raise InputError(f"top cells differ: {base.top_cell().name} and {eco.top_cell().name}")
    keys = layer_keys(base, eco)
    results = {key: db.Region() for key in keys}
    searched = 0.0
    if whole:
        tiled_xor(base, eco, keys, threads, tile, results)
        windows = [base.top_cell().bbox() + eco.top_cell().bbox()]
    else:
        began = time.time()
        found = cell_windows(base, base.top_cell(), eco, eco.top_cell(), keys, {})
        windows = [polygon.bbox() for polygon in found.merged().each()]
        side = round(tile / base.dbu)
        tiles = []
        for window in windows:
            for x in range(window.left, window.right, side):
                for y in range(window.bottom, window.top, side):
                    tiles.append(db.Box(x, y, min(x + side, window.right), min(y + side, window.top)))
        searched = time.time() - began
        WORK.update(base=base, eco=eco, keys=keys)
        jobs = [tiles[number::threads] for number in range(threads)]
        with multiprocessing.get_context("fork").Pool(threads) as pool:
            for found in pool.map(xor_window_tiles, jobs, chunksize=1):
                for key, polygons in found.items():
                    for text in polygons:
                        results[key].insert(db.Polygon.from_s(text))
    for region in results.values():
        region.merge()
    return results, windows, searched


def layer_names(path):
    names = {}
    if path is None:
        return names
    if not os.path.isfile(path):
        raise InputError(f"cannot read {path}")
    for properties in xml.etree.ElementTree.parse(path).getroot().iter("properties"):
        source = properties.findtext("source", "")
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        if match:
            names[(int(match.group(1)), int(match.group(2)))] = properties.findtext("name", "")
    return names


def picture(path, die, area, differences, outside, dbu):
    # Differences are drawn at least 15 um wide and the ECO area at least
    # 40 um, so that one cell's change shows on a picture of the whole die.
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("footprint")
    layers = []
    for number, color, shapes, least in ((1, 0x000000, [die], 0), (2, 0x3070ff, area, 40),
                                         (3, 0xff8000, differences, 15), (4, 0xe00000, outside, 15)):
        index = layout.layer(number, 0)
        for box in shapes:
            grow_x = max(0, (int(least / dbu) - box.width()) // 2)
            grow_y = max(0, (int(least / dbu) - box.height()) // 2)
            top.shapes(index).insert(box.enlarged(grow_x, grow_y))
        layers.append((index, color, number <= 2))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    cellview = view.show_layout(layout, False)
    view.clear_layers()
    for index, color, hollow in layers:
        node = lay.LayerPropertiesNode()
        node.source_layer_index = index
        node.source_cellview = cellview
        node.frame_color = color
        node.fill_color = color
        node.dither_pattern = 1 if hollow else 0
        node.width = 2
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(die.to_dtype(dbu).enlarged(20, 20))
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    view.save_image(path, 480, 480)


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Footprint of an ECO against its base layout.")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF that sizes the masters, repeatable")
    parser.add_argument("--moved", help="instances allowed to move: name and reason on each line")
    parser.add_argument("--layer-names", help="KLayout layer properties file that names the GDS layers")
    parser.add_argument("--fill-pattern", default=r"fill|decap|tap",
                        help="masters counted as fill, a case-insensitive regular expression")
    parser.add_argument("--margin", type=float, default=10.0, help="um around every change")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="XOR tile side in um")
    parser.add_argument("--whole-die", action="store_true", help="XOR the whole die, not only the windows")
    parser.add_argument("--limit", type=int, default=50, help="most lines in each list")
    parser.add_argument("--report", required=True)
    parser.add_argument("--picture")
    options = parser.parse_args()

    began = time.time()
    failures = []
    lines = ["ECO footprint", "=============", "",
             f"base DEF  {options.base_def}", f"ECO DEF   {options.eco_def}",
             f"base GDS  {options.base_gds}", f"ECO GDS   {options.eco_gds}", ""]

    def finish(status):
        lines.append(f"run time {time.time() - began:.0f} s")
        lines.append("")
        lines.extend(f"FAIL {failure}" for failure in failures)
        lines.append(f"ECO FOOTPRINT {status}")
        os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
        with open(options.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 0 if status == "PASS" else 1

    try:
        # LAYOUT DATABASES
        sizes = read_sizes(options.lef)
        reasons = read_moved_list(options.moved)
        names = layer_names(options.layer_names)
        step = time.time()
        base = read_def(options.base_def)
        eco = read_def(options.eco_def)
        if base["units"] != eco["units"]:
            raise InputError(f"DEF units differ: {base['units']} and {eco['units']}")
        units = base["units"]
        lines.append(f"DEF files read and compared in {time.time() - step:.0f} s")
        lines.append("")
        fill = re.compile(options.fill_pattern, re.I)
        instance_lines, boxes = compare_instances(base["components"], eco["components"], sizes,
                                                  lambda master: bool(fill.search(master)),
                                                  reasons, units, options.limit, failures)
        lines += instance_lines + [""]

        # Wires and vias are given by their centre lines and origins. They are
        # widened by 1 um, more than half a signal wire and a signal via's
        # enclosure on Metal1 to Metal5.
        pad = units
        net_row, net_lines, net_boxes, _ = compare_nets(base["nets"], eco["nets"], pad, options.limit, False)
        special_row, special_lines, special_boxes, special_changed = compare_nets(
            base["specialnets"], eco["specialnets"], pad, options.limit, True)
        lines += table(["", "added", "removed", "renamed", "connections changed", "routing changed",
                        "attributes changed"], [net_row, special_row])
        lines += [""] + net_lines + special_lines + [""]
        boxes += net_boxes + special_boxes
        frame_lines, frame_changed = compare_frame(base["frame"], eco["frame"], options.limit)
        lines += frame_lines + [""]

        # A functional ECO keeps the die, rows, tracks, pins, blockages and
        # power grid of its base.
        if special_changed:
            failures.append(f"{special_changed} special nets changed")
        if frame_changed:
            failures.append(f"{frame_changed} statements outside the components and nets differ")
        del base, eco

        # The margin covers the density fill that a change can move. A metal
        # fill square is dropped within its 0.5 um keep-out plus its own 4 um
        # of a new shape, and the pieces of the 5 um grid within the 1 um gap
        # plus 4.5 um of that square change with it, 10 um in all. Activ fill
        # reaches 1.6 um plus 4 um from a cell outline.
        margin = round(options.margin * units)
        area = eco_area(boxes, margin)
        lines.append(f"ECO area: {len(boxes)} changed objects, margin {options.margin:g} um, {len(area)} boxes")
        if boxes:
            whole = db.Box()
            for _, (x1, y1, x2, y2) in boxes:
                whole += db.Box(x1, y1, x2, y2)
            lines.append(f"changed objects span ({microns(whole.left, units)}, {microns(whole.bottom, units)}) "
                         f"to ({microns(whole.right, units)}, {microns(whole.top, units)}) um")
        rows = [[number, microns(box.left, units), microns(box.bottom, units), microns(box.right, units),
                 microns(box.top, units), f"{box.width() / units:.1f} x {box.height() / units:.1f}"]
                for number, box in enumerate(area, 1)]
        lines += table(["box", "x1 um", "y1 um", "x2 um", "y2 um", "size um"], rows) + [""]

        # GDS
        step = time.time()
        base_gds = read_gds(options.base_gds)
        eco_gds = read_gds(options.eco_gds)
        loaded = time.time() - step
        step = time.time()
        results, windows, searched = xor_gds(base_gds, eco_gds, options.threads, options.tile, options.whole_die)
        covered = sum(window.area() for window in windows) * base_gds.dbu ** 2
        lines.append(f"GDS read in {loaded:.0f} s and compared on {len(results)} layers in {time.time() - step:.0f} s "
                     f"({options.threads} threads, {options.tile:g} um tiles)")
        if options.whole_die:
            lines.append(f"XOR computed over the whole die, {covered:.0f} um2")
        elif windows:
            lines.append(f"XOR computed over {len(windows)} windows, {covered:.0f} um2, "
                         f"found by comparing cells in {searched:.0f} s")
        else:
            lines.append(f"Every cell compares equal, shape for shape, so no window needs an XOR "
                         f"(compared in {searched:.0f} s)")
        dbu = base_gds.dbu
        scale = units * dbu
        area_gds = [db.Box(round(box.left * scale), round(box.bottom * scale),
                           round(box.right * scale), round(box.top * scale)) for box in area]
        inside = db.Region()
        for box in area_gds:
            inside.insert(box)
        rows = []
        differences = []
        outside_boxes = []
        for key in sorted(results):
            region = results[key]
            if region.is_empty():
                continue
            outside = region - inside
            name = names.get(key, "")
            rows.append([f"{key[0]}/{key[1]}", name, region.count(), f"{region.area() * dbu * dbu:.2f}",
                         outside.count()])
            differences += [polygon.bbox() for polygon in region.each()]
            if not outside.is_empty():
                outside_boxes += [polygon.bbox() for polygon in outside.each()]
                examples = [f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to "
                            f"({box.right * dbu:.3f}, {box.top * dbu:.3f})" for box in
                            (polygon.bbox() for polygon in outside.each())]
                failures.append(f"{outside.count()} differences on {key[0]}/{key[1]} {name} outside the ECO area")
                lines += listing(f"Differences on {key[0]}/{key[1]} outside the ECO area", examples, options.limit)
        everything = db.Region()
        for region in results.values():
            everything += region
        quiet = [f"box {number}" for number, box in enumerate(area_gds, 1)
                 if everything.interacting(db.Region(box)).is_empty()]
        lines += listing("ECO area boxes with no GDS difference", quiet, options.limit)
        lines.append("")
        if rows:
            lines += table(["layer", "name", "differing shapes", "area um2", "outside ECO area"], rows)
        else:
            lines.append("The two GDS files are equal on every layer.")
        lines.append("")
        if options.picture:
            die = base_gds.top_cell().bbox()
            picture(options.picture, die, area_gds, differences, outside_boxes, dbu)
    except (InputError, OSError, UnicodeDecodeError, RuntimeError) as error:
        failures.append(str(error))
        return finish("FAIL")
    return finish("FAIL" if failures else "PASS")


if __name__ == "__main__":
    sys.exit(main())

# Remove router patches that touch nothing of their own net
#
# Run layout-4's detailed routing left, in net _015474_'s wire, an M4 patch of
# 82 x 24 nm 228 nm away from the net's M4 segment; the router counted no
# violation, and sign-off's routing check found it below the minimum area
# (runs/layout-4.rst). Such a patch carries no current, so taking it out
# changes no connection.
#
# The script writes the database's nets as DEF, reads each net's route from
# it, and marks a patch (RECT) floating when it meets none of the net's
# segments or via shapes on its layer and no pin box of the net. Nets with a
# non-default rule, a shape type, a width, a mask or a virtual point are
# left alone, and so are routes of a form that the reader does not take (a
# point after a via or a patch); both counts are printed. Each net with a floating patch gets its wire written again from
# the route as read, without that patch, and the new wire is decoded and
# compared with what was written. Any unread statement or mismatch stops it.
#
# Usage: openroad -python -no_init -exit flow/floating_patches.py
#        with FLOATING_DB (read and written in place) and FLOATING_DIR (work files)

import os
import re
import sys

import odb


def fail(message):
    print(f"Error: floating patches: {message}")
    sys.exit(1)


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def parse_route(text):
    """Elements of a net's route: (layer, [points], end) with end None, ('via', name) or ('rect', deltas)."""
    elements = []
    for part in re.split(r"\s(?:\+ ROUTED|NEW)\s", " " + text)[1:]:
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        points = []
        end = None
        i = 1
        while i < len(tokens):
            if tokens[i] == "(":
                close = tokens.index(")", i)
                values = tokens[i + 1:close]
                if end is not None and end[0] == "rect-open":
                    if len(values) != 4:
                        return None
                    end = ("rect", tuple(int(v) for v in values))
                else:
                    if end is not None or len(values) not in (2, 3):
                        return None
                    last = points[-1] if points else None
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    ext = int(values[2]) if len(values) == 3 else None
                    points.append((x, y, ext))
                i = close + 1
            elif tokens[i] == "RECT":
                end = ("rect-open", None)
                i += 1
            elif tokens[i] in (";", "+"):
                break
            elif end is not None:
                return None
            elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", tokens[i]) and points:
                end = ("via", tokens[i])
                i += 1
            else:
                return None
        if not points or (end is not None and end[0] == "rect-open"):
            return None
        elements.append((layer, points, end))
    return elements


def segment_boxes(layer_width, points):
    boxes = []
    for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
        half = layer_width // 2
        ext1 = half if e1 is None else e1
        ext2 = half if e2 is None else e2
        if y1 == y2:
            lo, hi = (x1 - ext1, x2 + ext2) if x1 <= x2 else (x2 - ext2, x1 + ext1)
            boxes.append((lo, y1 - half, hi, y1 + half))
        elif x1 == x2:
            lo, hi = (y1 - ext1, y2 + ext2) if y1 <= y2 else (y2 - ext2, y1 + ext1)
            boxes.append((x1 - half, lo, x1 + half, hi))
        else:
            return None
    return boxes


def main():
    database = os.environ.get("FLOATING_DB")
    work = os.environ.get("FLOATING_DIR")
    if not database or not work:
        fail("FLOATING_DB and FLOATING_DIR must be set")
    os.makedirs(work, exist_ok=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    tech = db.getTech()
    def_file = os.path.join(work, "nets.def")
    if not odb.write_def(block, def_file):
        fail(f"cannot write {def_file}")

    with open(def_file) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    stop = text.find("\nEND NETS", start)
    if start < 0 or stop < 0:
        fail(f"no NETS section in {def_file}")
    statements = re.split(r"\n\s*- ", text[start:stop])[1:]

    widths = {layer.getName(): layer.getWidth() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    via_boxes = {}

    def boxes_of_via(name, x, y):
        if name not in via_boxes:
            via = block.findVia(name) or tech.findVia(name)
            if via is None:
                fail(f"no via {name}")
            via_boxes[name] = [(box.getTechLayer().getName() if box.getTechLayer() else None,
                                box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in via.getBoxes()]
        return [(layer, (x0 + x, y0 + y, x1 + x, y1 + y)) for layer, x0, y0, x1, y1 in via_boxes[name]]

    skipped = 0
    unread = 0
    rewritten = 0
    removed = 0
    for statement in statements:
        name = statement.split(None, 1)[0]
        if "+ ROUTED" not in statement:
            continue
        if re.search(r"NONDEFAULTRULE|\+ SHAPE|MASK|VIRTUAL|TAPER|STYLE", statement):
            skipped += 1
            continue
        if "RECT" not in statement:
            continue
        route = statement[statement.index("+ ROUTED"):]
        route = re.split(r"\s\+ (?!ROUTED)", route)[0]
        elements = parse_route(route)
        if elements is None:
            unread += 1
            continue
        shapes = {}
        patches = []
        for index, (layer, points, end) in enumerate(elements):
            if layer not in widths:
                fail(f"net {name}: unknown layer {layer}")
            boxes = segment_boxes(widths[layer], points)
            if boxes is None:
                fail(f"net {name}: a diagonal segment")
            shapes.setdefault(layer, []).extend((index, box) for box in boxes)
            if end and end[0] == "via":
                x, y, _ = points[-1]
                for via_layer, box in boxes_of_via(end[1], x, y):
                    if via_layer:
                        shapes.setdefault(via_layer, []).append((index, box))
            elif end and end[0] == "rect":
                x, y, _ = points[-1]
                dx1, dy1, dx2, dy2 = end[1]
                box = (x + dx1, y + dy1, x + dx2, y + dy2)
                shapes.setdefault(layer, []).append((index, box))
                patches.append((index, layer, box))
        net = block.findNet(name)
        if net is None:
            fail(f"no net {name} in the database")
        pins = [iterm.getBBox() for iterm in net.getITerms()]
        pins = [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in pins]
        floating = set()
        for index, layer, box in patches:
            others = [other for owner, other in shapes[layer] if owner != index]
            if any(touches(box, other) for other in others) or any(touches(box, pin) for pin in pins):
                continue
            floating.add(index)
            print(f"Patch: net {name}, {layer} ({box[0]} {box[1]}) ({box[2]} {box[3]}) touches nothing of its net")
        if not floating:
            continue

        # Write the wire again without the floating patches
        kept = [element for index, element in enumerate(elements) if index not in floating]
        odb.dbWire.destroy(net.getWire())
        wire = odb.dbWire.create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        for layer, points, end in kept:
            encoder.newPath(tech.findLayer(layer), "ROUTED")
            for x, y, ext in points:
                if ext is None:
                    encoder.addPoint(x, y)
                else:
                    encoder.addPoint(x, y, ext)
            if end and end[0] == "via":
                via = block.findVia(end[1])
                if via is not None:
                    encoder.addVia(via)
                else:
                    encoder.addTechVia(tech.findVia(end[1]))
            elif end and end[0] == "rect":
                encoder.addRect(*end[1])
        encoder.end()

        # Decode what was written and compare
        decoded = []
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op == odb.dbWireDecoder.PATH:
                decoded.append([decoder.getLayer().getName(), [], None])
            elif op == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                decoded[-1][1].append((x, y, None))
            elif op == odb.dbWireDecoder.POINT_EXT:
                x, y, ext = decoder.getPoint_ext()
                decoded[-1][1].append((x, y, ext))
            elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
                decoded[-1][2] = ("via", via.getName())
            elif op == odb.dbWireDecoder.RECT:
                decoded[-1][2] = ("rect", None)
            else:
                fail(f"net {name}: unexpected operation {op} in the written wire")
        expected = [[layer, points, None if end is None else (end[0], end[1] if end[0] == "via" else None)]
                    for layer, points, end in kept]
        if decoded != expected:
            fail(f"net {name}: the written wire differs from the route read")
        rewritten += 1
        removed += len(floating)

    odb.write_db(db, database)
    print(f"Patches: {removed} floating patches removed from {rewritten} nets; "
          f"{skipped} nets with a rule, shape or mask and {unread} routes of another form not read")


main()

# Metal patches on the routed database: the ECO's last edit
#
# Each patch adds one rectangle to a net's own routed wire, on one layer,
# where the flow's detailed route left a shape that breaks a rule of the
# kit's DRC deck which the router does not check (flow/Makefile.inc, after
# round 10h). A patch only fills metal that the net already spans: the
# script refuses a patch, and stops, unless
#   - the net has a routed wire and the layer is a routing layer,
#   - the rectangle overlaps a shape of the net's own wire on that layer,
#   - it lies inside the bounding box of the net's shapes on that layer
#     that it overlaps, so that no metal reaches past them,
#   - no other net's wire or special wire on that layer comes within the
#     layer's minimum spacing of it,
#   - and no cell with pins or obstructions on that layer (a macro, a pad)
#     stands within that spacing.
#
# Environment:
#   BALLINA_ODB      database read (routed)
#   BALLINA_ECO      database written
#   BALLINA_PATCHES  the list: one patch a line, "net layer x0 y0 x1 y1" in
#                    microns; '#' starts a comment
#
# Run as: openroad -python -no_init flow/metal_patch.py

import os
import sys

import odb


def fail(message):
    print(f"metal_patch: FAIL {message}")
    sys.exit(1)


# Raw operation codes of a dbWire, as its encoder writes them
OP_PATH, OP_SHORT, OP_JUNCTION, OP_X, OP_Y, OP_VIA, OP_TECH_VIA = 0, 1, 2, 4, 5, 7, 8
OP_OPERAND, OP_VWIRE, OP_RECT = 11, 13, 14
# A via's top layer, by the via's id: a path goes on there after it
VIA_TOP = {}


def layer_boxes(wire, layer):
    """The rectangles of a routed wire on one layer: segments, vias' boxes
    and the router's rectangle patches. The path iterator leaves the
    patches out, so they are read from the wire's raw operations, each
    relative to the point before it. A patch whose point or layer the
    reader cannot follow (after a junction, a short, a virtual wire or a
    via that the database does not list)
    grows every box of the wire by the patch's largest offset, so that the
    spacing test below errs towards refusing."""
    boxes = []
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    while itr.getNextPath(path):
        shape = odb.dbWirePathShape()
        while itr.getNextShape(shape):
            s = shape.shape
            if s.isVia():
                via = s.getTechVia() if s.getTechVia() is not None else s.getVia()
                x, y = s.getViaXY()
                for box in via.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == layer.getName():
                        boxes.append((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            elif s.getTechLayer() is not None and s.getTechLayer().getName() == layer.getName():
                boxes.append((s.xMin(), s.yMin(), s.xMax(), s.yMax()))
    known = False
    path_layer = None
    x = y = None
    grow = 0
    count = wire.length()
    i = 0
    while i < count:
        op = wire.getOpcode(i) & 0x1F
        data = wire.getData(i)
        if op == OP_PATH:
            path_layer, x, y, known = data, None, None, True
        elif op in (OP_SHORT, OP_JUNCTION, OP_VWIRE):
            known = False
        elif op == OP_X:
            x = data
        elif op == OP_Y:
            y = data
        elif op in (OP_VIA, OP_TECH_VIA):
            top = VIA_TOP.get((op, data))
            if top is None:
                known = False
            else:
                path_layer = top
        elif op == OP_RECT:
            if i + 3 >= count or any(wire.getOpcode(i + k) & 0x1F != OP_OPERAND for k in (1, 2, 3)):
                fail(f"net {wire.getNet().getName()}: a rectangle patch without its four offsets")
            deltas = (data, wire.getData(i + 1), wire.getData(i + 2), wire.getData(i + 3))
            if known and x is not None and y is not None:
                if path_layer == layer.getId():
                    boxes.append((x + deltas[0], y + deltas[1], x + deltas[2], y + deltas[3]))
            else:
                grow = max(grow, max(abs(d) for d in deltas))
            i += 3
        i += 1
    if grow > 0:
        boxes = [(b[0] - grow, b[1] - grow, b[2] + grow, b[3] + grow) for b in boxes]
    return boxes


MASTER_LAYERS = {}


def master_layers(master):
    """The layers of a cell master's pins and obstructions."""
    name = master.getName()
    if name not in MASTER_LAYERS:
        layers = set()
        for box in master.getObstructions():
            if box.getTechLayer() is not None:
                layers.add(box.getTechLayer().getName())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() is not None:
                        layers.add(box.getTechLayer().getName())
        MASTER_LAYERS[name] = layers
    return MASTER_LAYERS[name]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def near(a, b, gap):
    return a[0] - gap < b[2] and b[0] < a[2] + gap and a[1] - gap < b[3] and b[1] < a[3] + gap


def read_patches(path):
    patches = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 6:
                fail(f"{path}:{number}: expected 'net layer x0 y0 x1 y1', read '{line}'")
            try:
                coords = [float(v) for v in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: coordinates are not numbers: '{line}'")
            patches.append((fields[0], fields[1], coords, number))
    return patches


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["BALLINA_ODB"])
    block = db.getChip().getBlock()
    tech = db.getTech()
    for via in tech.getVias():
        VIA_TOP[(OP_TECH_VIA, via.getId())] = via.getTopLayer().getId()
    for via in block.getVias():
        VIA_TOP[(OP_VIA, via.getId())] = via.getTopLayer().getId()
    dbu = block.getDbUnitsPerMicron()
    patches = read_patches(os.environ["BALLINA_PATCHES"])
    print(f"metal_patch: {len(patches)} patches in {os.environ['BALLINA_PATCHES']}")
    for name, layer_name, coords, number in patches:
        box = tuple(int(round(v * dbu)) for v in coords)
        if box[0] >= box[2] or box[1] >= box[3]:
            fail(f"line {number}: empty rectangle {coords}")
        net = block.findNet(name)
        if net is None:
            fail(f"line {number}: no net {name}")
        wire = net.getWire()
        if wire is None:
            fail(f"line {number}: net {name} has no routed wire")
        layer = tech.findLayer(layer_name)
        if layer is None or layer.getType() != "ROUTING":
            fail(f"line {number}: {layer_name} is not a routing layer")
        own = [b for b in layer_boxes(wire, layer) if overlaps(b, box)]
        if not own:
            fail(f"line {number}: the rectangle overlaps no {layer_name} shape of {name}")
        span = (min(b[0] for b in own), min(b[1] for b in own), max(b[2] for b in own), max(b[3] for b in own))
        if box[0] < span[0] or box[1] < span[1] or box[2] > span[2] or box[3] > span[3]:
            fail(f"line {number}: the rectangle {coords} reaches past the {layer_name} shapes of {name} "
                 f"that it overlaps, which span {[v / dbu for v in span]}")
        gap = layer.getSpacing()
        for other in block.getNets():
            if other.getName() == name:
                continue
            other_wire = other.getWire()
            if other_wire is not None:
                for b in layer_boxes(other_wire, layer):
                    if near(b, box, gap):
                        fail(f"line {number}: net {other.getName()} has {layer_name} at {[v / dbu for v in b]}, "
                             f"within {gap / dbu} um of the rectangle")
            for swire in other.getSWires():
                for sbox in swire.getWires():
                    if sbox.getTechLayer() is not None and sbox.getTechLayer().getName() == layer_name \
                            and near((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), box, gap):
                        fail(f"line {number}: special net {other.getName()} has {layer_name} within {gap / dbu} um "
                             f"of the rectangle")
        for inst in block.getInsts():
            bbox = inst.getBBox()
            if not near((bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()), box, gap):
                continue
            if layer_name in master_layers(inst.getMaster()):
                fail(f"line {number}: cell {inst.getName()} ({inst.getMaster().getName()}) has {layer_name} "
                     f"pins or obstructions and lies within {gap / dbu} um of the rectangle")
        # A path of one point with a rectangle, as the router writes its own patches
        cx = (box[0] + box[2]) // 2
        cy = (box[1] + box[3]) // 2
        encoder = odb.dbWireEncoder()
        encoder.append(wire)
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(cx, cy)
        encoder.addRect(box[0] - cx, box[1] - cy, box[2] - cx, box[3] - cy)
        encoder.end()
        after = [b for b in layer_boxes(net.getWire(), layer) if b == box]
        if not after:
            fail(f"line {number}: the rectangle is not in {name}'s wire after the edit")
        print(f"metal_patch: {name} {layer_name} {coords}: added; it overlaps {len(own)} of the net's shapes, "
              f"and no other net comes within {gap / dbu} um")
    odb.write_db(db, os.environ["BALLINA_ECO"])
    print(f"metal_patch: wrote {os.environ['BALLINA_ECO']}")


main()

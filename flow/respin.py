# Metal-only respin rustaq_rc_b (make respin): the change, the changed pins' access points and
# the route
import os
import sys

import odb
import openroad

flow_dir = os.path.dirname(os.path.abspath(__file__))
results_dir = os.environ["RESULTS_DIR"]
tech_handle = openroad.Tech()
design = openroad.Design(tech_handle)


# evalTclString does not pass a Tcl error on, so the script reports its own and stops.
def source(script):
    design.evalTclString(
        f"if {{[catch {{source {script}}} message]}} "
        f"{{ puts \"Error: $message\"; puts $::errorInfo; exit 1 }}")


def stop(code, message):
    design.evalTclString(f"utl::report {{[ERROR FLW-{code:04d}] {message}}}")
    sys.exit(1)


design.evalTclString("set ::respin_access_driver 1")
source(os.path.join(flow_dir, "respin.tcl"))

block = openroad.get_db_block()
tech = openroad.get_db_tech()
requests = {}
with open(os.path.join(results_dir, "respin_access_candidates.txt")) as stream:
    for line in stream:
        inst, pin, layer, x, y, via, accesses, kind = line.split()
        requests.setdefault((inst, pin), []).append((layer, int(x), int(y), via, accesses, kind))

# Clearance of the access vias
# A pin's via is fixed for the router, which can neither move it nor the held wires, so every
# candidate whose via metal overlaps another net's metal on M2 or M3, or comes within that
# layer's spacing, end-of-line or corner distance of it, is dropped. The figures are the ASAP7
# technology LEF's for M2 and M3: spacing 18 nm, end to end 31 nm, convex corner 20 nm.
SPACING = 18
END_TO_END = 31
CORNER = 20
checked_layers = ("M2", "M3")
window_margin = 1000
bucket = 2000


def conflict(layer, box, other):
    gap_x = max(0, other[0] - box[2], box[0] - other[2])
    gap_y = max(0, other[1] - box[3], box[1] - other[3])
    along, across = (gap_x, gap_y) if layer == "M2" else (gap_y, gap_x)
    if along == 0 and across == 0:
        return True
    if along == 0:
        return across < SPACING
    if across == 0:
        return along < END_TO_END
    return max(along, across) < CORNER


def buckets_of(box):
    for i in range(box[0] // bucket, box[2] // bucket + 1):
        for j in range(box[1] // bucket, box[3] // bucket + 1):
            yield (i, j)


def via_boxes(via, x, y):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer.getName() in checked_layers:
            yield layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())


access_insts = {inst for inst, pin in requests}
windows = set()
for name in access_insts:
    box = block.findInst(name).getBBox()
    windows.update(buckets_of((box.xMin() - window_margin, box.yMin() - window_margin,
                               box.xMax() + window_margin, box.yMax() + window_margin)))

# Metal near the access pins, each box with the net that it belongs to (None for an
# obstruction) and the instance whose master holds it
metal = {}


def add_metal(layer, box, net, inst=None):
    for key in buckets_of(box):
        if key in windows:
            metal.setdefault((layer, key), []).append((box, net, inst))


def near(box):
    return any(key in windows for key in buckets_of(box))


path_iterator = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if wire is not None:
        path_iterator.begin(wire)
        while path_iterator.getNextPath(path):
            while path_iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    point = path_shape.point
                    for layer, box in via_boxes(via, point.getX(), point.getY()):
                        add_metal(layer, box, net.getName())
                elif shape.getTechLayer().getName() in checked_layers:
                    add_metal(shape.getTechLayer().getName(),
                              (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), net.getName())
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                x, y = sbox.getViaXY()
                for layer, box in via_boxes(via, x, y):
                    add_metal(layer, box, net.getName())
            elif sbox.getTechLayer().getName() in checked_layers:
                add_metal(sbox.getTechLayer().getName(),
                          (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), net.getName())

# Master boxes on the die, as the orientations of placed_box in flow/respin.tcl
orient_corners = {
    "R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x), "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x), "MY": lambda x, y: (-x, y), "MYR90": lambda x, y: (-y, -x),
    "MX": lambda x, y: (x, -y), "MXR90": lambda x, y: (y, x),
}


def placed_box(inst, box):
    turn = orient_corners[inst.getOrient()]
    ox, oy = inst.getTransform().getOffset()
    x0, y0 = turn(box.xMin(), box.yMin())
    x1, y1 = turn(box.xMax(), box.yMax())
    return (min(x0, x1) + ox, min(y0, y1) + oy, max(x0, x1) + ox, max(y0, y1) + oy)


for inst in block.getInsts():
    bbox = inst.getBBox()
    if not near((bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())):
        continue
    master = inst.getMaster()
    for mterm in master.getMTerms():
        iterm = inst.findITerm(mterm.getName())
        net = iterm.getNet() if iterm is not None else None
        owner = net.getName() if net is not None else f"{inst.getName()}/{mterm.getName()}"
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in checked_layers:
                    add_metal(layer.getName(), placed_box(inst, box), owner, inst.getName())
    for box in master.getObstructions():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in checked_layers:
            add_metal(layer.getName(), placed_box(inst, box), None, inst.getName())

# The kept base vias of the changed nets, which the router puts back, count as their nets' metal.
for (inst_name, pin), candidates in requests.items():
    layer, x, y, via_name, accesses, kind = candidates[0]
    if kind != "base":
        continue
    inst = block.findInst(inst_name)
    ox, oy = inst.getLocation()
    for via_layer, box in via_boxes(tech.findVia(via_name), ox + x, oy + y):
        add_metal(via_layer, box, inst.findITerm(pin).getNet().getName())


# A point that pin access gave the pin was checked there against the cell's own metal, which
# the distances above would judge more strictly, so only other cells and wires count for it.
def clash(net_name, via, x, y, own_inst=None):
    for layer, box in via_boxes(via, x, y):
        for key in buckets_of(box):
            for other, owner, inst in metal.get((layer, key), ()):
                if owner == net_name or (own_inst is not None and inst == own_inst):
                    continue
                if conflict(layer, box, other):
                    return f"{layer} {other} of {owner or 'an obstruction'}"
    return None


chosen = {}
dropped = 0
for (inst_name, pin), candidates in requests.items():
    inst = block.findInst(inst_name)
    iterm = inst.findITerm(pin)
    net_name = iterm.getNet().getName()
    ox, oy = inst.getLocation()
    kept = []
    for candidate in candidates:
        layer, x, y, via_name, accesses, kind = candidate
        reason = None if kind == "base" else clash(net_name, tech.findVia(via_name), ox + x, oy + y,
                                                   inst_name if kind == "own" else None)
        if reason is None:
            kept.append(candidate)
            continue
        dropped += 1
        if candidate is candidates[0]:
            print(f"Access point dropped: {inst_name}/{pin} {kind} {layer} ({x}, {y}) in the cell, "
                  f"its {via_name} within reach of {reason}")
    if not kept:
        stop(996, f"{inst_name}/{pin}: every one of its {len(candidates)} access point candidates comes "
             f"too close to another net's metal")
    chosen[(inst_name, pin)] = kept
print(f"Access point candidates: {sum(len(c) for c in requests.values())}, {dropped} dropped for "
      f"another net's metal on {' or '.join(checked_layers)}; every pin keeps at least one")

with open(os.path.join(results_dir, "respin_access.txt"), "w") as stream:
    for (inst_name, pin), candidates in chosen.items():
        for layer, x, y, via, accesses, kind in candidates:
            stream.write(f"{inst_name} {pin} {layer} {x} {y} {via} {accesses} {kind}\n")

# Each instance on a changed net gets an access index of its own, far above the ones that pin
# access gave the base, so that the router offers each pin only the points kept above, the
# first of them preferred.
first_index = 1000
index = first_index
by_inst = {}
for (inst_name, pin), candidates in chosen.items():
    by_inst.setdefault(inst_name, []).append((pin, candidates))
for inst_name, pins in by_inst.items():
    inst = block.findInst(inst_name)
    for pin, candidates in pins:
        iterm = inst.findITerm(pin)
        mpin = iterm.getMTerm().getMPins()[0]
        for position, (layer, x, y, via, accesses, kind) in enumerate(candidates):
            point = odb.dbAccessPoint.create(block, mpin, index)
            point.setPoint(odb.Point(x, y))
            point.setLayer(tech.findLayer(layer))
            for direction in accesses.split(","):
                point.setAccess(True, direction)
            point.addTechVia(1, tech.findVia(via))
            if position == 0:
                iterm.clearPrefAccessPoints()
                iterm.setAccessPoint(mpin, point)
    inst.setPinAccessIdx(index)
    index += 1
print(f"Access points made: {sum(len(c) for c in chosen.values())} points for {len(chosen)} pins on "
      f"{len(by_inst)} instances, indices {first_index} to {index - 1}")

source(os.path.join(flow_dir, "respin_route.tcl"))

import hashlib
import os
import re
import sys

import odb
from openroad import Design, Tech

out = os.environ["OUT_DIR"]
reports = out + "/reports"
round_number = int(os.environ["B0_ROUTE_ROUND"])
RECT = 14                      # raw wire opcodes, as in odb's wire codec
OPERAND = 11
OPCODE_MASK = 0x1F

tech = Tech()
design = Design(tech)
design.readDb(out + ("/6_b0_repair.odb" if round_number == 1 else "/6_b0_route.odb"))
block = design.getBlock()


def tcl(command):
    if design.evalTclString(command) is None:
        raise RuntimeError(command)


def patches(wire):
    """Boxes of the wire's patches, which the path shapes leave out."""
    deltas = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & OPCODE_MASK == RECT:
            deltas.append([wire.getData(index + k) for k in range(4)])
            if any(wire.getOpcode(index + k) & OPCODE_MASK != OPERAND for k in (1, 2, 3)):
                sys.exit("b0: patch of an unknown form")
    boxes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.RECT:
            x, y = decoder.getPoint()[:2]
            dx1, dy1, dx2, dy2 = deltas[len(boxes)]
            boxes.append((decoder.getLayer(), x + dx1, y + dy1, x + dx2, y + dy2))
    if len(boxes) != len(deltas):
        sys.exit("b0: patches decoded out of step")
    return boxes


def wire_shapes(wire):
    """Layer boxes of the wire: segments, each layer of its vias, patches."""
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()[:2]
                boxes.append((via, x, y))
            else:
                boxes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return boxes + patches(wire)


def layer_boxes(boxes):
    for box in boxes:
        if len(box) == 3:
            via, x, y = box
            for part in via.getBoxes():
                yield (part.getTechLayer().getName(), x + part.xMin(), y + part.yMin(),
                       x + part.xMax(), y + part.yMax())
        else:
            layer, x1, y1, x2, y2 = box
            yield (layer.getName(), x1, y1, x2, y2)


def wire_box(wire):
    x1 = y1 = 2 ** 31
    x2 = y2 = -x1
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            x1, y1 = min(x1, shape.xMin()), min(y1, shape.yMin())
            x2, y2 = max(x2, shape.xMax()), max(y2, shape.yMax())
    return x1, y1, x2, y2


def signature(wire):
    digest = hashlib.sha1()
    for index in range(wire.length()):
        digest.update(b"%d %d;" % (wire.getOpcode(index), wire.getData(index)))
    return digest.digest()


# NETS TO ROUTE
# The first round routes the nets that the repair changed, whose wires are
# gone. A later round takes the nets named in the last round's violations,
# changed or kept, off their wires and routes them again, since a marker the
# router cannot clear often lies against a kept wire, which it may not move.
# Clock nets keep their wires in every round.
if round_number == 1:
    with open(out + "/b0_changed_nets.txt") as file:
        to_route = set(file.read().split())
else:
    to_route = set()
    named = set()
    cut_markers = set()
    with open(f"{reports}/b0_route_drc_{round_number - 1}.rpt") as file:
        sources = set()
        for line in file:
            if line.strip().startswith("srcs:"):
                sources = {source[4:] for source in line.split()[1:] if source.startswith("net:")}
                named |= sources
            match = re.match(r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\w+)", line)
            if match and len(sources) == 1 and match.group(5).startswith("V"):
                cut_markers.add((next(iter(sources)), match.group(5)))
    # A cut spacing of a net against itself came back unchanged in every
    # round on tex_slice, also with its neighbours routed again: the net
    # changed between two M6 tracks beside a supply strap that filled its M6
    # guide, with two V5 cuts 32 nm apart. The net's guides on the metal above
    # such a cut move two layers down, to the metal of the same direction.
    tech_layers = block.getDataBase().getTech()
    for name, cut in sorted(cut_markers):
        net = block.findNet(name) or block.findNet(name.replace("\\", ""))
        upper = tech_layers.findLayer(f"M{int(cut[1:]) + 1}")
        lower = tech_layers.findLayer(f"M{int(cut[1:]) - 1}")
        if net is None or upper is None or lower is None or net.getSigType() == "CLOCK":
            continue
        guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested())
                  for guide in net.getGuides()]
        net.clearGuides()
        for layer, via_layer, box, congested in guides:
            if layer.getName() == upper.getName():
                layer = lower
            if via_layer is not None and via_layer.getName() == upper.getName():
                via_layer = lower if layer.getName() == lower.getName() else layer
            odb.dbGuide_create(net, layer, via_layer, box, congested)
        print(f"b0: round {round_number}, the {upper.getName()} guides of {net.getName()} "
              f"moved to {lower.getName()} after its own {cut} marker")
    # The router escapes brackets in the names it reports.
    for name in sorted(named):
        net = block.findNet(name) or block.findNet(name.replace("\\", ""))
        if net is None or net.isSpecial() or net.getSigType() == "CLOCK":
            continue
        to_route.add(net.getName())
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
# A regular net without a wire would be routed unseen by the checks below.
for net in block.getNets():
    if not net.isSpecial() and net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1 \
            and net.getName() not in to_route:
        if net.getSigType() == "CLOCK":
            sys.exit(f"b0: clock net {net.getName()} has no wire")
        to_route.add(net.getName())
        print(f"b0: round {round_number}, {net.getName()} has no wire and is routed too")
with open(f"{out}/b0_routed_nets_{round_number}.txt", "w") as file:
    file.write("\n".join(sorted(to_route)) + "\n")

# KEPT NETS
# The detailed router routes every regular net that has guides from scratch,
# over its own wires, and without its guides the route gathers violations
# around it. So each kept net becomes a special net for the route, which the
# router leaves alone. Its own wire is detached meanwhile, and its guides are
# put aside. The shapes of kept wires within HALO_UM of a guide of a net to
# route, on any layer, are copied as obstructions, which the router avoids.
# It holds its wires to their corner spacing, which it does not do for
# special wires. The rest are left out, which keeps the router's memory and
# time down, so every routed shape must stay within REACH_UM of a guide. Note
# that the router leaves the guides' layers freely: holding only the layers
# next to the guides' ones left shorts on M2 and M4 to M6 on tex_slice.
HALO_UM = 1.5
REACH_UM = 1.0
dbu = block.getDbUnitsPerMicron()
halo = int(HALO_UM * dbu)
reach = int(REACH_UM * dbu)
BUCKET = 10 * dbu
tech_db = block.getDataBase().getTech()


def cells(box):
    left, bottom, right, top = box
    for column in range(left // BUCKET, right // BUCKET + 1):
        for row in range(bottom // BUCKET, top // BUCKET + 1):
            yield column, row


def touches(buckets, box):
    left, bottom, right, top = box
    for cell in cells(box):
        for x1, y1, x2, y2 in buckets.get(cell, []):
            if left <= x2 and right >= x1 and bottom <= y2 and top >= y1:
                return True
    return False


def inside(buckets, box):
    left, bottom, right, top = box
    for cell in cells(box):
        for x1, y1, x2, y2 in buckets.get(cell, []):
            if left >= x1 and right <= x2 and bottom >= y1 and top <= y2:
                return True
    return False


near_guides = {}
within_reach = {}
for name in to_route:
    net = block.findNet(name)
    for guide in net.getGuides() if net is not None else []:
        box = guide.getBox()
        for buckets, grow in ((near_guides, halo), (within_reach, reach)):
            area = (box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow)
            for cell in cells(area):
                buckets.setdefault(cell, []).append(area)

kept = []
selected = []
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None or net.getName() in to_route:
        continue
    guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested())
              for guide in net.getGuides()]
    if touches(near_guides, wire_box(wire)):
        shapes = [shape for shape in wire_shapes(wire)
                  if any(touches(near_guides, box[1:]) for box in layer_boxes([shape]))]
        if shapes:
            selected.append((net, shapes))
    net.clearGuides()
    net.setSpecial()
    start = signature(wire)
    wire.detach()
    kept.append((net, wire, guides, start))

# Obstructions cost the router about twice the memory of special wires, so
# a round with many shapes to copy takes special wires instead (the first
# round on tex_slice: 1.5 million boxes), and leaves its corner gaps to the
# check and the next rounds.
MAX_OBSTRUCTIONS = 450000
kept_boxes = {}
obstructions = []
copied = sum(len(list(layer_boxes(shapes))) for net, shapes in selected)
as_obstructions = copied <= MAX_OBSTRUCTIONS
for net, shapes in selected:
    if as_obstructions:
        for layer, x1, y1, x2, y2 in layer_boxes(shapes):
            obstructions.append(odb.dbObstruction_create(block, tech_db.findLayer(layer), x1, y1, x2, y2))
    else:
        swire = odb.dbSWire_create(net, "ROUTED")
        for shape in shapes:
            odb.dbSBox_create(swire, *shape, "NONE")
    for layer, x1, y1, x2, y2 in layer_boxes(shapes):
        for column, row in cells((x1, y1, x2, y2)):
            kept_boxes.setdefault((layer, column, row), []).append((x1, y1, x2, y2, net.getName()))
print(f"b0: round {round_number}, {len(kept)} nets kept, {copied} boxes of {len(selected)} of them copied "
      f"as {'obstructions' if as_obstructions else 'special wires'}, {len(to_route)} to route")

# DETAILED ROUTE
# The nets to route are the only regular nets left. They route from their
# guides, the incremental global route's for changed nets, with the access
# points of the repair session.
max_layer = os.environ["ROUTING_LAYERS"].split("-")[1]
tcl(f"set_thread_count {os.environ['B0_THREADS']}")
tcl(f"set_routing_layers -signal {os.environ['SIGNAL_MIN_LAYER']}-{max_layer} "
    f"-clock {os.environ['CLOCK_MIN_LAYER']}-{max_layer}")
tcl(f"detailed_route -no_pin_access -output_drc {reports}/b0_route_drc_{round_number}.rpt "
    f"-droute_end_iter {os.environ['B0_ROUTE_ITERATIONS']} -verbose 1")

# KEPT NETS BACK
for obstruction in obstructions:
    odb.dbObstruction_destroy(obstruction)
altered = 0
for net, wire, guides, start in kept:
    net.destroySWires()
    net.clearSpecial()
    wire.attach(net)
    for layer, via_layer, box, congested in guides:
        odb.dbGuide_create(net, layer, via_layer, box, congested)
    if signature(net.getWire()) != start:
        altered += 1
open_nets = [name for name in to_route
             if block.findNet(name) is not None and block.findNet(name).getWire() is None
             and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]

# OUTSIDE THE GUIDES
# A routed shape further than REACH_UM from the guides may pass kept shapes
# that were not copied, which the router did not see. Such a net is checked
# below against every kept wire near it, for minimum spacing too.
PIECE = dbu // 2
routed = {}
strays = set()
for name in to_route:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        continue
    routed[name] = list(layer_boxes(wire_shapes(net.getWire())))
    for layer, x1, y1, x2, y2 in routed[name]:
        pieces = [(x, y1, min(x + PIECE, x2), y2) for x in range(x1, x2, PIECE)] if x2 - x1 > y2 - y1 \
            else [(x1, y, x2, min(y + PIECE, y2)) for y in range(y1, y2, PIECE)]
        if not all(inside(within_reach, piece) for piece in pieces or [(x1, y1, x2, y2)]):
            strays.add(name)
if strays:
    stray_area = {}
    for name in strays:
        for layer, x1, y1, x2, y2 in routed[name]:
            area = (x1 - halo, y1 - halo, x2 + halo, y2 + halo)
            for cell in cells(area):
                stray_area.setdefault(cell, []).append(area)
    for net, wire, guides, start in kept:
        if touches(stray_area, wire_box(net.getWire())):
            for layer, x1, y1, x2, y2 in layer_boxes(wire_shapes(net.getWire())):
                for column, row in cells((x1, y1, x2, y2)):
                    kept_boxes.setdefault((layer, column, row), []).append((x1, y1, x2, y2, net.getName()))

# KEPT WIRES CHECKED
# With the kept shapes as special wires, the router ignored their corner
# spacing and once left a via over one (tex_slice: 120 corner-spacing markers
# and a short in a sign-off run). The check stays for obstructions too. Each
# overlap of a routed wire with a kept one, and each diagonal gap of at most
# the layer's corner spacing in the technology LEF, in x and in y, between
# corners that are convex in both nets' merged shapes, is added to the
# round's report, so that the next round routes both nets again as regular
# nets. Sign-off flagged an M3 gap of 18 by 20 nm against 20 nm, so the gap is
# not taken as a diagonal distance.
corner_spacing = {}
min_spacing = {}
with open(os.environ["TECH_LEF"]) as file:
    for layer, body in re.findall(r"^LAYER (\w+)\s(.*?)^END \1\b", file.read(), re.M | re.S):
        rule = re.search(r"CORNERSPACING CONVEXCORNER[^;]*?SPACING ([\d.]+)", body)
        if rule:
            corner_spacing[layer] = round(float(rule.group(1)) * dbu)
        rule = re.search(r"^\s*SPACING ([\d.]+) ;", body, re.M)
        if rule:
            min_spacing[layer] = round(float(rule.group(1)) * dbu)


def covered(x, y, boxes):
    return any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in boxes)


def convex(x, y, step_x, step_y, boxes):
    """Whether (x, y) is a corner of the boxes' union pointing to (step_x, step_y)."""
    return not (covered(x + step_x, y - step_y, boxes) or covered(x - step_x, y + step_y, boxes)
                or covered(x + step_x, y + step_y, boxes))


markers = {}
for name, boxes in routed.items():
    own = {}
    for layer, x1, y1, x2, y2 in boxes:
        own.setdefault(layer, []).append((x1, y1, x2, y2))
    for layer, x1, y1, x2, y2 in boxes:
        spacing = corner_spacing.get(layer, 0)
        apart = min_spacing.get(layer, 0) if name in strays else 0
        reach_out = max(spacing, apart)
        for cell in cells((x1 - reach_out, y1 - reach_out, x2 + reach_out, y2 + reach_out)):
            for left, bottom, right, top, other in kept_boxes.get((layer,) + cell, []):
                gap_x = max(left - x2, x1 - right)
                gap_y = max(bottom - y2, y1 - top)
                if gap_x <= 0 and gap_y <= 0:
                    markers.setdefault(("Short", other, name, layer), (min(x2, right), min(y2, top)))
                    continue
                if (gap_x <= 0 < gap_y < apart) or (gap_y <= 0 < gap_x < apart):
                    markers.setdefault(("Metal Spacing", other, name, layer), (min(x2, right), min(y2, top)))
                    continue
                if gap_x <= 0 or gap_y <= 0 or gap_x > spacing or gap_y > spacing:
                    continue
                step_x = 1 if left > x2 else -1
                step_y = 1 if bottom > y2 else -1
                corner = (x2 if step_x > 0 else x1, y2 if step_y > 0 else y1)
                other_corner = (left if step_x > 0 else right, bottom if step_y > 0 else top)
                other_boxes = [box[:4] for near in cells((other_corner[0] - 1, other_corner[1] - 1,
                                                          other_corner[0] + 1, other_corner[1] + 1))
                               for box in kept_boxes.get((layer,) + near, []) if box[4] == other]
                if convex(*corner, step_x, step_y, own[layer]) \
                        and convex(*other_corner, -step_x, -step_y, other_boxes):
                    markers.setdefault(("Corner Spacing", other, name, layer), corner)
# The router names an obstruction but not its net, so the kept nets within
# 0.1 um of such a marker are named here, to be routed again as well.
with open(f"{reports}/b0_route_drc_{round_number}.rpt") as file:
    found = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - "
                       r"\(([\d.]+), ([\d.]+)\) on Layer (\S+)", file.read())
margin = dbu // 10
for kind, sources, x1, y1, x2, y2, layer in found:
    nets = [source[4:] for source in sources.split() if source.startswith("net:")]
    if "obstruction" not in sources or not nets:
        continue
    x1, y1, x2, y2 = (round(float(value) * dbu) for value in (x1, y1, x2, y2))
    for cell in cells((x1 - margin, y1 - margin, x2 + margin, y2 + margin)):
        for left, bottom, right, top, other in kept_boxes.get((layer,) + cell, []):
            if left <= x2 + margin and right >= x1 - margin and bottom <= y2 + margin and top >= y1 - margin:
                markers.setdefault((kind, other, nets[0], layer), (x1, y1))
with open(f"{reports}/b0_route_drc_{round_number}.rpt", "a") as file:
    for (kind, other, name, layer), (x, y) in sorted(markers.items()):
        file.write(f"violation type: {kind}\n\tsrcs: net:{other} net:{name}\n"
                   f"\tbbox = ({x / dbu:.4f}, {y / dbu:.4f}) - ({x / dbu:.4f}, {y / dbu:.4f}) on Layer {layer}\n")
with open(f"{reports}/b0_route_drc_{round_number}.rpt") as file:
    violations = sum(1 for line in file if line.startswith("violation type:"))
print(f"b0: round {round_number}, {len(markers)} shorts, corner gaps or obstruction markers named against kept wires")
print(f"b0: round {round_number}, {altered} kept wires altered, {len(open_nets)} nets left open, "
      f"{len(strays)} outside their guides, {violations} violations")
if altered or open_nets:
    sys.exit("b0: the route moved kept wires or left nets open")

tcl(f"check_antennas -report_file {reports}/b0_antennas.rpt")
design.writeDb(out + "/6_b0_route.odb")

# ROUTER CHECK
# The 20 um squares that the routed nets touch go to eco/route_check.tcl,
# which runs the router's own check there in a session of its own on the
# written database. Checked a square at a time, tex_slice took under 4 GB,
# and 17 GB in strips across the die.
SQUARE = 20 * dbu
squares = set()
for name in routed:
    x1, y1, x2, y2 = wire_box(block.findNet(name).getWire())
    squares |= {(column, row) for column in range((x1 - dbu) // SQUARE, (x2 + dbu) // SQUARE + 1)
                for row in range((y1 - dbu) // SQUARE, (y2 + dbu) // SQUARE + 1)}
with open(f"{out}/b0_check_boxes_{round_number}.txt", "w") as file:
    for column, row in sorted(squares):
        file.write(f"{column * SQUARE} {row * SQUARE} {(column + 1) * SQUARE} {(row + 1) * SQUARE}\n")

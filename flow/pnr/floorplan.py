import bisect
import json
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import levels

level = os.environ["LEVEL"]
out = os.environ["OUT_DIR"]
halo = float(os.environ["MACRO_HALO_UM"])
pin_band = float(os.environ["MACRO_PIN_BAND_UM"])

# LIBRARIES AND NETLIST
tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
for lef in os.environ["SC_LEFS"].split() + os.environ["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readVerilog(out + "/1_synth.v")
design.link(level)
block = design.getBlock()
db_tech = block.getTech()
dbu = block.getDbUnitsPerMicron()


def to_dbu(value):
    return int(round(value * dbu))


def to_um(value):
    return value / dbu


def tcl(command):
    if design.evalTclString(command) is None:
        raise RuntimeError(command)


# OUTLINE
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
cell_area = sum(to_um(i.getMaster().getWidth()) * to_um(i.getMaster().getHeight()) for i in cells)
macro_area = sum(to_um(i.getMaster().getWidth()) * to_um(i.getMaster().getHeight()) for i in macros)
margin = levels.MARGIN_UM
if not cells:
    raise RuntimeError("%s has no standard cells: its RTL has no body yet" % level)
plan = {"level": level, "cells": len(cells), "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1)}

if level == "pavia_tex":
    sizes = {}
    for name in ("tex_desc", "tex_slice"):
        master = db_tech.getDb().findMaster(name)
        sizes[name] = (to_um(master.getWidth()), to_um(master.getHeight()))
    arrangement = levels.top_arrangement(sizes["tex_desc"], sizes["tex_slice"], cell_area)
    die_width, die_height = arrangement["die"]
    plan["arrangement"] = arrangement
else:
    util = float(os.environ["UTIL"])
    growth = float(os.environ["GROWTH"])
    core_width, core_height = levels.partition_core(cell_area * growth + macro_area, util, float(os.environ["ASPECT"]))
    die_width, die_height = core_width + 2 * margin, core_height + 2 * margin
core = (margin, margin, die_width - margin, die_height - margin)
plan["die_um"] = [round(die_width, 3), round(die_height, 3)]
plan["core_um"] = [round(v, 3) for v in core]

tcl("initialize_floorplan -site %s -die_area {0 0 %.3f %.3f} -core_area {%.3f %.3f %.3f %.3f}"
    % (os.environ["SITE"], die_width, die_height, *core))
tcl("source %s" % os.environ["MAKE_TRACKS"])

low_layer, high_layer = os.environ["ROUTING_LAYERS"].split("-")
block.setMinRoutingLayer(db_tech.findLayer(low_layer).getRoutingLevel())
block.setMaxRoutingLayer(db_tech.findLayer(high_layer).getRoutingLevel())

# MACROS
def inside(inst):
    """Moves a macro that the track snap pushed past the core edge back by whole pitches."""
    core_box = block.getCoreArea()
    box = inst.getBBox()
    pitch_y = db_tech.findLayer("M4").getPitch()
    pitch_x = block.getRows()[0].getSite().getWidth()
    move_x = move_y = 0
    if box.yMax() > core_box.yMax():
        move_y = -pitch_y * -(-(box.yMax() - core_box.yMax()) // pitch_y)
    if box.yMin() < core_box.yMin():
        move_y = pitch_y * -(-(core_box.yMin() - box.yMin()) // pitch_y)
    if box.xMax() > core_box.xMax():
        move_x = -pitch_x * -(-(box.xMax() - core_box.xMax()) // pitch_x)
    if box.xMin() < core_box.xMin():
        move_x = pitch_x * -(-(core_box.xMin() - box.xMin()) // pitch_x)
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + move_x, y + move_y)


found = [{"name": inst.getName(), "master": inst.getMaster().getName(),
          "width": to_um(inst.getMaster().getWidth()), "height": to_um(inst.getMaster().getHeight())}
         for inst in macros]
exact = ""
if level == "pavia_tex":
    # Block origins on a multiple of 0.192 um keep the blocks' M4 and M6 pins
    # on the top's tracks.
    exact = "-exact"
    origins = {"tex_desc": [arrangement["desc"]], "tex_slice": arrangement["slices"]}
    places = []
    for master, points in origins.items():
        names = sorted(inst.getName() for inst in macros if inst.getMaster().getName() == master)
        places += [(name, x, levels.snap(y, levels.BLOCK_GRID_UM), "R0") for name, (x, y) in zip(names, points)]
else:
    places = levels.macro_places(level, found, core)

plan["macros"] = []
for name, x, y, orientation in places:
    tcl("place_macro -macro_name {%s} -location {%.3f %.3f} -orientation %s %s" % (name, x, y, orientation, exact))
    inst = block.findInst(name)
    inside(inst)
    inst.setPlacementStatus("LOCKED")
    box = inst.getBBox()
    inst.setHalo(to_dbu(halo), to_dbu(halo), to_dbu(halo), to_dbu(halo), False)
    if level != "pavia_tex":
        # A soft blockage beyond the halo on the pin side keeps the global
        # placer out, so the hold buffers of the macro inputs find room there.
        if levels.pin_side(orientation) == "west":
            band = (box.xMin() - to_dbu(halo + pin_band), box.xMin() - to_dbu(halo))
        else:
            band = (box.xMax() + to_dbu(halo), box.xMax() + to_dbu(halo + pin_band))
        blockage = odb.dbBlockage_create(block, band[0], box.yMin(), band[1], box.yMax())
        blockage.setSoft()
    plan["macros"].append({"name": name, "master": inst.getMaster().getName(), "orient": inst.getOrient(),
                           "box_um": [to_um(box.xMin()), to_um(box.yMin()), to_um(box.xMax()), to_um(box.yMax())]})

if level == "pavia_tex":
    # A cell in a channel between slices reaches the strips only over a slice,
    # where the blocks close M1 to M6. Soft blockages keep the global placer
    # out of the channels except near the spine, where the slices' miss and
    # event pins are. The legalizer may still use them.
    reach = levels.CHANNEL_CELL_REACH_UM
    slice_boxes = sorted((m["box_um"] for m in plan["macros"] if m["master"] == "tex_slice"), key=lambda b: b[1])
    for south, north in zip(slice_boxes, slice_boxes[1:]):
        blockage = odb.dbBlockage_create(block, to_dbu(south[0] + reach), to_dbu(south[3]), to_dbu(north[2]), to_dbu(north[1]))
        blockage.setSoft()
    plan["channel_cell_reach_um"] = reach

# TAPS
tap = os.environ["TAP_CELL"]
tcl("tapcell -distance %s -tapcell_master %s -endcap_master %s -halo_width_x %.3f -halo_width_y %.3f"
    % (os.environ["TAP_DISTANCE_UM"], tap, tap, halo, halo))

if level == "pavia_tex":
    # The stock tap insertion leaves short rows untapped, so a tap is placed
    # and locked at each end of every row segment in the spine and in the
    # port bands.
    tap_master = db_tech.getDb().findMaster(tap)
    taps = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == tap:
            taps[(inst.getLocation()[0], inst.getLocation()[1])] = inst

    # The band rows serve only the port buffers, so a band row more than 3 um
    # from every quad or bank pin of its block is removed with its taps.
    port_heights = ([], [])
    for bterm in block.getBTerms():
        name = bterm.getName()
        if name.startswith(("quad_", "bank_")):
            found = levels.block_pin_centre(block, name, "tex_desc" if name.startswith("quad_") else "tex_slice")
            if found is not None:
                port_heights[0 if name.startswith("quad_") else 1].append(to_um(found[2]))
    for side, (low, high) in enumerate(arrangement["bands"]):
        for row in list(block.getRows()):
            box = row.getBBox()
            middle = to_um(box.yMin() + box.yMax()) / 2
            if to_um(box.xMin()) < low - 0.01 or to_um(box.xMax()) > high + 0.01:
                continue
            if any(abs(middle - height) < 3.0 for height in port_heights[side]):
                continue
            for x, y in [key for key in taps if key[1] == box.yMin() and box.xMin() <= key[0] < box.xMax()]:
                odb.dbInst_destroy(taps.pop((x, y)))
            odb.dbRow_destroy(row)

    for region, spans in (("spine", [arrangement["spine"]]), ("band", arrangement["bands"])):
        count = 0
        for row in block.getRows():
            box = row.getBBox()
            if not any(to_um(box.xMin()) > low - 0.01 and to_um(box.xMax()) < high + 0.01 for low, high in spans):
                continue
            for end, x in (("west", box.xMin()), ("east", box.xMax() - tap_master.getWidth())):
                inst = taps.get((x, box.yMin()))
                if inst is None:
                    inst = odb.dbInst_create(block, tap_master, "%s_TAP_%d_%s" % (region.upper(), count, end))
                inst.setPlacementStatus("PLACED")
                inst.setOrient(row.getOrient())
                inst.setLocation(x, box.yMin())
                inst.setPlacementStatus("LOCKED")
            count += 1
        plan[region + "_rows"] = count

# POWER GRID
tcl("source %s" % os.environ["PDN_TCL"])

# PINS
spans_cache = {}


def blocked_spans(layer, edge):
    """Spans along an edge that supply shapes near it take on a layer, widened by the spacing."""
    if (layer.getName(), edge) in spans_cache:
        return spans_cache[(layer.getName(), edge)]
    die = block.getDieArea()
    reach = to_dbu(1.0)
    keep = layer.getSpacing() + layer.getWidth() // 2
    spans = []
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia() or shape.getTechLayer() != layer:
                    continue
                near = {"west": shape.xMin() < die.xMin() + reach, "east": shape.xMax() > die.xMax() - reach,
                        "south": shape.yMin() < die.yMin() + reach, "north": shape.yMax() > die.yMax() - reach}
                if not near[edge]:
                    continue
                if edge in ("east", "west"):
                    spans.append((shape.yMin() - keep, shape.yMax() + keep))
                else:
                    spans.append((shape.xMin() - keep, shape.xMax() + keep))
    spans_cache[(layer.getName(), edge)] = spans
    return spans


def free_tracks(layer, edge, low, high, used):
    grid = block.findTrackGrid(layer)
    positions = grid.getGridY() if edge in ("east", "west") else grid.getGridX()
    spans = blocked_spans(layer, edge)
    pitch = layer.getPitch()
    result = []
    for position in positions[bisect.bisect_left(positions, low):bisect.bisect_right(positions, high)]:
        if (layer.getName(), edge, position) in used:
            continue
        if any(a <= position <= b for a, b in spans):
            continue
        if any((layer.getName(), edge, position + step) in used for step in (-pitch, pitch)):
            continue
        result.append(position)
    return result


def make_pin(name, layer, edge, position):
    bterm = block.findBTerm(name)
    for pin in bterm.getBPins():
        odb.dbBPin_destroy(pin)
    width = layer.getWidth()
    length = max(to_dbu(0.1), -(-int(layer.getArea() * dbu * dbu) // width))
    die = block.getDieArea()
    if edge == "west":
        box = (die.xMin(), position - width // 2, die.xMin() + length, position + width // 2)
    elif edge == "east":
        box = (die.xMax() - length, position - width // 2, die.xMax(), position + width // 2)
    elif edge == "south":
        box = (position - width // 2, die.yMin(), position + width // 2, die.yMin() + length)
    else:
        box = (position - width // 2, die.yMax() - length, position + width // 2, die.yMax())
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


def place_group(names, edge, layer_names, low, high, used):
    """Pins in order on free tracks of the layers, centred in the window [low, high] um."""
    tracks = []
    for layer_name in layer_names.split():
        layer = db_tech.findLayer(layer_name)
        tracks += [(p, layer) for p in free_tracks(layer, edge, to_dbu(low), to_dbu(high), used)]
    tracks.sort(key=lambda track: track[0])
    if len(tracks) < len(names):
        raise RuntimeError("%d pins on %s %s between %.3f and %.3f um, %d tracks free"
                           % (len(names), edge, layer_names, low, high, len(tracks)))
    if len(names) > 1 and len(tracks) >= 2 * len(names):
        tracks = tracks[::2]
    centre = to_dbu((low + high) / 2)
    first = min(range(len(tracks) - len(names) + 1),
                key=lambda start: abs(tracks[start + len(names) // 2][0] - centre))
    for name, (position, layer) in zip(names, tracks[first:first + len(names)]):
        make_pin(name, layer, edge, position)
        used.add((layer.getName(), edge, position))


ports = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
macro_boxes = [m["box_um"] for m in plan["macros"]]
span = (min(b[1] for b in macro_boxes), max(b[3] for b in macro_boxes)) if macro_boxes else (0.0, die_height)
used = set()
plan["pins"] = []
if level == "pavia_tex":
    groups = levels.top_pin_groups(block, ports, die_width, die_height, arrangement)
else:
    groups = levels.pin_groups(level, ports, die_height, die_width, span)
for names, edge, layer_name, low, high in groups:
    names = [n for n in names if block.findBTerm(n)]
    if not names:
        continue
    place_group(names, edge, layer_name, low, high, used)
    plan["pins"].append({"edge": edge, "layer": layer_name, "count": len(names), "first": names[0]})
unplaced = [b.getName() for b in block.getBTerms() if not b.getBPins() and b.getSigType() not in ("POWER", "GROUND")]
if unplaced:
    raise RuntimeError("pins without a place: %s" % " ".join(unplaced[:10]))

# PLAIN WIRES
if level == "pavia_tex":
    # A net that joins only block pins and top pins has no top cell on it. A
    # buffer on it could only stand in the spine or a strip, far off its
    # straight route, so the resizer leaves these nets alone.
    wires = 0
    for net in block.getNets():
        iterms = net.getITerms()
        if iterms and not net.isSpecial() and all(iterm.getInst().getMaster().isBlock() for iterm in iterms):
            net.setDoNotTouch(True)
            wires += 1
    plan["plain_wires"] = wires

# DATABASE
json.dump(plan, open(out + "/reports/floorplan.json", "w"), indent=2)
design.writeDb(out + "/2_floorplan.odb")
print("floorplan %s: die %.3f x %.3f um, %d cells %.0f um2, macros %.0f um2"
      % (level, die_width, die_height, len(cells), cell_area, macro_area))

import argparse
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "pnr"))
import levels

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--level", required=True)
parser.add_argument("--scanned", action="store_true", help="the flops must be scan flops by now")
parser.add_argument("--stitched", action="store_true", help="the scan chains must be stitched by now")
parser.add_argument("--log", help="stage log, searched for constraints that matched nothing")
parser.add_argument("--report", help="stage figures, held to the constrained endpoints")
args = parser.parse_args()

level = args.level
tech = Tech()
design = Design(tech)
design.readDb(args.db)
block = design.getBlock()
db_tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
grid = db_tech.getManufacturingGrid()
failures = []
notes = []


def fail(message):
    failures.append(message)


def um(value):
    return value / dbu


die = block.getDieArea()
core = block.getCoreArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]

# UTILIZATION
cell_area = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in cells)
macro_area = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in macros)
core_area = um(core.dx()) * um(core.dy())
if level == "pavia_tex":
    utilization = cell_area / (core_area - macro_area)
else:
    utilization = (cell_area + macro_area) / core_area
limit = float(os.environ["PLACED_UTIL_MAX"])
if level != "pavia_tex":
    # A floorplan holds the synthesized cells, which grow by the flow's factor
    # until the partition is finished. A placed level has yet to take its clock
    # tree and hold buffers, which add about 5 points in both partitions, so it
    # may stand further under the target.
    growth = 1.0 if args.scanned else float(os.environ["GROWTH"])
    expected_utilization = (cell_area * growth + macro_area) / core_area
    target = float(os.environ["UTIL"])
    window = 0.08 if args.scanned else 0.05
    if expected_utilization < target - window:
        fail("utilization %.3f under the target %.2f: the outline is oversized" % (expected_utilization, target))
    if not args.scanned:
        notes.append("%.3f with the growth to placement" % expected_utilization)
if utilization > limit:
    fail("utilization %.3f over the limit %.2f" % (utilization, limit))
notes.insert(0, "utilization %.3f" % utilization)

# MACROS
expected = {"tex_desc": {"fakeram7_64x256": 2, "fakeram_256x64": 2},
            "tex_slice": {"fakeregfile_64x64": 4},
            "pavia_tex": {"tex_desc": 1, "tex_slice": 4}}[level]
found = {}
for inst in macros:
    found[inst.getMaster().getName()] = found.get(inst.getMaster().getName(), 0) + 1
if found != expected:
    fail("macros %s, expected %s" % (found, expected))

halo_um = float(os.environ["MACRO_HALO_UM"])
tolerance = db_tech.findLayer("M4").getPitch()
orientations = set()
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    x, y = inst.getLocation()
    if inst.getPlacementStatus() not in ("LOCKED", "FIRM"):
        fail("%s is not fixed" % name)
    if x % grid or y % grid:
        fail("%s is off the manufacturing grid" % name)
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        fail("%s lies outside the core" % name)
    halo = inst.getHalo()
    if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) < round(halo_um * dbu):
        fail("%s has no %.1f um halo" % (name, halo_um))
    for other in macros:
        near = other.getBBox()
        if other.getId() > inst.getId() and box.xMin() < near.xMax() and near.xMin() < box.xMax() \
                and box.yMin() < near.yMax() and near.yMin() < box.yMax():
            fail("%s overlaps %s" % (name, other.getName()))
    orient = inst.getOrient()
    orientations.add((inst.getMaster().getName(), orient))
    if level == "tex_desc":
        if orient != "MY":
            fail("%s is %s: its pins must face east (MY)" % (name, orient))
        if box.xMin() - core.xMin() > tolerance:
            fail("%s is not flush with the west core edge" % name)
    elif level == "tex_slice":
        if orient != "R0":
            fail("%s is %s: its pins must face west to the bank logic (R0)" % (name, orient))
        if box.yMin() - core.yMin() > tolerance and core.yMax() - box.yMax() > tolerance:
            fail("%s is flush with neither the north nor the south core edge" % name)
    elif level == "pavia_tex":
        # The blocks stand against the port-buffer bands along the west and
        # east edges.
        bands = json.load(open(os.path.join(os.path.dirname(args.db), "reports", "floorplan.json")))["arrangement"]["bands"]
        west_edge = round(bands[0][1] * dbu)
        east_edge = round(bands[1][0] * dbu)
        if orient != "R0":
            fail("%s is %s, every block stands R0" % (name, orient))
        if inst.getMaster().getName() == "tex_desc" and box.xMin() - west_edge > tolerance:
            fail("%s is not in the west column" % name)
        if inst.getMaster().getName() == "tex_slice" and east_edge - box.xMax() > tolerance:
            fail("%s is not against the east edge" % name)

# OUTLINE AND CHANNELS
if level == "pavia_tex":
    # Blocks stand on a 0.192 um grid, so a channel can read 0.2 um over its width.
    channel_limit = float(os.environ["CHANNEL_UM"]) + 0.2
    aspect = die.dy() / die.dx()
    if abs(aspect - 1.4) > 0.1:
        fail("outline %.3f:1 (height over width), expected 1.4:1 within 0.1, long side north-south" % aspect)
    boxes = [(inst.getName(), inst.getBBox()) for inst in macros]
    widest = 0.0
    for index, (name, box) in enumerate(boxes):
        for other, near in boxes[index + 1:]:
            for side_by_side in (True, False):
                if side_by_side:
                    low, high = max(box.yMin(), near.yMin()), min(box.yMax(), near.yMax())
                    west, east = sorted([box, near], key=lambda b: b.xMin())
                    gap = (west.xMax(), low, east.xMin(), high)
                else:
                    low, high = max(box.xMin(), near.xMin()), min(box.xMax(), near.xMax())
                    south, north = sorted([box, near], key=lambda b: b.yMin())
                    gap = (low, south.yMax(), high, north.yMin())
                if high <= low:
                    continue
                x1, y1, x2, y2 = gap
                if any(third not in (name, other) and b.xMin() < x2 and b.xMax() > x1 and b.yMin() < y2 and b.yMax() > y1
                       for third, b in boxes):
                    continue
                width = um(x2 - x1 if side_by_side else y2 - y1)
                widest = max(widest, width)
                if width > channel_limit:
                    fail("%.2f um channel between %s and %s, at most %s um" % (width, name, other, os.environ["CHANNEL_UM"]))
    notes.append("outline %.3f:1, channels up to %.2f um" % (aspect, widest))

# KEEP-OUTS
keepouts = []
for inst in macros:
    halo = inst.getHalo()
    box = inst.getBBox()
    if halo is not None:
        keepouts.append((inst.getName(), box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                         box.xMax() + halo.xMax(), box.yMax() + halo.yMax()))
intruders = 0
for inst in cells:
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    for name, x1, y1, x2, y2 in keepouts:
        if box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1:
            intruders += 1
            if intruders <= 5:
                fail("%s lies in the keep-out of %s" % (inst.getName(), name))
if level != "pavia_tex" and macros:
    bands = [b for b in block.getBlockages() if b.isSoft()]
    if len(bands) < len(macros):
        fail("%d pin-side bands for %d macros" % (len(bands), len(macros)))

# PINS
def edge_of(box):
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    return "inside"


ports = [b.getName() for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]
if level == "pavia_tex":
    groups = levels.top_pin_groups(block, ports, um(die.xMax()), um(die.yMax()), None)
else:
    spans = [(um(i.getBBox().yMin()), um(i.getBBox().yMax())) for i in macros]
    span = (min(s[0] for s in spans), max(s[1] for s in spans)) if spans else (0.0, um(die.yMax()))
    groups = levels.pin_groups(level, ports, um(die.yMax()), um(die.xMax()), span)
want = {}
for names, edge, layer, _, _ in groups:
    for name in names:
        want.setdefault(name, (edge, layer.split()))
misplaced = 0
for name in ports:
    bterm = block.findBTerm(name)
    pins = bterm.getBPins()
    if not pins:
        fail("%s has no pin" % name)
        continue
    for pin in pins:
        for box in pin.getBoxes():
            edge, layers = want.get(name, ("any", []))
            if edge != "any" and (edge_of(box) != edge or box.getTechLayer().getName() not in layers):
                misplaced += 1
                if misplaced <= 5:
                    fail("%s is on the %s edge in %s, expected %s in %s"
                         % (name, edge_of(box), box.getTechLayer().getName(), edge, "/".join(layers)))
if misplaced > 5:
    fail("%d pins off their side in all" % misplaced)

# ROUTING LAYERS
low, high = os.environ["ROUTING_LAYERS"].split("-")
top_level = db_tech.findLayer(high).getRoutingLevel()
if block.getMaxRoutingLayer() != top_level:
    fail("maximum routing layer %d, expected %s" % (block.getMaxRoutingLayer(), high))
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getRoutingLevel() > top_level:
                fail("pin %s on %s above %s" % (bterm.getName(), box.getTechLayer().getName(), high))
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            layer = shape.getTechLayer() if not shape.isVia() else None
            if layer is not None and layer.getRoutingLevel() > top_level:
                fail("supply %s uses %s above %s" % (net.getName(), layer.getName(), high))
                break
if level != "pavia_tex":
    supply_layers = {box.getTechLayer().getName() for bterm in block.getBTerms()
                     if bterm.getSigType() in ("POWER", "GROUND") for pin in bterm.getBPins() for box in pin.getBoxes()}
    if supply_layers != {"M6"}:
        fail("supply pins on %s, expected M6" % sorted(supply_layers))

# SUPPLIES
unconnected = 0
for inst in block.getInsts():
    for iterm in inst.getITerms():
        kind = iterm.getMTerm().getSigType()
        if kind in ("POWER", "GROUND"):
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                unconnected += 1
                if unconnected <= 5:
                    fail("%s/%s is not on a supply" % (inst.getName(), iterm.getMTerm().getName()))
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    if net is None or not net.getSWires():
        fail("supply %s has no grid" % name)

# SPINE TAPS
if level == "pavia_tex":
    plan = json.load(open(os.path.join(os.path.dirname(args.db), "reports", "floorplan.json")))
    low_x, high_x = [round(v * dbu) for v in plan["arrangement"]["spine"]]
    taps = {}
    for inst in cells:
        if inst.getMaster().getName().startswith("TAPCELL"):
            taps.setdefault(inst.getBBox().yMin(), []).append(inst)
    rows = 0
    for row in block.getRows():
        box = row.getBBox()
        if box.xMin() < low_x - 10 or box.xMax() > high_x + 10:
            continue
        rows += 1
        here = taps.get(box.yMin(), [])
        ends = [t for t in here if t.getBBox().xMin() == box.xMin() or t.getBBox().xMax() == box.xMax()]
        if len(ends) < 2 or any(t.getPlacementStatus() != "LOCKED" for t in ends):
            fail("spine row at y %.3f lacks a locked tap at each end" % um(box.yMin()))
    if rows == 0:
        fail("no rows in the spine")

# SCAN
plain = [i for i in cells if i.getMaster().getName().startswith("DFF")]
if (args.scanned or args.stitched) and plain:
    fail("%d flops are not scan flops, %s first" % (len(plain), plain[0].getName()))


def is_scan_flop(inst):
    return inst.getMaster().findMTerm("SI") is not None and inst.getMaster().findMTerm("SE") is not None


def passes_signal(inst):
    return re.match(r"^(BUF|HB|CKBUF|INV|CKINV)", inst.getMaster().getName()) is not None


def signal_iterms(net):
    return [iterm for iterm in net.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def clock_port(net):
    while net is not None:
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [iterm.getInst() for iterm in signal_iterms(net) if iterm.isOutputSignal()]
        if not drivers:
            return None
        if drivers[0].getMaster().findMTerm("GCLK") is not None:
            net = drivers[0].findITerm("CLK").getNet()
        elif passes_signal(drivers[0]):
            net = [iterm for iterm in drivers[0].getITerms() if iterm.isInputSignal()][0].getNet()
        else:
            return None
    return None


def chain_sinks(net):
    """Scan inputs, block pins and scan_out ports that a net reaches through buffers and inverters."""
    found = []
    stack = [net]
    while stack:
        net = stack.pop()
        if net is None:
            continue
        found += [bterm for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in signal_iterms(net):
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if (inst.getMaster().isBlock() and pin.startswith("scan_in")) or (is_scan_flop(inst) and pin == "SI"):
                found.append(iterm)
            elif passes_signal(inst):
                stack.append([o for o in inst.getITerms() if o.isOutputSignal()][0].getNet())
    return found


if args.stitched:
    # A chain runs from scan_in[k] to scan_out[k] on one clock. Those that
    # enter a block are the partition's own and are checked there.
    scan_flops = [i for i in cells if is_scan_flop(i)]
    first_stage = re.compile(r"(^|\.)[^.]+\.stage1(\\\[\d+\\\])?_reg$")  # first flop of sync_2ff and reset_sync
    on_chain = {}
    lengths = {}
    inputs = sorted((b for b in block.getBTerms() if b.getName().startswith("scan_in[")),
                    key=lambda b: int(re.search(r"\[(\d+)\]", b.getName()).group(1)))
    for port in inputs:
        name = port.getName()
        net = port.getNet()
        members = []
        end = None
        while end is None:
            sinks = chain_sinks(net)
            if not sinks:
                fail("%s is open after %d flops" % (name, len(members)))
                break
            if len(sinks) > 1:
                fail("%s forks after %d flops" % (name, len(members)))
                break
            sink = sinks[0]
            if isinstance(sink, odb.dbBTerm) or sink.getInst().getMaster().isBlock():
                end = sink
                break
            inst = sink.getInst()
            if inst.getId() in on_chain:
                fail("%s: %s is already on %s" % (name, inst.getName(), on_chain[inst.getId()]))
                break
            on_chain[inst.getId()] = name
            members.append(inst)
            net = inst.findITerm("QN").getNet()
        if end is None or (members == [] and not isinstance(end, odb.dbBTerm)):
            continue
        if not members:
            fail("%s reaches %s through no flop" % (name, end.getName()))
            continue
        if not isinstance(end, odb.dbBTerm) or end.getName() != name.replace("scan_in", "scan_out"):
            fail("%s ends at %s" % (name, end.getName() if isinstance(end, odb.dbBTerm) else end.getInst().getName()))
        roots = {clock_port(inst.findITerm("CLK").getNet()) for inst in members}
        if len(roots) != 1:
            fail("%s crosses clock domains %s" % (name, sorted(str(root) for root in roots)))
        if first_stage.search(members[-1].getName()):
            fail("%s ends on the synchronizer first stage %s" % (name, members[-1].getName()))
        lengths.setdefault(min(str(root) for root in roots), []).append(len(members))
    off_chain = [i.getName() for i in scan_flops if i.getId() not in on_chain]
    if off_chain:
        fail("%d of %d scan flops on no chain, %s first" % (len(off_chain), len(scan_flops), off_chain[0]))
    for root, counts in sorted(lengths.items()):
        if max(counts) > 1.1 * min(counts):
            fail("chains on %s differ by more than 10%% (%d to %d flops)" % (root, min(counts), max(counts)))
        notes.append("%s chains %s" % (root, "/".join(str(count) for count in counts)))

# STAGE LOG AND FIGURES
if args.log:
    text = open(args.log).read()
    match = re.search(r"SDC BEGIN(.*?)SDC END", text, re.S)
    if match is None:
        fail("the constraints were not read")
    else:
        for line in match.group(1).splitlines():
            if "WARNING" in line or "ERROR" in line:
                fail("constraint: %s" % line.strip())


def arcless_scan_outs(names):
    """Top scan_out ports driven straight by a block pin that the block's timing model leaves without an arc."""
    models = {}
    for path in os.environ["MACRO_SS_LIBS"].split():
        text = open(path).read()
        cell = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)
        if cell:
            models[cell.group(1)] = text
    found = []
    for name in names:
        bterm = block.findBTerm(name)
        if bterm is None or not re.match(r"scan_out\[\d+\]$", name) or bterm.getNet() is None:
            continue
        drivers = [iterm for iterm in bterm.getNet().getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().isBlock():
            continue
        text = models.get(drivers[0].getInst().getMaster().getName(), "")
        start = text.find('pin("%s")' % drivers[0].getMTerm().getName())
        if start < 0:
            continue
        depth = 0
        for end in range(text.index("{", start), len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        if "timing" not in text[start:end]:
            found.append(name)
    return found


if args.report:
    figures = json.load(open(args.report))
    unconstrained = figures["unconstrained_endpoints"]
    if unconstrained and level == "pavia_tex":
        # A partition ties its scan_out pins until its chains are stitched, and
        # its timing model then has no arc to them, so the top's scan_out pins
        # that they drive have no arrival. These wait for the partition's
        # stitched view and are not counted here.
        listing = open(args.report.replace(".json", ".check_setup.rpt")).read()
        match = re.search(r"There are (\d+) unconstrained endpoints\.\n((?:[ \t]+\S+\n?)*)", listing)
        names = match.group(2).split() if match else []
        if len(names) != unconstrained:
            fail("the setup check lists %d unconstrained endpoints, the figures %d" % (len(names), unconstrained))
        waiting = arcless_scan_outs(names)
        if waiting:
            notes.append("%d scan_out pins wait for the partitions' stitched chains" % len(waiting))
        unconstrained -= len(waiting)
    if unconstrained:
        fail("%d unconstrained endpoints" % unconstrained)
    slvt_pct = 100.0 * figures["slvt_cells"] / max(figures["cells"], 1)
    if slvt_pct > float(os.environ["SLVT_MAX_PCT"]):
        fail("SLVT share %.1f%% over %s%%" % (slvt_pct, os.environ["SLVT_MAX_PCT"]))
    notes.append("SLVT %.1f%%" % slvt_pct)

for message in failures:
    print("FAIL %s: %s" % (level, message))
print("%s %s: %s" % ("FAIL" if failures else "PASS", level, ", ".join(notes)))
sys.exit(1 if failures else 0)

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

level = os.environ["LEVEL"]
out = os.environ["OUT_DIR"]

# Chains of each clock domain by scan port bit, as in the interface note,
# section Scan. The partition bits of the top pass to the blocks.
CHAINS = {
    "tex_desc": {"clk": [0, 1, 2, 3]},
    "tex_slice": {"clk": [0, 1, 2, 3]},
    "pavia_tex": {"clk": [20, 21], "reg_clk": [22]},
}[level]
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
# Both synchronizer modules (sync_2ff, reset_sync) name their first flop
# stage1, so the flattened first stage is INSTANCE.stage1_reg.
FIRST_STAGE = re.compile(r"(^|\.)[^.]+\.stage1(\\\[\d+\\\])?_reg$")
GRID_UM = 5.0                  # cell of the flop density estimate
ROW_UM = 0.27
TAIL = 2                       # end positions kept free of synchronizer flops
WINDOW = 40                    # positions searched by the untangling pass

tech = Tech()
design = Design(tech)
design.readDb(out + "/4_place.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
failures = []


def signal_iterms(net):
    return [iterm for iterm in net.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def driver_of(net):
    for iterm in signal_iterms(net):
        if iterm.isOutputSignal():
            return iterm
    return None


def single_input(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()][0]


def is_scan_flop(inst):
    master = inst.getMaster()
    return master.findMTerm("SI") is not None and master.findMTerm("SE") is not None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def port_centre(bterm):
    box = bterm.getBBox()
    return (box.xCenter() / dbu, box.yCenter() / dbu)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# CLOCK DOMAINS
# Each flop's clock net is traced back through buffers, inverters and clock
# gates to the input port that drives it.
root_of_net = {}


def clock_root(net):
    path = []
    root = None
    while net is not None:
        if net.getId() in root_of_net:
            root = root_of_net[net.getId()]
            break
        path.append(net.getId())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            root = ports[0]
            break
        driver = driver_of(net)
        if driver is None:
            break
        source = driver.getInst()
        name = source.getMaster().getName()
        if source.getMaster().findMTerm("GCLK") is not None:
            net = source.findITerm("CLK").getNet()
        elif BUFFER.match(name) or INVERTER.match(name):
            net = single_input(source).getNet()
        else:
            break
    for net_id in path:
        root_of_net[net_id] = root
    return root


flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
domains = {}
for inst in flops:
    root = clock_root(inst.findITerm("CLK").getNet())
    domains.setdefault(root, []).append(inst)
strays = {root: len(members) for root, members in domains.items() if root not in CHAINS}
if strays:
    failures.append("flops on clocks without chains: %s" % strays)


# SYNCHRONIZERS
# The second stage is found from the first: the flops whose D the first
# stage's output reaches through at most two gates.
def captured_by(inst, depth=2):
    found = set()
    nets = [inst.findITerm("QN").getNet()]
    for _ in range(depth + 1):
        following = []
        for net in nets:
            if net is None:
                continue
            for iterm in signal_iterms(net):
                if not iterm.isInputSignal():
                    continue
                sink = iterm.getInst()
                if is_scan_flop(sink):
                    if iterm.getMTerm().getName() == "D":
                        found.add(sink.getId())
                else:
                    following += [o.getNet() for o in sink.getITerms() if o.isOutputSignal()]
        nets = following
    return found


first_stages = {inst.getId() for inst in flops if FIRST_STAGE.search(inst.getName())}
synchronizer_flops = set(first_stages)
for inst in flops:
    if inst.getId() in first_stages:
        second = captured_by(inst)
        if not second:
            failures.append("synchronizer %s captures into no flop" % inst.getName())
        synchronizer_flops |= second

# Each clock of the top has its reset synchronizer, so a domain without one
# means that the first-stage names have changed.
if level == "pavia_tex":
    for root, members in domains.items():
        if not any(inst.getId() in first_stages for inst in members):
            failures.append("no synchronizer first stage found on %s" % root)


# ORDER
def serpentine(points, ascending, end_up):
    """Points (u, v, flop) in bands across u, the bands swept along v in turn."""
    if not points:
        return []
    # Bands are sqrt(1.5 / density) thick. Factors from 1 to 3 gave chain
    # wire within 2% of each other on the three levels once untangled.
    cells = {(int(u // GRID_UM), int(v // GRID_UM)) for u, v, _ in points}
    thickness = max(ROW_UM, math.sqrt(1.5 * len(cells) * GRID_UM * GRID_UM / len(points)))
    low = min(u for u, _, _ in points)
    bands = {}
    for point in points:
        bands.setdefault(int((point[0] - low) // thickness), []).append(point)
    keys = sorted(bands, reverse=not ascending)
    ups = [index % 2 == 0 for index in range(len(keys))]
    if end_up and not ups[-1]:
        ups = [not up for up in ups]
    order = []
    for key, up in zip(keys, ups):
        order += sorted(bands[key], key=lambda point: point[1], reverse=not up)
    return order


def hairpin(points, home):
    """A closed path out through the lower half of a lane and back through the upper, cut nearest home."""
    points = sorted(points, key=lambda point: point[1])
    half = len(points) // 2
    out_half = serpentine(points[:half], True, True)
    back_half = serpentine(points[half:], False, False)
    loop = [point[2] for point in out_half + back_half]
    if len(loop) < 2:
        return loop
    best = None
    for index in range(len(loop)):
        last, first = loop[index - 1], loop[index]
        cost = distance(home, position[first]) + distance(position[last], home) - distance(position[last], position[first])
        if best is None or cost < best[0]:
            best = (cost, index)
    return loop[best[1]:] + loop[:best[1]]


def untangle(order, home):
    """Reverses stretches of the chain where that shortens it, within a window of positions."""
    points = [home] + [position[flop] for flop in order] + [home]
    changed = True
    while changed:
        changed = False
        for first in range(len(points) - 2):
            a, b = points[first], points[first + 1]
            for last in range(first + 2, min(first + WINDOW, len(points) - 1)):
                c, d = points[last], points[last + 1]
                if distance(a, c) + distance(b, d) < distance(a, b) + distance(c, d) - 1e-6:
                    points[first + 1:last + 1] = points[first + 1:last + 1][::-1]
                    order[first:last] = order[first:last][::-1]
                    b = points[first + 1]
                    changed = True
    return order


position = {inst.getId(): centre(inst) for inst in flops}
inst_of = {inst.getId(): inst for inst in flops}
ports_in = {}
ports_out = {}
for bterm in block.getBTerms():
    match = re.match(r"scan_(in|out)\[(\d+)\]$", bterm.getName())
    if match:
        (ports_in if match.group(1) == "in" else ports_out)[int(match.group(2))] = bterm

chains = []
for root, bits in CHAINS.items():
    members = domains.get(root, [])
    if len(members) < len(bits):
        failures.append("%s has %d flops for %d chains" % (root, len(members), len(bits)))
        continue
    pins = [port_centre(ports_in[bit]) for bit in bits] + [port_centre(ports_out[bit]) for bit in bits]
    home = (sum(pin[0] for pin in pins) / len(pins), sum(pin[1] for pin in pins) / len(pins))

    # Lanes run along the domain's long side, one a chain, equal in count.
    # The along axis counts from the end nearer the scan pins.
    xs = [position[inst.getId()][0] for inst in members]
    ys = [position[inst.getId()][1] for inst in members]
    axis = 1 if max(ys) - min(ys) >= max(xs) - min(xs) else 0
    low = min(ys) if axis else min(xs)
    high = max(ys) if axis else max(xs)
    sign = -1 if abs(home[axis] - high) < abs(home[axis] - low) else 1
    points = sorted(((sign * position[inst.getId()][axis], position[inst.getId()][1 - axis], inst.getId()) for inst in members),
                    key=lambda point: point[1])
    if level == "pavia_tex":
        # The top's flops stand in the strips and the spine, so lanes side by
        # side would run from strip to strip around the blocks. Its lanes are
        # stacked along the long side in the order of their scan pins instead,
        # and each chain starts and ends at its own pins.
        bits = sorted(bits, key=lambda bit: port_centre(ports_in[bit])[axis])
        points.sort(key=lambda point: sign * point[0])
    for index, bit in enumerate(bits):
        lane = points[index * len(points) // len(bits):(index + 1) * len(points) // len(bits)]
        if level == "pavia_tex":
            ends = (port_centre(ports_in[bit]), port_centre(ports_out[bit]))
            home = ((ends[0][0] + ends[1][0]) / 2, (ends[0][1] + ends[1][1]) / 2)
            along = [sign * point[0] for point in lane]
            turn = -1 if abs(home[axis] - max(along)) < abs(home[axis] - min(along)) else 1
            lane = [(turn * sign * u, v, flop) for u, v, flop in lane]
        order = untangle(hairpin(lane, home), home)

        # Synchronizer flops lead the chain, away from its scan_out end.
        order = [flop for flop in order if flop in synchronizer_flops] + [flop for flop in order if flop not in synchronizer_flops]
        chains.append((root, bit, order))


# STITCH
def release(net, port):
    """Removes a net left without loads and the constant that drove it."""
    while net is not None:
        if net.getBTerms() or any(iterm.isInputSignal() for iterm in signal_iterms(net)):
            return
        driver = driver_of(net)
        source = driver.getInst() if driver is not None else None
        upstream = None
        if source is not None:
            name = source.getMaster().getName()
            if BUFFER.match(name) or INVERTER.match(name):
                upstream = single_input(source).getNet()
            elif source.getMaster().getType() not in ("CORE_TIELOW", "CORE_TIEHIGH"):
                failures.append("%s was driven by %s, not by a constant" % (port, source.getName()))
                return
            odb.dbInst_destroy(source)
        odb.dbNet_destroy(net)
        net = upstream


# Placement marks the tie net dont-touch, which would stop its loads from
# moving.
tie_net = block.findNet("scan_tie_lo")
if tie_net is not None:
    tie_net.setDoNotTouch(False)
if not failures:
    for root, bit, order in chains:
        port = ports_in[bit]
        net = port.getNet()
        if net is None:
            net = odb.dbNet_create(block, port.getName())
            port.connect(net)
        elif signal_iterms(net):
            failures.append("%s already drives %s" % (port.getName(), signal_iterms(net)[0].getInst().getName()))
            continue
        for flop in order:
            inst = inst_of[flop]
            scan_input = inst.findITerm("SI")
            scan_input.disconnect()
            scan_input.connect(net)
            output = inst.findITerm("QN")
            net = output.getNet()
            if net is None:
                net = odb.dbNet_create(block, inst.getName() + "_scan")
                output.connect(net)
        port = ports_out[bit]
        old = port.getNet()
        port.disconnect()
        port.connect(net)
        release(old, port.getName())
    release(tie_net, "scan_tie_lo")


# VERIFY
# The chains are traced again from the database, not from the order above.
def scan_sinks(net):
    found = []
    stack = [net]
    while stack:
        net = stack.pop()
        found += [bterm for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in signal_iterms(net):
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            if is_scan_flop(inst) and iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif BUFFER.match(name) or INVERTER.match(name):
                output = [o for o in inst.getITerms() if o.isOutputSignal()][0].getNet()
                if output is not None:
                    stack.append(output)
    return found


seen = set()
total_length = 0.0
for root, bit, _ in chains if not failures else []:
    source = ports_in[bit]
    where = port_centre(source)
    net = source.getNet()
    members = []
    wire = 0.0
    end = None
    while end is None:
        sinks = scan_sinks(net)
        if len(sinks) != 1:
            failures.append("%s %s after %d flops" % (source.getName(), "forks" if sinks else "is open", len(members)))
            break
        sink = sinks[0]
        if isinstance(sink, odb.dbBTerm):
            end = sink
            wire += distance(where, port_centre(sink))
            break
        if sink.getId() in seen:
            failures.append("%s: %s is on two chains" % (source.getName(), sink.getName()))
            break
        seen.add(sink.getId())
        members.append(sink)
        wire += distance(where, position[sink.getId()])
        where = position[sink.getId()]
        net = sink.findITerm("QN").getNet()
    if end is None:
        continue
    if end.getName() != "scan_out[%d]" % bit:
        failures.append("%s ends at %s" % (source.getName(), end.getName()))
    crossing = [inst.getName() for inst in members if clock_root(inst.findITerm("CLK").getNet()) != root]
    if crossing:
        failures.append("%s on %s holds %d flops of another domain (%s)" % (source.getName(), root, len(crossing), crossing[0]))
    if members[-1].getId() in first_stages:
        failures.append("%s ends on the synchronizer first stage %s" % (source.getName(), members[-1].getName()))
    tail = [inst.getName() for inst in members[-TAIL:] if inst.getId() in synchronizer_flops]
    if tail:
        failures.append("%s has synchronizer flops at its end (%s)" % (source.getName(), " ".join(tail)))
    total_length += wire
    print("chain %s %s: %d flops, first %s, last %s, %.0f um" % (source.getName(), root, len(members), members[0].getName(),
                                                               members[-1].getName(), wire))

tied = block.findNet("scan_tie_lo")
if tied is not None and not failures:
    failures.append("%d scan flops left on the tie" % len([i for i in signal_iterms(tied) if i.isInputSignal()]))
missing = [inst.getName() for inst in flops if inst.getId() not in seen]
if missing and not failures:
    failures.append("%d scan flops on no chain (%s)" % (len(missing), missing[0]))

for message in failures:
    print("FAIL scan stitch %s: %s" % (level, message))
if failures:
    sys.exit(1)
lengths = sorted(len(order) for _, _, order in chains)
print("scan stitch %s: %d flops in %d chains of %d to %d, %d synchronizers, %.0f um of chain wire"
      % (level, len(flops), len(chains), lengths[0], lengths[-1], len(first_stages), total_length))
design.writeDb(out + "/4_stitch.odb")

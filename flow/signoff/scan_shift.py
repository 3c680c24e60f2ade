import argparse
import os
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--top", required=True, help="module of the level")
parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then its partitions'")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--models", nargs="+", required=True, help="the kit's Verilog cell models")
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()

# Seen to fail on tests/signoff/scan/broken.v (a chain forks), gated.v (the
# clock gate stops in shift mode, 64 of 64 bits wrong), unstitched.v (SI
# tied) and on the synthesized and placed netlists, whose chains are not
# stitched yet.

# The kit models the RVT flavour only, and every flavour is simulated on it.
MODEL_FLAVOUR = "R"
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
PERIOD_NS = 10
# The kit's flop models switch with no delay, like the gates of the clock
# tree, so a flop twelve buffers deeper took its neighbour's new value in the
# same edge (tests/signoff/scan/deep_clock.v lost half its bits). Each flop
# output gets 10 ps, which orders the edges.
FLOP_DELAY_NS = 0.01


class Failure(Exception):
    pass


def kind(inst):
    name = inst.getMaster().getName()
    if BUFFER.match(name):
        return "buffer"
    if INVERTER.match(name):
        return "inverter"
    return "other"


def is_scan_flop(master):
    return master.findMTerm("SI") is not None and master.findMTerm("SE") is not None


def flop_output(inst):
    for pin, inverts in (("QN", True), ("Q", False)):
        iterm = inst.findITerm(pin)
        if iterm is not None:
            return iterm, inverts
    raise Failure("%s has neither Q nor QN" % inst.getName())


def signal_iterms(net):
    return [iterm for iterm in net.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def fan_out(net, wanted):
    """(sink, inversions) reached from a net through buffers and inverters.

    wanted(iterm) says whether a load is a sink; scan_out ports are sinks too.
    """
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append((bterm, inversions))
        for iterm in signal_iterms(net):
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if wanted(iterm):
                found.append((iterm, inversions))
            elif kind(inst) in ("buffer", "inverter"):
                output = [i for i in inst.getITerms() if i.isOutputSignal()][0]
                stack.append((output.getNet(), inversions + (kind(inst) == "inverter")))
    return found


def label(item):
    return item.getName() if isinstance(item, odb.dbBTerm) else item.getInst().getName()


def driver_of(net):
    for iterm in signal_iterms(net):
        if iterm.isOutputSignal():
            return iterm
    return None


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


# TRACE
def trace(block):
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst.getMaster())]
    if not flops:
        raise Failure("no scan flop in the netlist: the chains are not stitched")

    failures = []
    tied = 0
    for inst in flops:
        net = inst.findITerm("SI").getNet()
        driver = driver_of(net) if net is not None else None
        from_port = net is not None and any(b.getIoType() == "INPUT" for b in net.getBTerms())
        if not from_port and (driver is None or driver.getInst().getMaster().getType() in ("CORE_TIELOW", "CORE_TIEHIGH")):
            tied += 1
    if tied:
        raise Failure("%d of %d scan flops have SI tied or undriven: the chains are not stitched" % (tied, len(flops)))

    # Every SE on scan_en, not inverted.
    enable = block.findBTerm("scan_en")
    if enable is None or enable.getNet() is None:
        raise Failure("no scan_en port")
    enabled = {iterm.getInst().getId() for iterm, inversions in
               fan_out(enable.getNet(), lambda i: i.getMTerm().getName() == "SE") if inversions % 2 == 0}
    off = [inst.getName() for inst in flops if inst.getId() not in enabled]
    if off:
        failures.append("%d scan flops have SE off scan_en (%s)" % (len(off), off[0]))

    def is_scan_input(iterm):
        return iterm.getMTerm().getName() == "SI" and is_scan_flop(iterm.getInst().getMaster())

    chains = []
    placed = {}
    inputs = sorted((b for b in block.getBTerms() if b.getName().startswith("scan_in")), key=lambda b: bit_index(b.getName()))
    if not inputs:
        raise Failure("no scan_in port")
    for port in inputs:
        net = port.getNet()
        length = 0
        inversions = 0
        end = None
        while end is None:
            sinks = fan_out(net, is_scan_input)
            if len(sinks) != 1:
                names = " ".join(label(sink) for sink, _ in sinks[:3])
                failures.append("%s: %d scan sinks after %d flops (%s)" % (port.getName(), len(sinks), length, names))
                break
            sink, more = sinks[0]
            inversions += more
            if isinstance(sink, odb.dbBTerm):
                end = sink
                break
            inst = sink.getInst()
            if inst.getId() in placed:
                failures.append("%s: %s is already in %s" % (port.getName(), inst.getName(), placed[inst.getId()]))
                break
            placed[inst.getId()] = port.getName()
            length += 1
            output, inverts = flop_output(inst)
            inversions += inverts
            net = output.getNet()
        if end is not None and length == 0:
            failures.append("%s reaches %s through no flop" % (port.getName(), end.getName()))
        elif end is not None:
            chains.append((port.getName(), end.getName(), length, inversions % 2))
    missing = [inst.getName() for inst in flops if inst.getId() not in placed]
    if missing:
        failures.append("%d scan flops are in no chain (%s)" % (len(missing), missing[0]))
    if failures:
        raise Failure("; ".join(failures))
    return chains, len(flops)


def clock_ports(block):
    """Ports that clock the flops, traced back through buffers, inverters and clock gates."""
    ports = set()
    seen = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        clock = inst.findITerm("CLK")
        if clock is None or master.findMTerm("GCLK") is not None:
            continue
        net = clock.getNet()
        while net is not None and net.getId() not in seen:
            seen.add(net.getId())
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    ports.add(bterm.getName())
            driver = driver_of(net)
            if driver is None:
                break
            source = driver.getInst()
            if kind(source) in ("buffer", "inverter"):
                net = [i for i in source.getITerms() if i.isInputSignal()][0].getNet()
            elif source.getMaster().findMTerm("GCLK") is not None:
                net = source.findITerm("CLK").getNet()
            else:
                break
    return ports


# SIMULATION FILES
def port_groups(pins):
    """{name: (direction, width)} from bit-blasted pin names."""
    groups = {}
    for name, direction in pins:
        base = re.sub(r"\[\d+\]$", "", name)
        width = bit_index(name) + 1 if base != name else 0
        old = groups.get(base, (direction, 0))
        groups[base] = (direction, max(old[1], width))
    return groups


def declarations(groups):
    lines = []
    for name, (direction, width) in groups.items():
        size = "[%d:0] " % (width - 1) if width else ""
        lines.append("  %s %s%s;" % (direction.lower(), size, name))
    return lines


def cell_wrappers(masters):
    """A module for each cell of the netlist on the kit's RVT model, under the name NAME_shift."""
    text = ["`timescale 1ns/1ps"]
    for master in masters:
        pins = [(m.getName(), m.getIoType()) for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND")]
        name = master.getName()
        text.append("module %s_shift (%s);" % (name, ", ".join(p for p, _ in pins)))
        text += declarations(port_groups(pins))
        if pins:
            base, _ = CELL_NAME.match(name).groups()
            flop = master.findMTerm("CLK") is not None and master.findMTerm("GCLK") is None
            connections = []
            for pin, direction in pins:
                if flop and direction == "OUTPUT":
                    text.append("  wire %s_model;" % pin)
                    text.append("  assign #%g %s = %s_model;" % (FLOP_DELAY_NS, pin, pin))
                    connections.append(".%s(%s_model)" % (pin, pin))
                else:
                    connections.append(".%s(%s)" % (pin, pin))
            text.append("  %s_ASAP7_75t_%s model (%s);" % (base, MODEL_FLAVOUR, ", ".join(connections)))
        text.append("endmodule")
    return "\n".join(text) + "\n"


def macro_stubs(masters):
    """Ports only: in shift mode no memory output reaches a chain."""
    text = ["`timescale 1ns/1ps"]
    for master in masters:
        pins = [(m.getName(), m.getIoType()) for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND")]
        groups = port_groups(pins)
        text.append("module %s (%s);" % (master.getName(), ", ".join(groups)))
        text += declarations(groups)
        text.append("endmodule")
    return "\n".join(text) + "\n"


def bench(block, chains, clocks):
    groups = port_groups([(b.getName(), b.getIoType()) for b in block.getBTerms()
                          if b.getSigType() not in ("POWER", "GROUND")])
    longest = max(length for _, _, length, _ in chains)
    cycles = longest + 64
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;", "  reg clock = 0;", "  integer cycle;"]
    connections = []
    for name, (direction, width) in groups.items():
        size = "[%d:0] " % (width - 1) if width else ""
        if name in clocks:
            connections.append(".%s(clock)" % name)
        elif direction == "INPUT":
            value = "1" if name == "scan_en" else "0"
            lines.append("  reg %s%s = %s;" % (size, name, "{%d{1'b%s}}" % (max(width, 1), value)))
            connections.append(".%s(%s)" % (name, name))
        else:
            lines.append("  wire %s%s;" % (size, name))
            connections.append(".%s(%s)" % (name, name))
    lines.append("  %s dut (%s);" % (args.top, ", ".join(connections)))
    lines.append("  always #%g clock = ~clock;" % (PERIOD_NS / 2))

    # CHAIN MODELS
    # Each chain's input is a 32-bit LFSR of its own seed; a shift register
    # of the chain's length gives the bit due at scan_out.
    for index, (source, sink, length, inverted) in enumerate(chains):
        lines.append("  reg [%d:0] model%d = 0;" % (length - 1, index))
        lines.append("  reg [31:0] lfsr%d = 32'h%08x;" % (index, 0x1234567 * (index + 1) & 0xFFFFFFFF | 1))
        lines.append("  integer errors%d = 0;" % index)
        lines.append("  integer compared%d = 0;" % index)
        shifted = "%s" % source if length == 1 else "{model%d[%d:0], %s}" % (index, length - 2, source)
        lines.append("  always @(posedge clock) model%d <= %s;" % (index, shifted))

    lines.append("  initial begin")
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    lines.append("      @(negedge clock);")
    for index, (source, sink, length, inverted) in enumerate(chains):
        lines.append("      if (cycle >= %d) begin" % length)
        lines.append("        compared%d = compared%d + 1;" % (index, index))
        lines.append("        if (%s !== (model%d[%d] ^ 1'b%d)) errors%d = errors%d + 1;"
                     % (sink, index, length - 1, inverted, index, index))
        lines.append("      end")
        lines.append("      lfsr%d = {lfsr%d[30:0], lfsr%d[31] ^ lfsr%d[21] ^ lfsr%d[1] ^ lfsr%d[0]};"
                     % ((index,) * 6))
        lines.append("      %s = lfsr%d[0];" % (source, index))
    lines.append("    end")
    for index, (source, sink, length, inverted) in enumerate(chains):
        lines.append('    $display("CHAIN %s %s flops %d inverted %d compared %%0d errors %%0d", compared%d, errors%d);'
                     % (source, sink, length, inverted, index, index))
    lines.append('    $display("BENCH END");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def simulate(block, chains):
    os.makedirs(args.work, exist_ok=True)
    masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}
    cells = [m for name, m in sorted(masters.items()) if CELL_NAME.match(name)]
    macros = [m for name, m in sorted(masters.items()) if m.isBlock()]
    clocks = clock_ports(block)
    if not clocks:
        raise Failure("no port clocks the flops")

    files = []
    for name, text in (("cells.v", cell_wrappers(cells)), ("macros.v", macro_stubs(macros))):
        path = os.path.join(args.work, name)
        with open(path, "w") as out:
            out.write(text)
        files.append(path)
    for index, netlist in enumerate(args.netlist):
        with open(netlist) as source:
            text = re.sub(r"^(\s*)(\w+_ASAP7_75t_(?:R|L|SL))(\s)", r"\1\2_shift\3", source.read(), flags=re.M)
        path = os.path.join(args.work, "netlist%d.v" % index)
        with open(path, "w") as out:
            out.write(text)
        files.append(path)
    path = os.path.join(args.work, "bench.v")
    with open(path, "w") as out:
        out.write(bench(block, chains, clocks))
    files.append(path)

    program = os.path.join(args.work, "bench.vvp")
    log = os.path.join(args.work, "simulation.log")
    with open(log, "w") as out:
        subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_bench", "-o", program] + files + args.models,
                       stdout=out, stderr=subprocess.STDOUT, check=True, timeout=args.timeout)
        subprocess.run(["vvp", "-n", program], stdout=out, stderr=subprocess.STDOUT, check=True, timeout=args.timeout)
    with open(log) as source:
        text = source.read()
    if "BENCH END" not in text:
        raise Failure("the simulation ended early, see %s" % log)
    results = re.findall(r"^CHAIN (\S+) (\S+) flops (\d+) inverted (\d) compared (\d+) errors (\d+)$", text, re.M)
    if len(results) != len(chains):
        raise Failure("%d of %d chains reported, see %s" % (len(results), len(chains), log))
    failures = []
    for source, sink, length, inverted, compared, errors in results:
        if int(compared) == 0 or int(errors):
            failures.append("%s to %s: %s of %s bits wrong" % (source, sink, errors, compared))
    return failures


def main():
    figure = "-"
    try:
        for path in args.netlist + args.lef + args.models:
            if not os.path.isfile(path):
                raise Failure("missing %s" % path)
        tech = Tech()
        for lef in args.lef:
            tech.readLef(lef)
        design = Design(tech)
        for netlist in args.netlist:
            design.readVerilog(netlist)
        design.link(args.top)
        block = design.getBlock()
        chains, flops = trace(block)
        longest = max(length for _, _, length, _ in chains)
        figure = "%s %d chains, %d flops, longest %d" % (args.level, len(chains), flops, longest)
        failures = simulate(block, chains)
    except (Failure, subprocess.SubprocessError, OSError) as error:
        failures = [str(error)]
    if failures:
        print("CHECK scan_shift FAIL %s (%s)" % (figure, "; ".join(failures)))
        sys.exit(1)
    print("CHECK scan_shift PASS %s" % figure)


main()

#!/usr/bin/env python3
import argparse
from pathlib import Path

FLOP = "SDFHx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
CLOCK_BUFFER = "BUFx12f_ASAP7_75t_R"
INVERTER = "INVx2_ASAP7_75t_R"
TIE = "TIELOx1_ASAP7_75t_R"


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports  # (direction, name)
        self.cells = []  # (master, instance, {pin: net})
        self.wires = set()

    def add(self, master, instance, pins):
        self.cells.append((master, instance, pins))
        port_names = {name for _, name in self.ports}
        self.wires.update(net for net in pins.values() if net not in port_names)

    def verilog(self):
        lines = ["module %s (%s);" % (self.name, ", ".join(name for _, name in self.ports))]
        lines += ["  %s %s;" % (direction, name) for direction, name in self.ports]
        lines += ["  wire %s;" % net for net in sorted(self.wires)]
        for master, instance, pins in self.cells:
            connections = ", ".join(".%s(%s)" % (pin, net) for pin, net in pins.items())
            lines.append("  %s %s (%s);" % (master, instance, connections))
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def spef(self, dropped=None):
        """Every net gets 0.5 fF a pin and 10 ohm from its driver to each load."""
        outputs = {"QN", "Y", "L", "H", "q"}
        port_direction = {name: direction for direction, name in self.ports}
        nets = {}
        for name, direction in port_direction.items():
            nets.setdefault(name, []).append(("*P %s" % name, "I" if direction == "input" else "O", name))
        for master, instance, pins in self.cells:
            for pin, net in pins.items():
                kind = "O" if pin in outputs else "I"
                nets.setdefault(net, []).append(("*I %s:%s" % (instance, pin), kind, "%s:%s" % (instance, pin)))
        lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "%s"' % self.name, '*DATE "0"', '*VENDOR "0"',
                 '*PROGRAM "0"', '*VERSION "0"', '*DESIGN_FLOW "0"', "*DIVIDER /", "*DELIMITER :",
                 "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
        for net, pins in sorted(nets.items()):
            drivers = [p for p in pins if p[1] == "I" and p[0].startswith("*P")] + \
                      [p for p in pins if p[1] == "O" and p[0].startswith("*I")]
            if not drivers or len(pins) < 2 or net == dropped:
                continue
            driver = drivers[0]
            loads = [p for p in pins if p is not driver]
            lines.append("*D_NET %s %.3f" % (net, 0.5 * len(pins)))
            lines.append("*CONN")
            lines += ["%s %s" % (p[0], p[1]) for p in pins]
            lines.append("*CAP")
            lines += ["%d %s %.3f" % (i + 1, p[2], 0.5) for i, p in enumerate(pins)]
            lines.append("*RES")
            lines += ["%d %s %s 10" % (i + 1, driver[2], p[2]) for i, p in enumerate(loads)]
            lines += ["*END", ""]
        return "\n".join(lines)


def flop(module, name, clock, data, output):
    module.add(FLOP, name, {"CLK": clock, "D": data, "SE": "scan_en", "SI": "tie_lo", "QN": output})


def build(skewed):
    part = Module("mini_part", [("input", "clk"), ("input", "scan_en"), ("input", "d"), ("output", "q")])
    part.add(TIE, "u_tie", {"L": "tie_lo"})

    # PARTITION CLOCK
    # The skewed case reaches its even flops through fourteen small buffers, so
    # every odd flop launches into a later clock.
    part.add(CLOCK_BUFFER, "u_clock", {"A": "clk", "Y": "clock_near"})
    late = "clock_near"
    if skewed:
        for stage in range(14):
            part.add(BUFFER, "u_delay%d" % stage, {"A": late, "Y": "clock_delay%d" % stage})
            late = "clock_delay%d" % stage
    data = "d"
    for index in range(16 if skewed else 8):
        flop(part, "p%d" % index, late if index % 2 == 0 else "clock_near", data, "p%d_qn" % index)
        data = "p%d_qn" % index
    part.add(BUFFER, "u_out", {"A": data, "Y": "q"})

    # UNLOADED DRIVERS
    # An inverter with its output open, as the clock tree leaves its clkload
    # cells, and a buffer whose net has no load, as an unread memory bit. The
    # skewed case goes without them, so that the figures recorded for it hold.
    if not skewed:
        part.add(INVERTER, "clkload0", {"A": "clock_near"})
        part.add(BUFFER, "u_spare", {"A": "p0_qn", "Y": "spare"})

    top = Module("mini_top", [("input", "clk"), ("input", "scan_en"), ("input", "din"), ("output", "dout")])
    top.add(TIE, "u_tie", {"L": "tie_lo"})

    # TOP CLOCK
    # The skewed case drives forty flops straight from the clock port.
    count = 40 if skewed else 8
    clock = "clk"
    if not skewed:
        top.add(CLOCK_BUFFER, "u_clock", {"A": "clk", "Y": "clock_top"})
        clock = "clock_top"
    data = "din"
    for index in range(count):
        flop(top, "t%d" % index, clock, data, "t%d_qn" % index)
        data = "t%d_qn" % index
    top.add("mini_part", "u_part", {"clk": "clk", "scan_en": "scan_en", "d": data, "q": "part_q"})
    top.add(BUFFER, "u_out", {"A": "part_q", "Y": "dout"})
    return top, part


SDC = """create_clock -name clk -period 943 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_input_delay -clock clk 100 [get_ports din]
set_output_delay -clock clk 100 [get_ports dout]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
"""


def main():
    parser = argparse.ArgumentParser(description="two-level netlist, parasitics and constraints for the flat timing checks")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--skewed", action="store_true")
    parser.add_argument("--drop-net", help="net left out of the SPEF of its module")
    args = parser.parse_args()
    args.folder.mkdir(parents=True, exist_ok=True)
    top, part = build(args.skewed)
    for module in (top, part):
        (args.folder / (module.name + ".v")).write_text(module.verilog())
        (args.folder / (module.name + ".spef")).write_text(module.spef(args.drop_net))
    (args.folder / "mini.sdc").write_text(SDC)


if __name__ == "__main__":
    main()

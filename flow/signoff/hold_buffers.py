import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_cells

# Seen to fail on the database of tests/signoff/hold_case.tcl (15.70%).
LIMIT_PCT = 10.0
# repair_timing -hold names each buffer it inserts holdN, under the instance
# path of the load's module where the netlist keeps one.
HOLD_NAME = re.compile(r"(^|/)hold\d+$")

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--level", required=True)
args = parser.parse_args()


def check():
    block = layout_cells.open_block(args.db)
    dbu = block.getDbUnitsPerMicron()
    cell_area = 0.0
    hold_area = 0.0
    holds = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if layout_cells.kind(master) != "logic":
            continue
        area = layout_cells.area_um2(master, dbu)
        cell_area += area
        if HOLD_NAME.search(inst.getName()):
            hold_area += area
            holds += 1
    if cell_area == 0:
        return ["no logic cell"], "-"
    share = 100.0 * hold_area / cell_area
    figure = "%s %.2f%% (%d hold buffers, %.1f of %.1f um2)" % (args.level, share, holds, hold_area, cell_area)
    failures = ["over %.0f%%" % LIMIT_PCT] if share >= LIMIT_PCT else []
    return failures, figure


layout_cells.run("hold_buffers", check)

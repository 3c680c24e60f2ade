import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_cells

# Seen to fail on crowded.odb of tests/signoff/outline_case.py (100%).
LIMIT_PCT = 35.0
SLVT_SUFFIX = "_SL"

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--level", required=True)
args = parser.parse_args()


def check():
    block = layout_cells.open_block(args.db)
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if layout_cells.kind(master) != "logic":
            continue
        cells += 1
        if master.getName().endswith(SLVT_SUFFIX):
            slvt += 1
    if cells == 0:
        return ["no logic cell"], "-"
    share = 100.0 * slvt / cells
    figure = "%s %.2f%% (%d of %d cells)" % (args.level, share, slvt, cells)
    failures = ["over %.0f%%" % LIMIT_PCT] if share > LIMIT_PCT else []
    return failures, figure


layout_cells.run("slvt_cells", check)

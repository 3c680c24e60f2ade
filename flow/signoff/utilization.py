import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_cells

# Seen to fail on crowded.odb (63.01%) and square_top.odb (a 15 um channel,
# 1:1) of tests/signoff/outline_case.py.

# Standard cells and taps plus macros over the core, fill and decap left out.
# The floorplan rounds the core up to whole rows and sites, which only lowers
# the figure, so the targets take no tolerance.
UTILIZATION_PCT = {"tex_slice": 54.0, "tex_desc": 52.0}
UTILIZATION_TOLERANCE_PCT = 0.0

# Blocks are placed on a 0.192 um grid, so a 10 um channel can read 10.19.
CHANNEL_UM = 10.0
CHANNEL_TOLERANCE_UM = 0.2
ASPECT = 1.4
ASPECT_TOLERANCE = 0.1
PARTITIONS = 5

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--level", required=True)
args = parser.parse_args()


def utilization(block):
    dbu = block.getDbUnitsPerMicron()
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if layout_cells.kind(master) != "fill":
            used += layout_cells.area_um2(master, dbu)
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    if core_area == 0:
        raise RuntimeError("the core is empty")
    return 100.0 * used / core_area


def channels(block):
    """Gaps between facing blocks with no third block between them, in um."""
    dbu = block.getDbUnitsPerMicron()
    boxes = [(inst.getName(), inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    found = []
    for index, (name, box) in enumerate(boxes):
        for other, near in boxes[index + 1:]:
            for horizontal in (True, False):
                if horizontal:
                    low, high = max(box.yMin(), near.yMin()), min(box.yMax(), near.yMax())
                    left, right = sorted([box, near], key=lambda b: b.xMin())
                    gap = (left.xMax(), low, right.xMin(), high)
                else:
                    low, high = max(box.xMin(), near.xMin()), min(box.xMax(), near.xMax())
                    under, over = sorted([box, near], key=lambda b: b.yMin())
                    gap = (low, under.yMax(), high, over.yMin())
                if high <= low:
                    continue
                x1, y1, x2, y2 = gap
                between = [third for third, b in boxes if third not in (name, other)
                           and b.xMin() < x2 and b.xMax() > x1 and b.yMin() < y2 and b.yMax() > y1]
                if between:
                    continue
                width = (x2 - x1 if horizontal else y2 - y1) / dbu
                found.append((width, name, other))
    return len(boxes), found


def main():
    results = []
    try:
        block = layout_cells.open_block(args.db)
        if args.level in UTILIZATION_PCT:
            limit = UTILIZATION_PCT[args.level]
            value = utilization(block)
            failures = ["over %.1f%%" % limit] if value > limit + UTILIZATION_TOLERANCE_PCT else []
            results.append(("utilization", failures, "%s %.2f%%" % (args.level, value)))
        else:
            count, gaps = channels(block)
            failures = []
            if count != PARTITIONS:
                failures.append("%d partitions placed, %d expected" % (count, PARTITIONS))
            if not gaps:
                failures.append("no channel between partitions")
            for width, name, other in gaps:
                if width < 0:
                    failures.append("%s overlaps %s" % (name, other))
                elif width > CHANNEL_UM + CHANNEL_TOLERANCE_UM:
                    failures.append("%.2f um between %s and %s" % (width, name, other))
            widest = max((gap[0] for gap in gaps), default=float("nan"))
            results.append(("channels", failures, "%d channels, widest %.2f um" % (len(gaps), widest)))

            dbu = block.getDbUnitsPerMicron()
            die = block.getDieArea()
            width, height = die.dx() / dbu, die.dy() / dbu
            aspect = height / width if width else float("inf")
            failures = []
            if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
                failures.append("height over width not %.1f, long side north-south" % ASPECT)
            results.append(("outline", failures, "%.1f um wide, %.1f um high, %.3f:1" % (width, height, aspect)))
    except Exception as error:
        results.append(("utilization" if args.level in UTILIZATION_PCT else "outline", [str(error)], "-"))
    status = 0
    for name, failures, figure in results:
        status |= layout_cells.verdict(name, failures, figure)
    sys.exit(status)


main()

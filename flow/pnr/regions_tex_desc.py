import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from levels import slice_windows  # noqa: E402

out = os.environ["OUT_DIR"]
WIDTH_UM = 22.0                # from the east edge of the core
AREA_FACTOR = 3.0              # area given to a window over its cells' area
MIN_HEIGHT_UM = 20.0
WINDOW = re.compile(r"^u_scheduler\.g_window\\?\[(\d+)\\?\]\.u_window\.")

tech = Tech()
design = Design(tech)
design.readDb(out + "/3_scan.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# REQUEST WINDOWS AND COALESCER
# Each request window's line registers, grant and crossbar drive its own
# request pins within the cycle, so its cells stand in a box beside the middle
# of those pins. Placed freely, window 0 sat 180 to 200 um from its pins, and
# global placement diverged with the windows as placement regions. The cells
# are laid in the box row by row in name order, which keeps each slot's bits
# together, with even gaps for the buffers that repair adds, and are fixed
# until legalization (place_tex_desc.tcl).
members = {}
for inst in block.getInsts():
    match = WINDOW.match(inst.getName())
    if match:
        members.setdefault(int(match.group(1)), []).append(inst)
if sorted(members) != [0, 1, 2, 3]:
    sys.exit("regions: request windows found: %s" % sorted(members))

core = block.getCoreArea()
rows = sorted(block.getRows(), key=lambda row: row.getOrigin()[1])
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()
fixed = [inst for inst in block.getInsts() if inst.isPlaced()]


def width(inst):
    return inst.getMaster().getWidth()


def free_spans(row, x0, x1):
    """Site ranges of a row between x0 and x1 that no placed cell takes."""
    y = row.getOrigin()[1]
    taken = []
    for inst in fixed:
        box = inst.getBBox()
        if box.yMin() < y + row_height and box.yMax() > y and box.xMin() < x1 and box.xMax() > x0:
            taken.append((box.xMin(), box.xMax()))
    spans = []
    start = x0
    for low, high in sorted(taken):
        if low > start:
            spans.append((start, low))
        start = max(start, high)
    if start < x1:
        spans.append((start, x1))
    return spans


def lay_out(name, cells, x0, x1, middle, box_height):
    """Lays the cells row by row in the box, each followed by an even gap, and fixes them."""
    cells = sorted(cells, key=lambda inst: inst.getName())
    box_rows = [row for row in rows
                if (middle - box_height / 2) * dbu <= row.getOrigin()[1] <= (middle + box_height / 2) * dbu - row_height]
    # Each span keeps a site free at both ends for the placement padding.
    spans = [(row, (start + site_width, end - site_width)) for row in box_rows
             for start, end in free_spans(row, x0, x1) if end - start > 2 * site_width]
    free = sum(span[1] - span[0] for _, span in spans)
    used = sum(width(inst) for inst in cells)
    gap = int(0.9 * (free - used) / len(cells)) // site_width * site_width
    if gap < 2 * site_width:
        sys.exit("regions: %s leaves %d sites between cells, the padding needs 2" % (name, gap // site_width))
    queue = list(cells)
    for row, (start, end) in spans:
        x = start
        while queue and x + width(queue[0]) <= end:
            inst = queue.pop(0)
            inst.setOrient(row.getOrient())
            inst.setLocation(x, row.getOrigin()[1])
            inst.setPlacementStatus("FIRM")
            x += width(inst) + gap
    if queue:
        sys.exit("regions: %s has no room for %d of its %d cells" % (name, len(queue), len(cells)))
    print("regions: %s, %d cells in x %.1f to %.1f, %d rows from y %.1f um"
          % (name, len(cells), x0 / dbu, x1 / dbu, len(box_rows), box_rows[0].getOrigin()[1] / dbu))


def cell_area(cells):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu / dbu


height = block.getDieArea().yMax() / dbu
window_x1 = core.xMax() - core.xMax() % site_width
window_x0 = window_x1 - int(WIDTH_UM * dbu) // site_width * site_width
for index, (low, high) in enumerate(slice_windows(height)):
    box_height = max(MIN_HEIGHT_UM, AREA_FACTOR * cell_area(members[index]) / WIDTH_UM)
    lay_out("window %d" % index, members[index], window_x0, window_x1, (low + high) / 2, box_height)

# COALESCER
# The coalescer offers each group to all four windows through their
# pass-through within one cycle. At the partition's middle height, west of
# the windows, its farthest window is half the height away.
coalescer = [inst for inst in block.getInsts() if inst.getName().startswith("u_coalescer.")]
x0 = core.xMin() + (site_width - core.xMin() % site_width) % site_width
box_width = (window_x0 - x0) / dbu
lay_out("coalescer", coalescer, x0, window_x0, height / 2, AREA_FACTOR * cell_area(coalescer) / box_width)

design.writeDb(out + "/3_scan.odb")

import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from levels import slice_windows  # noqa: E402

out = os.environ["OUT_DIR"]
WIDTH_UM = 22.0                # from the east edge of the core
AREA_FACTOR = 3.0              # region area over the window's synthesized cell area
MIN_HEIGHT_UM = 20.0
WINDOW = re.compile(r"^u_scheduler\.g_window\\?\[(\d+)\\?\]\.u_window\.")

tech = Tech()
design = Design(tech)
design.readDb(out + "/2_floorplan.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# WINDOW CELLS
# Each request window's line registers, grant and crossbar drive its own
# request pins within the cycle, so its cells are held in a region beside the
# middle of those pins. Placed freely, window 0 sat 180 to 200 um from its
# pins. A region keeps other cells out, so it is sized from the window's own
# cell area.
members = {}
for inst in block.getInsts():
    match = WINDOW.match(inst.getName())
    if match:
        members.setdefault(int(match.group(1)), []).append(inst)
if sorted(members) != [0, 1, 2, 3]:
    sys.exit("regions: request windows found: %s" % sorted(members))

core = block.getCoreArea()
height = block.getDieArea().yMax() / dbu
for index, (low, high) in enumerate(slice_windows(height)):
    cells = members[index]
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu / dbu
    region_height = max(MIN_HEIGHT_UM, AREA_FACTOR * area / WIDTH_UM)
    middle = (low + high) / 2
    x1 = core.xMax()
    x0 = x1 - int(WIDTH_UM * dbu)
    y0 = max(core.yMin(), int((middle - region_height / 2) * dbu))
    y1 = min(core.yMax(), int((middle + region_height / 2) * dbu))
    region = odb.dbRegion_create(block, "request_window_%d" % index)
    odb.dbBox_create(region, x0, y0, x1, y1)
    group = odb.dbGroup_create(region, "request_window_%d_cells" % index)
    for inst in cells:
        group.addInst(inst)
    print("regions: window %d, %d cells of %.1f um2 in x %.1f to %.1f, y %.1f to %.1f um"
          % (index, len(cells), area, x0 / dbu, x1 / dbu, y0 / dbu, y1 / dbu))

design.writeDb(out + "/2_floorplan.odb")

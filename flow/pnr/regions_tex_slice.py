import os
import sys

from openroad import Design, Tech

out = os.environ["OUT_DIR"]
INPUT_PREFIX = "req_data["
OUTPUT_PREFIX = "req_ready["
DEPTH_UM = 10.0               # from the west edge of the core

tech = Tech()
design = Design(tech)
design.readDb(out + "/3_scan.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# REQUEST PORT REGISTERS
# The 232 req_data pins stand in 23 um at the middle of the west edge, and
# placed freely each bank's input registers spread along the edge toward their
# bank, up to 42 um from their pin. Two repair buffers on that wire left the
# inputs 11.9 ps short at SS. The ready registers of the req_ready pins stood
# up to 40 um away too, behind a repair buffer, 24 ps short at global route.
# Each register that loads a req_data pin directly, and each that drives a
# req_ready pin through buffers only, is laid in the rows beside its pin,
# nearest the edge first, and fixed until legalization (place_tex_slice.tcl).
def is_register(inst):
    return "DF" in inst.getMaster().getName()


def pin_height(bterm):
    box = bterm.getBBox()
    return (box.yMin() + box.yMax()) // 2


registers = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if name.startswith(INPUT_PREFIX):
        loads = [iterm.getInst() for iterm in bterm.getNet().getITerms()
                 if iterm.getMTerm().getName() == "D" and is_register(iterm.getInst())]
        if len(loads) != 1:
            sys.exit("regions: %s has %d register loads, expected 1" % (name, len(loads)))
        registers.append((pin_height(bterm), loads[0]))
    elif name.startswith(OUTPUT_PREFIX):
        driver = bterm.getNet().getFirstOutput()
        while driver is not None and driver.getInst().getMaster().getName().startswith("BUF"):
            driver = driver.getInst().findITerm("A").getNet().getFirstOutput()
        if driver is None or not is_register(driver.getInst()):
            sys.exit("regions: %s is not driven by a register through buffers" % name)
        registers.append((pin_height(bterm), driver.getInst()))
if not registers:
    sys.exit("regions: no request port registers found")

core = block.getCoreArea()
rows = sorted(block.getRows(), key=lambda row: row.getOrigin()[1])
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()
x_limit = core.xMin() + int(DEPTH_UM * dbu)
occupied = {}
for inst in block.getInsts():
    if inst.isPlaced() and inst.getBBox().xMin() < x_limit:
        for row in rows:
            y = row.getOrigin()[1]
            if inst.getBBox().yMin() < y + row_height and inst.getBBox().yMax() > y:
                occupied.setdefault(y, []).append((inst.getBBox().xMin(), inst.getBBox().xMax()))


def first_free(row, x0, width):
    """First x at or after x0 in the row where a cell of the width fits between the cells
    already there, with a site kept free on both sides for the placement padding."""
    x = x0
    for low, high in sorted(occupied.get(row.getOrigin()[1], [])):
        if high <= x - site_width:
            continue
        if low >= x + width + site_width:
            break
        x = high + site_width
    return x


x_start = core.xMin() + (site_width - core.xMin() % site_width) % site_width + site_width
for pin_y, inst in sorted(registers, key=lambda item: item[0]):
    width = inst.getMaster().getWidth()
    best = None
    for row in rows:
        y = row.getOrigin()[1]
        if abs(y + row_height // 2 - pin_y) > 6 * dbu:
            continue
        x = first_free(row, x_start, width)
        if x + width > x_limit:
            continue
        cost = abs(y + row_height // 2 - pin_y) + (x - x_start)
        if best is None or cost < best[0]:
            best = (cost, row, x)
    if best is None:
        sys.exit("regions: no room beside the pin for %s" % inst.getName())
    _, row, x = best
    inst.setOrient(row.getOrient())
    inst.setLocation(x, row.getOrigin()[1])
    inst.setPlacementStatus("FIRM")
    occupied.setdefault(row.getOrigin()[1], []).append((x, x + width))

distances = [abs(inst.getBBox().yMin() + row_height // 2 - pin_y) / dbu for pin_y, inst in registers]
print("regions: %d request port registers beside their pins, at most %.2f um from the pin's height"
      % (len(registers), max(distances)))

design.writeDb(out + "/3_scan.odb")

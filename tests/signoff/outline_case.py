import os
import sys

import odb
from openroad import Design, Tech

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"


def new_design(lefs):
    tech = Tech()
    tech.readLef(platform + "/lef/asap7_tech_1x_201209.lef")
    for lef in lefs:
        tech.readLef(platform + "/lef/" + lef)
    design = Design(tech)
    return tech, design


def floorplan(tech, name, width, height):
    db = tech.getDB()
    chip = odb.dbChip_create(db, db.getTech())
    block = odb.dbBlock_create(chip, name)
    dbu = block.getDbUnitsPerMicron()
    block.setDieArea(odb.Rect(0, 0, int(width * dbu), int(height * dbu)))
    return db, block, dbu


# CROWDED PARTITION
# 120 SLVT inverters and flops on a core filled to 63%.
tech, design = new_design(["asap7sc7p5t_28_SL_1x_220121a.lef"])
db = tech.getDB()
masters = [db.findMaster("INVx1_ASAP7_75t_SL" if index % 2 else "SDFHx1_ASAP7_75t_SL") for index in range(120)]
dbu = db.getTech().getDbUnitsPerMicron()
area = sum(master.getWidth() * master.getHeight() for master in masters) / dbu / dbu
side = (area / 0.63) ** 0.5
db, block, dbu = floorplan(tech, "crowded", side + 1.08, side + 1.08)
for index, master in enumerate(masters):
    odb.dbInst_create(block, master, "cell%d" % index)
margin = int(0.54 * dbu)
block.setCoreArea(odb.Rect(margin, margin, margin + int(side * dbu), margin + int(side * dbu)))
odb.write_db(db, folder + "/crowded.odb")

# SQUARE TOP
# A square die with two blocks 15 um apart.
tech, design = new_design(["fakeram7_64x256.lef"])
db, block, dbu = floorplan(tech, "square_top", 200, 200)
master = db.findMaster("fakeram7_64x256")
x = int(10 * dbu)
for name in ("u_left", "u_right"):
    inst = odb.dbInst_create(block, master, name)
    inst.setLocation(x, int(10 * dbu))
    inst.setPlacementStatus("FIRM")
    x += master.getWidth() + int(15 * dbu)
block.setCoreArea(odb.Rect(int(1 * dbu), int(1 * dbu), int(199 * dbu), int(199 * dbu)))
odb.write_db(db, folder + "/square_top.odb")

import os

import odb
from openroad import Design, Tech

level = os.environ["LEVEL"]
out = os.environ["OUT_DIR"]

tech = Tech()
design = Design(tech)
design.readDb(out + "/2_floorplan.odb")
block = design.getBlock()
db = block.getDb()

# SCAN ENABLE AND TIE
scan_en = block.findBTerm("scan_en")
enable_net = scan_en.getNet()
if enable_net is None:
    enable_net = odb.dbNet_create(block, "scan_en")
    scan_en.connect(enable_net)

flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")]
if flops:
    tie_cell, tie_pin = os.environ["TIE_LO"].split()
    tie = odb.dbInst_create(block, db.findMaster(tie_cell), "scan_tie_lo")
    tie_net = odb.dbNet_create(block, "scan_tie_lo")
    tie.findITerm(tie_pin).connect(tie_net)
    for supply in ("VDD", "VSS"):
        tie.findITerm(supply).connect(block.findNet(supply))

# SWAP
for inst in flops:
    master = inst.getMaster().getName()
    flavour = master.rsplit("_", 1)[1]
    scan_master = db.findMaster(os.environ["SCAN_FLOP"] + flavour)
    name = inst.getName()
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN", "VDD", "VSS")}
    inst.rename(name + "_dff")
    flop = odb.dbInst_create(block, scan_master, name)
    for pin, net in nets.items():
        if net is not None:
            flop.findITerm(pin).connect(net)
    flop.findITerm("SE").connect(enable_net)
    flop.findITerm("SI").connect(tie_net)
    odb.dbInst_destroy(inst)

left = [i.getName() for i in block.getInsts() if i.getMaster().getName().startswith("DFF")]
if left:
    raise RuntimeError("flops left unswapped: %s" % " ".join(left[:10]))
print("scan swap %s: %d flops to %s*, SE on %s" % (level, len(flops), os.environ["SCAN_FLOP"], enable_net.getName()))
design.writeDb(out + "/3_scan.odb")

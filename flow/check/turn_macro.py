import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
macro.setPlacementStatus("PLACED")
macro.setOrient("R0")
macro.setPlacementStatus("LOCKED")
design.writeDb(sys.argv[2])
print("turned %s to R0" % macro.getName())

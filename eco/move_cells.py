import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--start", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--every", type=int, required=True)
args = parser.parse_args()

start = odb.dbDatabase.create()
odb.read_db(start, args.start)
start_names = {inst.getName() for inst in start.getChip().getBlock().getInsts()}
db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock()
site = block.getRows()[0].getSite().getWidth()

# Every n-th placed standard cell of the start database shifts by one site,
# legal or not. Fixed cells (taps, end caps) stay.
index = 0
shifted = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith("FILLER") or inst.getName() not in start_names \
            or inst.getPlacementStatus() != "PLACED":
        continue
    index += 1
    if index % args.every == 0:
        x, y = inst.getLocation()
        inst.setLocation(x + site, y)
        shifted += 1
print(f"moved {shifted} of {index} cells by one site")
odb.write_db(db, args.out)

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--start", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--limit-percent", type=float, required=True)
parser.add_argument("--report")
args = parser.parse_args()


def cells(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit(f"FAIL {args.level}: cannot read {path}")
    found = {}
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if master.getName().startswith("FILLER"):
            continue
        found[inst.getName()] = (master.getName(), master.isBlock(), inst.getLocation(), inst.getOrient())
    return found


# Fill is left out, since the ECO takes it away and places it again.
start = cells(args.start)
final = cells(args.final)
base = sum(1 for master, block, _, _ in start.values() if not block)

added = sorted(set(final) - set(start))
removed = sorted(set(start) - set(final))
common = set(start) & set(final)
resized = sorted(name for name in common if start[name][0] != final[name][0])
moved = sorted(name for name in common if start[name][2:] != final[name][2:])
changed = set(added) | set(removed) | set(resized) | set(moved)
percent = 100.0 * len(changed) / max(base, 1)
macros_moved = [name for name in moved if start[name][1]]

lines = [
    f"level          {args.level}",
    f"start          {args.start}",
    f"final          {args.final}",
    f"start cells    {base}",
    f"added          {len(added)}",
    f"removed        {len(removed)}",
    f"resized        {len(resized)}",
    f"moved          {len(moved)}",
    f"cells changed  {len(changed)} ({percent:.2f}%, at most {args.limit_percent:g}%)",
]
for title, names in (("removed", removed), ("resized", resized), ("moved", moved)):
    lines += [f"  {title} {name}" for name in names[:20]]
failures = []
if percent > args.limit_percent:
    failures.append(f"{percent:.2f}% of the cells changed, more than {args.limit_percent:g}%")
if macros_moved:
    failures.append(f"macros moved: {' '.join(macros_moved)}")
lines.append(f"FAIL {args.level}: " + "; ".join(failures) if failures else f"PASS {args.level}")
text = "\n".join(lines) + "\n"
if args.report:
    with open(args.report, "w") as file:
        file.write(text)
print(text, end="")
sys.exit(1 if failures else 0)

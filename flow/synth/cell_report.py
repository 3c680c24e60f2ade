import collections
import json
import re
import sys

netlist, stat, report, slvt_max_pct = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

masters = collections.Counter()
instance = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(#\(|(\\\S+|[A-Za-z_][\w$]*)\s*\()$")
for line in open(netlist):
    match = instance.match(line)
    if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
        masters[match.group(1)] += 1

cells = sum(count for master, count in masters.items() if "_ASAP7_75t_" in master)
flavours = collections.Counter()
for master, count in masters.items():
    if "_ASAP7_75t_" in master:
        flavours[master.rsplit("_", 1)[1]] += count
flops = sum(count for master, count in masters.items() if master.startswith("DFF"))
gates = sum(count for master, count in masters.items() if master.startswith("ICG"))
blocks = {master: count for master, count in masters.items() if "_ASAP7_75t_" not in master}

area = None
for line in open(stat):
    match = re.search(r"Chip area for (?:top )?module.*?:\s*([\d.]+)", line)
    if match:
        area = float(match.group(1))

slvt_pct = 100.0 * flavours["SL"] / cells if cells else 0.0
summary = {
    "cells": cells,
    "flops": flops,
    "clock_gates": gates,
    "blocks": blocks,
    "cell_area_um2": area,
    "flavours": dict(flavours),
    "slvt_pct": round(slvt_pct, 1),
}
json.dump(summary, open(report, "w"), indent=2)
print("cells %d  flops %d  clock gates %d  cell area %s um2  SLVT %.1f%%  blocks %s" % (
    cells, flops, gates, area, slvt_pct, blocks))

if slvt_pct > slvt_max_pct:
    print("SLVT share %.1f%% is over the %.0f%% limit" % (slvt_pct, slvt_max_pct))
    sys.exit(1)

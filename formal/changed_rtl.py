#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Each change copies one RTL file under a new module name with one edit. The proofs compare the
# copy with the file as built, or check that a rule of the design still holds in it.
CHANGES = {
    "remainder_step_changed": (
        "rtl/desc/remainder_step.sv", "remainder_step",
        "assign fits = enable & (divisor",
        "assign fits = (enable | (k == 6)) & (divisor"),
    "line_flags_changed": (
        "rtl/slice/line_flags.sv", "line_flags",
        "        if (rst) begin\n          valid[s][w] <= 1'b0;",
        "        if (rst) begin\n          valid[s][w] <= fill && fill_set == SET_W'(s) && fill_way == w[0];"),
    "line_coalescer_changed": (
        "rtl/desc/line_coalescer.sv", "line_coalescer",
        "      if (rst) begin\n        held <= 1'b0;\n      end else begin\n        held <= stall_next;\n      end",
        "      held <= stall_next;"),
    "descriptor_memory_fresh": (
        "rtl/desc/descriptor_memory.sv", "descriptor_memory",
        "fresh <= read_enable;",
        "fresh <= 1'b0;"),
    "descriptor_memory_held": (
        "rtl/desc/descriptor_memory.sv", "descriptor_memory",
        "held <= held_next;",
        "held <= 1'b0;"),
}


def write(name, folder):
    source, module, old, new = CHANGES[name]
    text = (ROOT / source).read_text()
    # An edit that no longer matches fails, so no proof runs on an unchanged copy by mistake
    count = text.count(old)
    if count != 1:
        sys.exit(f"{source}: the text of change {name} occurs {count} times, expected once")
    text = text.replace(old, new)
    text, renamed = re.subn(rf"\bmodule {module}\b", f"module {name}", text)
    if renamed != 1:
        sys.exit(f"{source}: no module {module}")
    path = Path(folder) / f"{name}.sv"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)


parser = argparse.ArgumentParser(description="Write changed copies of RTL modules for the proofs.")
parser.add_argument("folder")
parser.add_argument("names", nargs="+", choices=sorted(CHANGES))
arguments = parser.parse_args()
for name in arguments.names:
    write(name, arguments.folder)

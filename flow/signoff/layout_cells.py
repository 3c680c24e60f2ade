import os
import sys

from openroad import Design, Tech


_kept = []


def open_block(path):
    if not os.path.isfile(path):
        raise RuntimeError("missing database %s" % path)
    # The Tech object must outlive the block, or reading crashes.
    tech = Tech()
    design = Design(tech)
    _kept.append((tech, design))
    design.readDb(path)
    block = design.getBlock()
    if block is None:
        raise RuntimeError("%s holds no block" % path)
    return block


def kind(master):
    """macro, fill (filler and decap cells), tap, or logic."""
    if master.isBlock():
        return "macro"
    if master.getType() == "CORE_SPACER":
        return "fill"
    if master.getType() == "CORE_WELLTAP":
        return "tap"
    return "logic"


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def verdict(name, failures, figure):
    if failures:
        print("CHECK %s FAIL %s (%s)" % (name, figure, "; ".join(failures)))
        return 1
    print("CHECK %s PASS %s" % (name, figure))
    return 0


def run(name, check):
    """Runs check(), which returns (failures, figure); an exception fails the check."""
    try:
        failures, figure = check()
    except Exception as error:
        failures, figure = [str(error)], "-"
    sys.exit(verdict(name, failures, figure))

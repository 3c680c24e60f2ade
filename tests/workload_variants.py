#!/usr/bin/env python3
"""Variants of the bench's two-view workload, for the figures of the interface note, section Performance.

Each variant changes one or two parameters of the run ``workload`` of tests/gen_cases.py and keeps the rest.
The bench checks every record and line of a variant against the model, as in its own runs, and prints the
quads a cycle of the measured window. ``make workload-variants`` writes the variants, runs each and prints a
table; the figures are measurements, not pass or fail judgements.
"""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gen_cases import (FIGURE_WORKLOAD, KNOB_FILL_MAX, KNOB_FILL_MIN, OP_FIGURE_START, OP_FIGURE_STOP, WRAP,  # noqa: E402
                       Case, fixed, texture)

WIDTH, HEIGHT, LEVELS = 512, 512, 10
TABLE_BASE = 32
FIRST_BASE = 0x010000  # layer bases in 512-byte units, as the layer-table entry holds them


def chain_units(texel_size, block_height):
    """Size of one layer's whole level chain in 512-byte units, the stride of layers packed one after another."""
    total = 0
    for level in range(LEVELS):
        w = max(1, WIDTH >> level)
        h = max(1, HEIGHT >> level)
        gobs = ((w << texel_size) + 63) >> 6
        blocks = (((h + 7) >> 3) + (1 << block_height) - 1) >> block_height
        total += gobs * blocks << block_height
    return total


def workload(name, texel_size=2, block_height=2, second_base=0x020000, fill=200, cold=False):
    """The run ``workload`` with the given texel size, block height, second-view layer base and fill latency.

    cold: the measured window is the first frame, with every bank empty, instead of the two frames after it."""
    case = Case(name, 1)
    case.set(KNOB_FILL_MIN, fill)
    case.set(KNOB_FILL_MAX, fill)
    case.descriptor(0, texture(WIDTH, HEIGHT, LEVELS, texel_size, WRAP, WRAP, block_height, 16, TABLE_BASE))
    case.layer(TABLE_BASE + 4, FIRST_BASE, 0xFFF)
    case.layer(TABLE_BASE + 5, second_base, 0xFFF)

    quads_x, quads_y = 32, 24
    scale = 1.25

    def frame(scroll):
        for tile_y in range(0, quads_y, 8):
            for tile_x in range(0, quads_x, 8):
                for qy in range(tile_y, tile_y + 8):
                    for qx in range(tile_x, tile_x + 8):
                        for view in (0, 1):
                            u, v = [], []
                            for pixel in range(4):
                                sx = 2 * qx + (pixel & 1) + 0.5
                                sy = 2 * qy + (pixel >> 1) + 0.5
                                u.append(fixed(sx * scale + 0.07 * sy + 9.3 + scroll + 2.25 * view))
                                v.append(fixed(sy * scale + 5.6 + scroll / 2))
                            case.add(u, v, level=0, desc=0, layer=4, view=view)

    if cold:
        case.clear_counters()
        case.command(OP_FIGURE_START, FIGURE_WORKLOAD)
        frame(0)
        case.release()
        case.wait_idle()
        case.command(OP_FIGURE_STOP, FIGURE_WORKLOAD)
    else:
        frame(0)
        case.release()
        case.clear_counters()
        case.command(OP_FIGURE_START, FIGURE_WORKLOAD)
        frame(14)
        frame(28)
        case.release()
        case.wait_idle()
        case.command(OP_FIGURE_STOP, FIGURE_WORKLOAD)
    case.check_counters()
    return case


PACKED_4 = FIRST_BASE + chain_units(2, 2)
PACKED_8 = FIRST_BASE + chain_units(3, 2)

VARIANTS = {
    # name: (what changes, generator)
    "as_run": ("none: the bench's run", lambda: workload("as_run")),
    "packed": ("layer 5 right after layer 4's level chain", lambda: workload("packed", second_base=PACKED_4)),
    "moved_512": ("layer 5's base 512 bytes further", lambda: workload("moved_512", second_base=0x020001)),
    "texel_8": ("8-byte texels", lambda: workload("texel_8", texel_size=3)),
    "texel_8_packed": ("8-byte texels, layers packed", lambda: workload("texel_8_packed", texel_size=3, second_base=PACKED_8)),
    "texel_8_moved_512": ("8-byte texels, layer 5 moved by 512 bytes",
                          lambda: workload("texel_8_moved_512", texel_size=3, second_base=0x020001)),
    "block_1": ("blocks of one GOB", lambda: workload("block_1", block_height=0)),
    "cold": ("the first frame measured, cold", lambda: workload("cold", cold=True)),
    "cold_moved_512": ("cold, layer 5 moved by 512 bytes", lambda: workload("cold_moved_512", second_base=0x020001, cold=True)),
    "cold_fill_20": ("cold, fills after 20 cycles", lambda: workload("cold_fill_20", fill=20, cold=True)),
}


def main():
    parser = argparse.ArgumentParser(description="Write the workload variants as testbench vectors.")
    parser.add_argument("--out", required=True, help="folder for the vectors")
    parser.add_argument("--list", action="store_true", help="print 'name<TAB>change' for each variant and stop")
    arguments = parser.parse_args()
    if arguments.list:
        for name, (change, _) in VARIANTS.items():
            print(f"{name}\t{change}")
        return
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    for name, (_, make) in VARIANTS.items():
        make().save(folder, f"python3 tests/workload_variants.py, variant {name}")


if __name__ == "__main__":
    main()

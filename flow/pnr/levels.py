import math
import os

ROW_UM = 0.270
SITE_UM = 0.054
MARGIN_UM = 0.540
BLOCK_GRID_UM = 0.192
CHANNEL_CELL_REACH_UM = 20.0
PORT_ROW_UM = 2.592            # port buffer rows between a block and the die edge
SLICES = 4
BANKS_PER_SLICE = 4
REQ_W = 58
BANK_W = 42


def env_float(name):
    return float(os.environ[name])


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap(value, grid):
    return round(value / grid) * grid


# OUTLINES
def partition_core(area_um2, util, aspect):
    """Core width and height for an area at a utilization, height over width as given."""
    core_area = area_um2 / util
    width = math.sqrt(core_area / aspect)
    height = core_area / width
    return snap_up(width, SITE_UM), snap_up(height, ROW_UM)


def slice_windows(height):
    """Bottom and top of the four slice windows on a column of the given height, slice 0 north."""
    channel = env_float("CHANNEL_UM")
    pitch = (height + channel) / SLICES
    windows = []
    for index in range(SLICES):
        top = height - index * pitch
        windows.append((top - (pitch - channel), top))
    return windows


def top_arrangement(desc_size, slice_size, top_cell_area):
    """Die size and block origins of the top, in um from the die's lower left corner."""
    channel = env_float("CHANNEL_UM")
    spine = env_float("SPINE_UM")
    util = env_float("UTIL")
    desc_width, desc_height = desc_size
    slice_width, slice_height = slice_size

    # The quad and bank pins take the west and east edges, so a band of rows
    # beside the halo of each block holds their port buffers.
    band = snap_up(env_float("MACRO_HALO_UM") + PORT_ROW_UM, SITE_UM)

    # The slices stack with channels of at most CHANNEL_UM. Their pitch is a
    # whole number of block grid steps, so every channel keeps that width once
    # the origins are on the grid.
    pitch = math.floor(round((slice_height + channel) / BLOCK_GRID_UM, 6)) * BLOCK_GRID_UM
    stack = (SLICES - 1) * pitch + slice_height
    column = max(desc_height, stack)
    width = snap_up(2 * MARGIN_UM + 2 * band + desc_width + spine + slice_width, SITE_UM)

    # The strips take what the spine, the ends of the slice column and the
    # open part of the channels cannot hold, 8 um at least.
    inner = spine * column + (column - stack) * slice_width + (SLICES - 1) * (pitch - slice_height) * CHANNEL_CELL_REACH_UM
    strip = max(8.0, (top_cell_area / util - inner) / (2 * width))
    strip = snap_up(strip, ROW_UM)
    height = snap_up(2 * MARGIN_UM + 2 * strip + column, ROW_UM)

    column_bottom = MARGIN_UM + strip
    desc_origin = (MARGIN_UM + band, column_bottom + (column - desc_height) / 2)

    # The stack is centred on the column, so slice s lies within a few microns
    # of request window s of tex_desc, and the space that the stack leaves
    # widens the strips over the slices.
    slice_x = width - MARGIN_UM - band - slice_width
    stack_bottom = snap(column_bottom + (column - stack) / 2, BLOCK_GRID_UM)
    slices = []
    for index in range(SLICES):
        slices.append((slice_x, stack_bottom + (SLICES - 1 - index) * pitch))
    return {
        "die": (width, height),
        "strip": strip,
        "north_free": slices[0][1] + slice_height,
        "column": (column_bottom, column_bottom + column),
        "spine": (desc_origin[0] + desc_width, desc_origin[0] + desc_width + spine),
        "bands": [(MARGIN_UM, MARGIN_UM + band), (width - MARGIN_UM - band, width - MARGIN_UM)],
        "desc": desc_origin,
        "slices": slices,
    }


# MACROS
def macro_places(level, macros, core):
    """(instance, x, y, orientation) for every macro, core as (x0, y0, x1, y1) in um."""
    x0, y0, x1, y1 = core
    halo = env_float("MACRO_HALO_UM")
    places = []
    if level == "tex_desc":
        # Flush with the west edge and mirrored so the pins face east, the
        # descriptor arrays in the north corner and the layer-table arrays in
        # the south one. In one column at mid-height they left the middle
        # band, which every north-south net crosses, half its vertical tracks.
        gap = 2 * halo
        descriptors = sorted((m for m in macros if m["master"] == "fakeram7_64x256"), key=lambda m: m["name"])
        layers = sorted((m for m in macros if m["master"] != "fakeram7_64x256"), key=lambda m: m["name"])
        y = y1
        for macro in descriptors:
            y -= macro["height"]
            places.append((macro["name"], x0, y, "MY"))
            y -= gap
        y = y0
        for macro in layers:
            places.append((macro["name"], x0, y, "MY"))
            y += macro["height"] + gap
    elif level == "tex_slice":
        # Banks 0 and 1 flush with the north edge, 2 and 3 with the south edge,
        # staggered so no column holds two arrays; pins face west to the
        # request registers.
        order = sorted(macros, key=lambda m: m["name"])
        width = x1 - x0
        columns = [0.28, 0.58, 0.43, 0.73]
        for index, macro in enumerate(order):
            x = x0 + columns[index % 4] * width
            y = y1 - macro["height"] if index % 4 < 2 else y0
            places.append((macro["name"], x, y, "R0"))
    return places


def pin_side(orientation):
    """Edge of a fakeram after the orientation: its pins are on the left edge in R0."""
    return "east" if orientation in ("MY", "R180") else "west"


# PINS
def request_group(bank_first, banks, prefix):
    """Pins of the request ports of consecutive banks, bank by bank."""
    names = []
    for bank in range(bank_first, bank_first + banks):
        names.append("%svalid[%d]" % (prefix, bank))
        names += ["%sdata[%d]" % (prefix, REQ_W * bank + bit) for bit in range(REQ_W)]
        names.append("%sready[%d]" % (prefix, bank))
    return names


def bank_group(bank_first, banks, prefix):
    names = []
    for bank in range(bank_first, bank_first + banks):
        names.append("%svalid[%d]" % (prefix, bank))
        names += ["%sdata[%d]" % (prefix, BANK_W * bank + bit) for bit in range(BANK_W)]
        names.append("%scredit[%d]" % (prefix, bank))
    return names


def pin_groups(level, ports, height, width, macro_span):
    """Ordered pin groups: (names, edge, layer, low, high), edges in um from the die origin."""
    def matching(*prefixes):
        return [p for p in ports if p.split("[")[0].startswith(prefixes)]

    groups = []
    if level == "tex_desc":
        taken = set()
        quad = [p for p in matching("quad_") if not p.startswith("quad_hold")]
        low, high = macro_span
        groups.append((quad, "west", "M6", low, high))
        for index, (low, high) in enumerate(slice_windows(height)):
            names = request_group(BANKS_PER_SLICE * index, BANKS_PER_SLICE, "req_")
            groups.append((names, "east", "M4", low, high))
        groups.append((matching("rec_"), "east", "M6", height * 0.70, height))
        groups.append((matching("clk"), "east", "M4", height * 0.45, height * 0.55))
        spine = matching("cfg_", "evt_", "desc_idle", "rst", "scan_", "quad_hold")
        groups.append((spine, "east", "M6", 0.0, height * 0.30))
        for names, *_ in groups:
            taken.update(names)
        rest = [p for p in ports if p not in taken]
        if rest:
            groups.append((rest, "east", "M6", 0.0, height))
    elif level == "tex_slice":
        taken = set()
        groups.append((request_group(0, BANKS_PER_SLICE, "req_"), "west", "M4", 0.0, height))
        groups.append((bank_group(0, BANKS_PER_SLICE, "bank_"), "east", "M4", 0.0, height))
        groups.append((matching("miss_", "fill_"), "west", "M6", height * 0.55, height))
        groups.append((matching("clk"), "west", "M4", 0.0, height * 0.40))
        groups.append((matching("inv", "evt_", "slice_", "rst", "scan_"), "west", "M6", 0.0, height * 0.45))
        for names, *_ in groups:
            taken.update(names)
        rest = [p for p in ports if p not in taken]
        if rest:
            groups.append((rest, "west", "M6", 0.0, height))
    return groups


def block_pin_centre(block, bterm_name, master):
    """Layer and centre of the pin of a block instance that a top port's net reaches."""
    net = block.findBTerm(bterm_name).getNet()
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().getName() != master:
            continue
        box = iterm.getBBox()
        layer = iterm.getMTerm().getMPins()[0].getGeometry()[0].getTechLayer().getName()
        return layer, (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    return None


def top_pin_groups(block, ports, width, height, arrangement):
    """Pin groups of the top; the quad and data-bank pins face the block pins they feed."""
    dbu = block.getDbUnitsPerMicron()

    def matching(*prefixes):
        return [p for p in ports if p.split("[")[0].startswith(prefixes)]

    groups = []
    taken = set()
    for name in matching("quad_", "bank_"):
        master, edge, layer = ("tex_desc", "west", "M6") if name.startswith("quad_") else ("tex_slice", "east", "M4")
        found = block_pin_centre(block, name, master)
        if found is None:
            # A buffered port no longer reaches its block pin directly.
            groups.append(([name], edge, layer, 0.0, height if edge in ("east", "west") else width))
        else:
            # The supply straps over the port band block some tracks, so a pin
            # may stand up to 1 um off the height of its block pin.
            layer, _, y = found
            groups.append(([name], edge, layer, y / dbu - 1.0, y / dbu + 1.0))
        taken.add(name)
    # The texel pins take the east edge above slice 0.
    north = arrangement["north_free"] if arrangement else height - 8.0
    groups.append((matching("texel_"), "east", "M4 M6", north, height))
    groups.append((matching("miss_", "fill_"), "north", "M5", 0.0, width))
    # Chain 21 holds the north half of the top's flops, so its pins stand on
    # the north edge above the spine.
    spine = arrangement["spine"] if arrangement else (0.0, width)
    groups.append((["scan_in[21]", "scan_out[21]"], "north", "M5", *spine))
    taken.update(["scan_in[21]", "scan_out[21]"])
    groups.append(([p for p in matching("reg_", "clk", "rst_n", "scan_") if p not in taken], "south", "M5", 0.0, width))
    for names, *_ in groups:
        taken.update(names)
    rest = [p for p in ports if p not in taken]
    if rest:
        groups.append((rest, "south", "M5", 0.0, width))
    return groups

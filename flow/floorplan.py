# Unit regions of the full-size design, run by nextpnr-ecp5 --pre-place
import itertools
import os
import re

# Tile coordinates (x0, y0, x1, y1), both corners inside, row 2 at the top.
# Fabric columns are 2 to 124 and rows 2 to 93. The EBR rows are 22, 46, 70
# and 82, so a region's EBR sites depend only on which of those rows it spans.
UNIT_REGIONS = {
    "record": (14, 2, 111, 22),
    "port_left": (2, 2, 13, 93),
    "port_right": (112, 2, 124, 93),
    "parser_left": (14, 23, 51, 45),
    "lookup": (52, 23, 73, 45),
    "parser_right": (74, 23, 111, 45),
    "aes": (14, 46, 111, 57),
    "table": (26, 59, 100, 82),
    "host": (2, 46, 45, 93),
    "steer": (70, 46, 124, 93),
}

UNIT_FLOORPLAN = [
    ("u_core.u_record.", "record"),
    ("g_port[0].", "port_left"),
    ("g_port[1].", "port_left"),
    ("g_port[2].", "port_left"),
    ("g_port[3].", "port_right"),
    ("g_port[4].", "port_right"),
    ("g_port[5].", "port_right"),
    ("u_core.g_parser[0].", "parser_left"),
    ("u_core.g_parser[1].", "parser_left"),
    ("u_core.g_parser[2].", "parser_left"),
    ("u_core.g_parser[3].", "parser_right"),
    ("u_core.g_parser[4].", "parser_right"),
    ("u_core.g_parser[5].", "parser_right"),
    ("u_core.u_lookup.", "lookup"),
    ("u_core.u_aes.", "aes"),
    ("u_core.u_table.", "table"),
    ("u_core.u_host.", "host"),
    ("u_core.u_steer.", "steer"),
    ("u_core.u_route.", "steer"),
]

# The centre must span nearly all of EBR rows 46, 70 and 82 for its 126
# EBRs, so it overlaps both side regions there.
COARSE_REGIONS = {
    "top": (14, 2, 111, 22),
    "left": (2, 2, 47, 93),
    "right": (104, 2, 124, 93),
    "centre": (14, 23, 111, 93),
}

COARSE_FLOORPLAN = [
    ("u_core.u_record.", "top"),
    ("g_port[0].", "left"),
    ("g_port[1].", "left"),
    ("g_port[2].", "left"),
    ("u_core.g_parser[0].", "left"),
    ("u_core.g_parser[1].", "left"),
    ("u_core.g_parser[2].", "left"),
    ("u_core.u_host.", "left"),
    ("g_port[3].", "right"),
    ("g_port[4].", "right"),
    ("g_port[5].", "right"),
    ("u_core.g_parser[3].", "right"),
    ("u_core.g_parser[4].", "right"),
    ("u_core.g_parser[5].", "right"),
    ("u_core.u_lookup.", "centre"),
    ("u_core.u_aes.", "centre"),
    ("u_core.u_table.", "centre"),
    ("u_core.u_steer.", "centre"),
    ("u_core.u_route.", "centre"),
]

# Only the parsers and ports of each side, with the EBR sites of
# flow/ebr_plan.py holding the rest of the design in place. The EBRs are
# left to that script.
SIDE_REGIONS = {
    "left": (2, 2, 47, 93),
    "right": (80, 2, 124, 93),
}

SIDE_FLOORPLAN = [row for row in COARSE_FLOORPLAN if row[0].startswith(("g_port", "u_core.g_parser"))]

# Pins, their I/O registers, the PLL and the clock buffers stay where the
# pins put them, so only fabric cells are constrained.
ALL_FABRIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")

# Each plan is regions, prefix table and the cell types it constrains. The
# anchor plans hold only block RAMs to their unit and leave the logic free.
PLANS = {
    "units": (UNIT_REGIONS, UNIT_FLOORPLAN, ALL_FABRIC),
    "coarse": (COARSE_REGIONS, COARSE_FLOORPLAN, ALL_FABRIC),
    "sides": (SIDE_REGIONS, SIDE_FLOORPLAN, ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")),
    "anchors": (UNIT_REGIONS, [row for row in UNIT_FLOORPLAN if "parser" not in row[0] and "lookup" not in row[0]],
                ("DP16KD",)),
    "anchors_fifo": (UNIT_REGIONS, [row for row in UNIT_FLOORPLAN if row[0].startswith(("g_port", "u_core.u_table.",
                                                                                      "u_core.u_record."))],
                     ("DP16KD",)),
}
DEFAULT_PLAN = "coarse"
REGIONS, FLOORPLAN, FABRIC = {}, [], ()


def select(plan):
    global REGIONS, FLOORPLAN, FABRIC
    if plan not in PLANS:
        raise RuntimeError(f"unknown floorplan {plan!r}, expected one of " + " ".join(PLANS))
    regions, FLOORPLAN, FABRIC = PLANS[plan]
    REGIONS = {name: corners for name, corners in regions.items() if any(row[1] == name for row in FLOORPLAN)}
    return plan


select(os.environ.get("QLB_FLOORPLAN", DEFAULT_PLAN))

# Sink ports that nextpnr packs into one cluster with their driver: a LUT
# and its flip-flop, a carry chain, a wide multiplexer, a LUT RAM and its
# write port
CLUSTER_SINKS = {
    ("TRELLIS_FF", "DI"): ("TRELLIS_COMB", ("F", "OFX")),
    ("TRELLIS_COMB", "FCI"): ("TRELLIS_COMB", ("FCO",)),
    ("TRELLIS_COMB", "FXA"): ("TRELLIS_COMB", ("F", "OFX")),
    ("TRELLIS_COMB", "FXB"): ("TRELLIS_COMB", ("F", "OFX")),
}
RAM_WRITE_SINK = re.compile(r"W(AD|D)\d$")


def row_of(name):
    for row, (prefix, _) in enumerate(FLOORPLAN):
        if name.startswith(prefix):
            return row
    return None


def cluster_link(sink_type, sink_port, driver_type, driver_port):
    rule = CLUSTER_SINKS.get((sink_type, sink_port))
    if rule:
        return driver_type == rule[0] and driver_port in rule[1]
    return sink_type == "TRELLIS_COMB" and driver_type == "TRELLIS_RAMW" and bool(RAM_WRITE_SINK.match(sink_port))


def assign(cells, links):
    """Give every fabric cell of a unit the FLOORPLAN row of that unit.

    cells maps a cell name to its type and links holds the (sink, driver)
    pairs that nextpnr packs into one cluster. A cluster whose cells belong
    to two regions is left unconstrained, because the placers cannot
    legalise a cluster split over two regions (heap stops with an error and
    static never finishes its legalisation). Such clusters sit on unit
    boundaries, mostly a LUT named after the sender's net in front of the
    receiver's input register, or a LUT RAM read straight into another
    unit's flip-flops. Returns the row of each constrained cell and the
    count of cells matched by name.
    """
    parent = {name: name for name, kind in cells.items() if kind in FABRIC}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for sink, driver in links:
        if sink in parent and driver in parent:
            parent[root(sink)] = root(driver)

    groups = {}
    for name in parent:
        groups.setdefault(root(name), []).append(name)

    matched = [0] * len(FLOORPLAN)
    rows = {}
    for members in groups.values():
        owners = set()
        for name in members:
            row = row_of(name)
            if row is not None:
                matched[row] += 1
                owners.add(FLOORPLAN[row][1])
        if len(owners) == 1:
            row = next(row_of(name) for name in members if row_of(name) is not None)
            for name in members:
                rows[name] = row
    return rows, matched


def unmatched(matched):
    return [FLOORPLAN[row][0] for row, count in enumerate(matched) if count == 0]


def inside(region, x, y):
    x0, y0, x1, y1 = REGIONS[region]
    return x0 <= x <= x1 and y0 <= y <= y1


def demand(cells, rows):
    need = {region: {} for region in REGIONS}
    for name, row in rows.items():
        kinds = need[FLOORPLAN[row][1]]
        kinds[cells[name]] = kinds.get(cells[name], 0) + 1
    return need


def site_masks(bels):
    """One bit a site of each fabric type, set in the mask of every region that contains it."""
    masks = {region: {} for region in REGIONS}
    for index, (kind, x, y) in enumerate(bels):
        if kind not in FABRIC:
            continue
        for region in REGIONS:
            if inside(region, x, y):
                masks[region][kind] = masks[region].get(kind, 0) | (1 << index)
    return masks


def shortfalls(need, masks):
    """Sets of regions whose cells of one type outnumber the sites in their union.

    The regions overlap where a unit needs EBRs from a row that a neighbour
    also spans, so every set of regions is checked, not only each region. A
    placement exists exactly when no set falls short (Hall's condition).
    """
    short = []
    kinds = sorted({kind for counts in need.values() for kind in counts})
    for kind in kinds:
        for size in range(1, len(REGIONS) + 1):
            for subset in itertools.combinations(REGIONS, size):
                want = sum(need[region].get(kind, 0) for region in subset)
                if want == 0:
                    continue
                union = 0
                for region in subset:
                    union |= masks[region].get(kind, 0)
                have = union.bit_count()
                if want > have:
                    short.append((kind, subset, want, have))
    return short


def context_netlist(ctx):
    cells, links = {}, []
    for name, cell in ctx.cells:
        cells[name] = cell.type
    for name, cell in ctx.cells:
        for port_name, port in cell.ports:
            net = port.net
            if net is None or net.driver.cell is None or net.driver.cell.name == name:
                continue
            if cluster_link(cell.type, port_name, net.driver.cell.type, net.driver.port):
                links.append((name, net.driver.cell.name))
    return cells, links


def context_bels(ctx):
    bels = []
    for bel in ctx.getBels():
        loc = ctx.getBelLocation(bel)
        bels.append((ctx.getBelType(bel), loc.x, loc.y))
    return bels


def apply(ctx):
    cells, links = context_netlist(ctx)
    rows, matched = assign(cells, links)
    missing = unmatched(matched)
    if missing:
        raise RuntimeError("floorplan prefixes match no cell: " + " ".join(missing))

    need = demand(cells, rows)
    masks = site_masks(context_bels(ctx))
    for region in REGIONS:
        use = ", ".join(f"{kind} {count}/{masks[region].get(kind, 0).bit_count()}"
                        for kind, count in sorted(need[region].items()))
        print(f"floorplan: {region} {REGIONS[region]}: {use}")
    short = shortfalls(need, masks)
    if short:
        raise RuntimeError("floorplan regions too small: " + "; ".join(
            f"{kind} {'+'.join(subset)} {want}/{have}" for kind, subset, want, have in short[:8]))

    for region, (x0, y0, x1, y1) in REGIONS.items():
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
    for name, row in rows.items():
        ctx.constrainCellToRegion(name, FLOORPLAN[row][1])
    print(f"floorplan: {len(rows)} cells constrained to {len(REGIONS)} regions")


if "ctx" in globals():
    apply(ctx)

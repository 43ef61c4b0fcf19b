# Fabric anchors of the full-size design, run by nextpnr-ecp5 --pre-place
import json
import os
import re

# EBR sites by the same plan
exec(compile(open("flow/ebr_plan.py").read(), "flow/ebr_plan.py", "exec"))

# Unit areas (x0, y0, x1, y1), tiles, both corners inside, row 2 at the top.
# They follow the architecture's floorplan around the EBR sites of the rows
# plan: record manager under the SRAM pins, route stage at the top left
# beside its EBRs, parsers and lookup between EBR rows 22 and 46, decryptors
# on row 46, the table on rows 70 and 82, host lower left, steering lower
# right. The ports are placed by their pins (below).
AREAS = {
    "record": (30, 3, 110, 20),
    "route": (8, 3, 29, 24),
    "parser0": (14, 24, 25, 44),
    "parser1": (26, 24, 37, 44),
    "parser2": (38, 24, 50, 44),
    "lookup": (51, 24, 73, 44),
    "parser5": (74, 24, 86, 44),
    "parser4": (87, 24, 99, 44),
    "parser3": (100, 24, 111, 44),
    "aes": (24, 47, 100, 58),
    "table": (30, 59, 105, 80),
    "host": (10, 59, 45, 93),
    "steer": (60, 78, 111, 93),
}
SIDE_COLUMNS = {"left": (2, 12), "right": (114, 124)}

# Instance prefixes of each unit, its reset copy and its configuration node
UNITS = {
    "record": [r"u_core\.u_record\.", r"u_core\.u_rst_record\.", r"u_core\.u_rst_sram\.",
               r"u_core\.u_cfg_record\."],
    "route": [r"u_core\.u_route\.", r"u_core\.u_rst_route\.", r"u_core\.u_cfg_route\."],
    "lookup": [r"u_core\.u_lookup\.", r"u_core\.u_rst_lookup\."],
    "aes": [r"u_core\.u_aes\.", r"u_core\.u_rst_aes\.", r"u_core\.u_cfg_aes\."],
    "table": [r"u_core\.u_table\.", r"u_core\.u_rst_table\."],
    "host": [r"u_core\.u_host\.", r"u_core\.u_rst_host\."],
    "steer": [r"u_core\.u_steer\.", r"u_core\.u_rst_steer\.", r"u_core\.u_cfg_steer\."],
}
for p in range(6):
    UNITS[f"parser{p}"] = [rf"u_core\.g_parser\[{p}\]\.", rf"u_core\.g_parser_reset\[{p}\]\.",
                           rf"u_core\.g_parser_cfg\[{p}\]\."]
    UNITS[f"port{p}_rx"] = [rf"g_port\[{p}\]\.u_rx\.", rf"g_port\[{p}\]\.u_rst_rx\."]
    UNITS[f"port{p}_tx"] = [rf"g_port\[{p}\]\.u_tx\.", rf"g_port\[{p}\]\.u_rst_tx"]

# Links between units: instance, sender, receiver. Inside a link, the cells
# of its receiving half and its credit register belong to the receiver and
# every other cell to the sender.
LINKS = [(rf"u_core\.g_rx_link\[{p}\]\.", f"port{p}_rx", f"parser{p}") for p in range(6)]
LINKS += [(rf"u_core\.g_desc_link\[{p}\]\.", f"parser{p}", "lookup") for p in range(6)]
LINKS += [(rf"u_core\.g_cell_link\[{p}\]\.", f"parser{p}", "steer") for p in range(6)]
LINKS += [(r"u_core\.g_cell_link\[6\]\.", "host", "steer")]
LINKS += [(rf"u_core\.g_host_link\[{p}\]\.", f"parser{p}", "host") for p in range(6)]
LINKS += [
    (r"u_core\.u_joined_link\.", "lookup", "route"),
    (r"u_core\.u_routed_link\.", "route", "record"),
    (r"u_core\.u_followup_link\.", "record", "lookup"),
    (r"u_core\.u_scan_link\.", "record", "lookup"),
    (r"u_core\.u_decision_link\.", "record", "steer"),
    (r"u_core\.u_result_link\.", "record", "host"),
    (r"u_core\.u_free_link\.", "record", "host"),
    (r"u_core\.u_report_op_link\.", "host", "lookup"),
]
RECEIVING = re.compile(r"\.u_in\.|credit|_receive|\.taken")

# Plans: which flip-flops are anchored. "links" binds the free flip-flops of
# the links and the reset copies. "sample" adds every 8th free flip-flop of
# each unit on an even grid over its area, and "ports" every 2nd of the
# ports only, whose TX side has no link to hold it by its pins. "packed"
# puts the port anchors four a tile around the middle of the port's pins
# instead of on a grid over the span of its pins. "centred" also puts the
# receiving halves of the links at the middle of the receiver, so that a
# unit with many inputs (steering, lookup) keeps its input logic together.
PLANS = {
    "links": {"links": True, "sample": 0, "ports": 0},
    "sample": {"links": True, "sample": 8, "ports": 8},
    "ports": {"links": True, "sample": 0, "ports": 2},
    "packed": {"links": True, "sample": 0, "ports": 2, "packed": True},
    "centred": {"links": True, "sample": 0, "ports": 2, "packed": True, "centred": True},
}
PLAN_NAME = os.environ.get("QLB_ANCHOR_PLAN", "packed")
ANCHOR_PLAN = PLANS[PLAN_NAME]

# Each port's RX and TX side: the columns of its side of the die and the
# rows of its RGMII pins
port_rows = {}
for name, cell in ctx.cells:
    found = re.match(r"rgmii_(rx|tx)(d|_ctl|c)\[(\d+)\]", name)
    if found and str(cell.type) == "TRELLIS_IO" and "BEL" in cell.attrs:
        port = int(found.group(3)) // (4 if found.group(2) == "d" else 1)
        unit = f"port{port}_{found.group(1)}"
        port_rows.setdefault(unit, []).append(ctx.getBelLocation(str(cell.attrs["BEL"])).y)
for p in range(6):
    for side in ("rx", "tx"):
        unit = f"port{p}_{side}"
        if unit not in port_rows:
            raise SystemExit(f"anchor_plan: no placed pin of {unit}")
        x0, x1 = SIDE_COLUMNS["left" if p < 3 else "right"]
        AREAS[unit] = (x0, max(2, min(port_rows[unit]) - 3), x1, min(93, max(port_rows[unit]) + 3))
        port_rows[unit].sort()


def unit_of(name):
    for link, sender, receiver in LINKS:
        if re.match(link, name):
            return receiver if RECEIVING.search(name) else sender, True
    for unit, prefixes in UNITS.items():
        if any(re.match(prefix, name) for prefix in prefixes):
            return unit, "u_rst_" in name or "_reset[" in name
    return None, False


# Free flip-flops only. The packer pairs a flip-flop with the LUT or carry
# that drives its DI into one cluster, which must not be split, and the
# Python API does not show the cluster, so a flip-flop fed by any
# TRELLIS_COMB is left to the placer.
comb_fed = set()
for _, net in ctx.nets:
    if net.driver.cell is not None and str(net.driver.cell.type) == "TRELLIS_COMB":
        for user in net.users:
            if user.cell is not None and str(user.port) in ("DI", "M"):
                comb_fed.add(user.cell.name)


def free_ff(name, cell):
    return (str(cell.type) == "TRELLIS_FF" and cell.bel is None and "BEL" not in cell.attrs
            and name not in comb_fed)


edges = {}
members = {}
# the map's iterator cannot feed a comprehension
cell_names = []
for name, _ in ctx.cells:
    cell_names.append(name)
for name in sorted(cell_names, key=natural):
    cell = ctx.cells[name]
    if not free_ff(name, cell):
        continue
    unit, edge = unit_of(name)
    if unit is None:
        continue
    (edges if edge else members).setdefault(unit, []).append(name)

ff_bels = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "TRELLIS_FF":
        loc = ctx.getBelLocation(bel)
        ff_bels.setdefault((loc.x, loc.y), []).append(bel)


def centre(area):
    return (area[0] + area[2]) // 2, (area[1] + area[3]) // 2


def toward(area, target):
    # the tile of an area nearest to a point
    return (min(max(target[0], area[0]), area[2]), min(max(target[1], area[1]), area[3]))


def spiral(area, start):
    x0, y0, x1, y1 = area
    for radius in range(max(x1 - x0, y1 - y0) + 1):
        for x in range(start[0] - radius, start[0] + radius + 1):
            for y in range(start[1] - radius, start[1] + radius + 1):
                if max(abs(x - start[0]), abs(y - start[1])) == radius and x0 <= x <= x1 and y0 <= y <= y1:
                    yield x, y


# A cell bound before placement is fixed for the static placer but still
# pulls on its nets, so the rest of a unit follows its anchors without a
# region that the placer would have to legalise against.
#
# Bind a cell at the first tile from start, within the area, where a
# flip-flop site is free and the slice stays legal with its clock, LSR and
# CE; at most per_tile anchors share one tile.
used = {}
anchors = {}


def bind(name, area, start, per_tile):
    cell = ctx.cells[name]
    for tile in spiral(area, start):
        if used.get(tile, 0) >= per_tile:
            continue
        for bel in ff_bels.get(tile, []):
            if not ctx.isValidBelForCellType(cell.type, bel) or not ctx.checkBelAvail(bel):
                continue
            ctx.bindBel(bel, cell, STRENGTH_USER)
            if ctx.isBelLocationValid(bel, False):
                used[tile] = used.get(tile, 0) + 1
                anchors[name] = [tile[0], tile[1], ctx.getBelLocation(bel).z]
                return True
            ctx.unbindBel(bel)
    return False


missed = []

# Boundary registers on the side of their unit that faces the other unit
if ANCHOR_PLAN["links"]:
    for link, sender, receiver in LINKS:
        for side, other in ((sender, receiver), (receiver, sender)):
            start = toward(AREAS[side], centre(AREAS[other]))
            if ANCHOR_PLAN.get("centred") and side == receiver:
                start = centre(AREAS[side])
            for name in edges.get(side, []):
                if re.match(link, name) and name not in anchors:
                    if (RECEIVING.search(name) is not None) == (side == receiver):
                        if not bind(name, AREAS[side], start, 8):
                            missed.append(name)
    for unit, names in edges.items():
        for name in names:
            if name not in anchors and ("u_rst_" in name or "_reset[" in name):
                if not bind(name, AREAS[unit], centre(AREAS[unit]), 8):
                    missed.append(name)

# An even grid over each unit's area, one anchor a tile
for unit, names in sorted(members.items()):
    every = ANCHOR_PLAN["ports" if unit.startswith("port") else "sample"]
    if every:
        x0, y0, x1, y1 = AREAS[unit]
        chosen = names[every // 2::every]
        if ANCHOR_PLAN.get("packed") and unit.startswith("port"):
            start = ((x0 + x1) // 2, port_rows[unit][len(port_rows[unit]) // 2])
            for name in chosen:
                if not bind(name, AREAS[unit], start, 4):
                    missed.append(name)
            continue
        width, height = x1 - x0 + 1, y1 - y0 + 1
        columns = max(1, round((len(chosen) * width / height) ** 0.5))
        rows = max(1, -(-len(chosen) // columns))
        for index, name in enumerate(chosen):
            row, column = divmod(index, columns)
            if row % 2:
                column = columns - 1 - column
            start = (x0 + (2 * column + 1) * width // (2 * columns), y0 + (2 * row + 1) * height // (2 * rows))
            if not bind(name, AREAS[unit], start, 1 if len(chosen) <= width * height else 2):
                missed.append(name)

counts = {}
for name in anchors:
    unit = unit_of(name)[0]
    counts[unit] = counts.get(unit, 0) + 1
print(f"anchor_plan: plan {PLAN_NAME}, {len(anchors)} flip-flops anchored, {len(missed)} without a site")
print("anchor_plan: " + ", ".join(f"{unit} {count}" for unit, count in sorted(counts.items())))
if missed:
    print(f"anchor_plan: first without a site {missed[0]}")

# anchors and their sites, for checking the placement
if os.environ.get("QLB_ANCHOR_LIST"):
    with open(os.environ["QLB_ANCHOR_LIST"], "w") as f:
        json.dump(anchors, f)

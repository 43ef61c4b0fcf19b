# EBR sites of the full-size design, run by nextpnr-ecp5 --pre-place
#
# The LFE5U-85F has its 208 EBRs in four rows of 52 (tile rows 22, 46, 70 and
# 82), and the design uses 189 of them. Left to itself the placer scatters a
# unit's EBRs over the whole die and drags the unit's logic after them, so we
# give every unit a run of neighbouring sites in the row nearest its pins and
# neighbours and leave the logic free. QLB_EBR_PLAN names another plan.
import os
import re

# Per row, from the left: (cell name pattern, number of sites). A pattern of
# None leaves that many sites free. The TX FIFOs sit at the row ends nearest
# their pins and the RX FIFOs at the ends of row 46, beside the RX clocks.
PLANS = {}
PLANS["rows"] = {
    22: [(r"g_port\[0\]\.u_tx\.", 1), (r"g_port\[1\]\.u_tx\.", 1),
         (r"u_core\.u_route\.", 9),
         (r"u_core\.u_record\.u_core\.", 22), (r"u_core\.u_record\.u_cmd_fifo\.", 9),
         (r"u_core\.u_record\.u_resp_fifo\.", 8),
         (r"g_port\[4\]\.u_tx\.", 1), (r"g_port\[3\]\.u_tx\.", 1)],
    46: [(r"g_port\[0\]\.u_rx\.", 1), (r"g_port\[1\]\.u_rx\.", 1), (r"g_port\[2\]\.u_rx\.", 1),
         (None, 7),
         (r"u_core\.u_aes\.gen_engine\[0\]\.", 10), (r"u_core\.u_aes\.gen_expand_sbox", 2),
         (r"u_core\.u_aes\.gen_engine\[1\]\.", 10), (r"u_core\.u_aes\.gen_engine\[2\]\.", 10),
         (None, 7),
         (r"g_port\[3\]\.u_rx\.", 1), (r"g_port\[4\]\.u_rx\.", 1), (r"g_port\[5\]\.u_rx\.", 1)],
    70: [(r"u_core\.u_table\.", 52)],
    82: [(r"g_port\[2\]\.u_tx\.", 1), (r"u_core\.u_host\.", 12), (r"u_core\.u_table\.", 12),
         (r"u_core\.u_steer\.", 21), (None, 5), (r"g_port\[5\]\.u_tx\.", 1)],
}

# Steering in the middle of row 46, between the parsers of both sides and the
# lookup, with the decryptors' engines split between rows 46 and 82.
PLANS["steer_mid"] = {
    22: PLANS["rows"][22],
    46: [(r"g_port\[0\]\.u_rx\.", 1), (r"g_port\[1\]\.u_rx\.", 1), (r"g_port\[2\]\.u_rx\.", 1),
         (None, 6),
         (r"u_core\.u_aes\.gen_engine\[0\]\.", 10), (r"u_core\.u_aes\.gen_expand_sbox", 2),
         (r"u_core\.u_steer\.", 21),
         (None, 7),
         (r"g_port\[3\]\.u_rx\.", 1), (r"g_port\[4\]\.u_rx\.", 1), (r"g_port\[5\]\.u_rx\.", 1)],
    70: PLANS["rows"][70],
    82: [(r"g_port\[2\]\.u_tx\.", 1), (r"u_core\.u_host\.", 12), (r"u_core\.u_table\.", 12),
         (r"u_core\.u_aes\.gen_engine\[1\]\.", 10), (r"u_core\.u_aes\.gen_engine\[2\]\.", 10),
         (None, 6), (r"g_port\[5\]\.u_tx\.", 1)],
}

PLAN = PLANS[os.environ.get("QLB_EBR_PLAN", "rows")]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


sites = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "DP16KD":
        loc = ctx.getBelLocation(bel)
        sites.setdefault(loc.y, []).append((loc.x, str(bel)))
for row in sites.values():
    row.sort()

cells = {}
for name, cell in ctx.cells:
    if str(cell.type) == "DP16KD":
        cells[name] = cell
memories = sorted(cells, key=natural)

placed = set()
for row, runs in sorted(PLAN.items()):
    if sum(count for _, count in runs) > len(sites[row]):
        raise SystemExit(f"ebr_plan: row {row} has {len(sites[row])} sites")
    index = 0
    for pattern, count in runs:
        if pattern is not None:
            group = [name for name in memories if name not in placed and re.search(pattern, name)][:count]
            for name, (x, bel) in zip(group, sites[row][index:index + count]):
                cells[name].setAttr("BEL", bel)
                placed.add(name)
        index += count

left = [name for name in memories if name not in placed]
if left:
    raise SystemExit(f"ebr_plan: no site for {len(left)} EBRs, first {left[0]}")
print(f"ebr_plan: {len(placed)} EBRs placed")

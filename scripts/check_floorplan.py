#!/usr/bin/env python3
"""Check a placed design against the unit regions of flow/floorplan.py.

usage: check_floorplan.py PLACED.json [PLAN]

PLAN defaults to $QLB_FLOORPLAN, then to the plan that make pnr uses.
"""
import json
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import floorplan  # noqa: E402

DEVICE = ["--85k", "--package", "CABGA381"]
SHOWN = {"TRELLIS_COMB": "LUT", "TRELLIS_FF": "FF", "DP16KD": "EBR"}
BEL = re.compile(r"X(\d+)/Y(\d+)/")

# Sites come from the chip database through nextpnr, in a process of their own
BEL_DUMP = """
with open({path!r}, "w") as out:
    for bel in ctx.getBels():
        loc = ctx.getBelLocation(bel)
        out.write(f"{{ctx.getBelType(bel)}} {{loc.x}} {{loc.y}}\\n")
"""


def device_bels():
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "bels.py")
        listing = os.path.join(folder, "bels.txt")
        with open(script, "w") as handle:
            handle.write(BEL_DUMP.format(path=listing))
        result = subprocess.run(["nextpnr-ecp5", *DEVICE, "--run", script, "-q"],
                                capture_output=True, text=True, timeout=300)
        if result.returncode != 0 or not os.path.exists(listing):
            raise SystemExit(f"FAIL nextpnr could not list the device sites:\n{result.stderr[-2000:]}")
        bels = []
        with open(listing) as handle:
            for line in handle:
                kind, x, y = line.split()
                bels.append((kind, int(x), int(y)))
    if not bels:
        raise SystemExit("FAIL nextpnr listed no device sites")
    return bels


def read_design(path):
    with open(path) as handle:
        design = json.load(handle)
    tops = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    module = tops[0] if tops else max(design["modules"].values(), key=lambda m: len(m.get("cells", {})))
    cells, places, drivers, sinks = {}, {}, {}, []
    for name, cell in module.get("cells", {}).items():
        cells[name] = cell["type"]
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            places[name] = (int(match.group(1)), int(match.group(2)))
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = (name, port)
                else:
                    sinks.append((bit, name, port))
    links = []
    for bit, name, port in sinks:
        if bit not in drivers or drivers[bit][0] == name:
            continue
        driver, driver_port = drivers[bit]
        if floorplan.cluster_link(cells[name], port, cells[driver], driver_port):
            links.append((name, driver))
    return cells, places, links


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    if len(sys.argv) == 3:
        try:
            floorplan.select(sys.argv[2])
        except RuntimeError as error:
            raise SystemExit(f"FAIL {error}")
    plan = sys.argv[2] if len(sys.argv) == 3 else os.environ.get("QLB_FLOORPLAN", floorplan.DEFAULT_PLAN)
    cells, places, links = read_design(sys.argv[1])
    fabric = [name for name, kind in cells.items() if kind in floorplan.FABRIC]
    if not fabric or any(name not in places for name in fabric):
        raise SystemExit(f"FAIL {sys.argv[1]} is not a placed design")
    rows, matched = floorplan.assign(cells, links)
    masks = floorplan.site_masks(device_bels())
    failures = [f"prefix {prefix} matches no cell" for prefix in floorplan.unmatched(matched)]

    # Constrained cells outside their region
    outside = {region: [] for region in floorplan.REGIONS}
    for name, row in rows.items():
        region = floorplan.FLOORPLAN[row][1]
        if not floorplan.inside(region, *places[name]):
            outside[region].append(name)

    # Region use by every placed cell, constrained or not
    for region, corners in floorplan.REGIONS.items():
        own = sum(1 for row in rows.values() if floorplan.FLOORPLAN[row][1] == region)
        placed = {}
        for name in fabric:
            if floorplan.inside(region, *places[name]):
                placed[cells[name]] = placed.get(cells[name], 0) + 1
        use = []
        for kind, label in SHOWN.items():
            if kind not in floorplan.FABRIC:
                continue
            sites = masks[region].get(kind, 0).bit_count()
            count = placed.get(kind, 0)
            use.append(f"{label} {count}/{sites} {100 * count / sites:.0f}%" if sites else f"{label} {count}/0")
        print(f"{region:13s} {str(corners):19s} cells {own:6d} outside {len(outside[region]):4d}  " + "  ".join(use))
        for name in outside[region][:5]:
            failures.append(f"{name} at X{places[name][0]}/Y{places[name][1]} is outside {region} {corners}")
        if len(outside[region]) > 5:
            failures.append(f"{len(outside[region]) - 5} more cells outside {region}")

    for line in failures:
        print("FAIL " + line)
    kinds = " ".join(SHOWN.get(kind, kind) for kind in floorplan.FABRIC)
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'}, plan {plan}, {len(rows)} constrained cells "
          f"({kinds}) in {len(floorplan.REGIONS)} regions")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Check every clock crossing of a routed nextpnr-ecp5 run against the crossing list."""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Flops written by these sources count as synchronizer stages
SYNC_SOURCES = ("qlb_sync.sv", "qlb_reset_sync.sv")

KINDS = ("gray", "level", "toggle", "held", "reset", "async")

# Crossings without a bound, which the routed report may show no path for
UNCLOCKED_KINDS = ("reset", "async")

REGISTER_TYPES = ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC")

RESET_SOURCE = "qlb_reset_sync.sv"


def glob(name, pattern):
    """Match a cell name, where only '*' is a wildcard (cell names hold brackets)."""
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def first_stage(name):
    return re.search(r"\.meta(_|\[|$)", name) is not None


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, ok, message):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {message}")


def read_list_tables(path):
    """Rows of every list-table in an RST file, each row a list of cell texts."""
    tables = []
    rows = None
    for line in Path(path).read_text().splitlines():
        if line.startswith(".. list-table::"):
            rows = []
            tables.append(rows)
            continue
        if rows is None:
            continue
        row_start = re.match(r"^\s+\* - ?(.*)$", line)
        cell_start = re.match(r"^\s+- ?(.*)$", line)
        if row_start:
            rows.append([row_start.group(1).strip()])
        elif cell_start and rows:
            rows[-1].append(cell_start.group(1).strip())
        elif line.strip() and not line.startswith(" "):
            rows = None
        elif line.strip() and rows and not line.strip().startswith(":"):
            rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
    return tables


def read_crossings(path):
    """The crossing table: the list-table whose header has Kind, Sink cells and Bound."""
    for rows in read_list_tables(path):
        if not rows:
            continue
        header = [h.lower() for h in rows[0]]
        if "kind" in header and "sink cells" in header and "bound" in header:
            break
    else:
        raise SystemExit(f"{path}: no list-table with Kind, Sink cells and Bound columns")

    name_col, kind_col = header.index("crossing"), header.index("kind")
    sink_col, bound_col = header.index("sink cells"), header.index("bound")
    crossings = []
    for number, row in enumerate(rows[1:], 1):
        if len(row) != len(header):
            raise SystemExit(f"{path}: crossing row {number} has {len(row)} cells, the header {len(header)}")
        kind = row[kind_col].lower()
        if kind not in KINDS:
            raise SystemExit(f"{path}: row '{row[name_col]}' has kind '{kind}', not one of {', '.join(KINDS)}")
        patterns = re.findall(r"``([^`]+)``", row[sink_col])
        if not patterns:
            raise SystemExit(f"{path}: row '{row[name_col]}' names no sink cell pattern")
        bound_text = row[bound_col].lower()
        if bound_text == "none":
            bound = None
        else:
            match = re.fullmatch(r"([0-9.]+) ns", bound_text)
            if not match:
                raise SystemExit(f"{path}: row '{row[name_col]}' bound '{row[bound_col]}' is not 'N ns' or 'none'")
            bound = float(match.group(1))
        if kind in UNCLOCKED_KINDS and bound is not None:
            raise SystemExit(f"{path}: row '{row[name_col]}' is a {kind} crossing and takes no bound")
        if kind not in UNCLOCKED_KINDS and bound is None:
            raise SystemExit(f"{path}: row '{row[name_col]}' needs a bound")
        crossings.append({"name": row[name_col], "kind": kind, "patterns": patterns, "bound": bound})
    if not crossings:
        raise SystemExit(f"{path}: the crossing table is empty")
    return crossings


def clock_of(event):
    """Clock net of a nextpnr event name, or None for <async>."""
    match = re.fullmatch(r"(posedge|negedge) (.+)", event.strip())
    return match.group(2) if match else None


def rule_bound(kind, launch, capture, periods):
    """Bound from the crossing kind and the two clock periods, None if a period is unknown."""
    if kind in UNCLOCKED_KINDS:
        return None
    if kind == "gray":
        if launch not in periods or capture not in periods:
            return None
        return min(periods[launch], periods[capture])
    return periods.get(capture)


# Inputs of a TRELLIS_COMB that reach its outputs without a clock
COMB_INPUTS = ("A", "B", "C", "D", "M", "FCI", "FXA", "FXB", "F1")


class Fanin:
    """Launch clocks of a net, found by walking back through logic cells of the routed netlist."""

    def __init__(self, module, clocks):
        self.cells = module["cells"]
        self.clocks = clocks
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for bit in bits:
                        self.driver[bit] = name
        self.net_names = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                self.net_names.setdefault(bit, []).append(name)

    def clock_name(self, bit):
        names = self.net_names.get(bit, [])
        known = [n for n in names if n in self.clocks]
        return known[0] if known else (names[0] if names else None)

    def launches(self, cell_name, depth=0):
        """Set of launch clocks ('<async>' for pins), or None where the walk cannot tell."""
        cell = self.cells.get(cell_name)
        if cell is None or depth > 64:
            return None
        kind = cell["type"]
        if kind in REGISTER_TYPES:
            clock = cell["connections"].get("CLK", [None])[0]
            return {self.clock_name(clock)} if clock is not None else None
        # a pin and the PLL's lock output change with no clock of the fabric
        if kind == "TRELLIS_IO" or kind == "EHXPLLL":
            return {"<async>"}
        if kind not in ("TRELLIS_COMB", "CCU2C"):
            return None
        found = set()
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "input" or (kind == "TRELLIS_COMB" and pin not in COMB_INPUTS):
                continue
            for bit in bits:
                if isinstance(bit, str) or bit not in self.driver:
                    continue
                more = self.launches(self.driver[bit], depth + 1)
                if more is None:
                    return None
                found |= more
        return found


def crossing_endpoints(report, fanin):
    """Every sink whose arrival is launched by another clock than the one that captures it."""
    endpoints = []
    for net in report["detailed_net_timings"]:
        count = {}
        for sink in net["endpoints"]:
            key = (sink["cell"], sink["port"])
            count[key] = count.get(key, 0) + 1
        launch = clock_of(net["event"])
        taken = set()
        for sink in net["endpoints"]:
            key = (sink["cell"], sink["port"])
            capture = clock_of(sink["event"])
            if capture is None or key in taken:
                continue

            # A sink listed twice has arrivals from two launch clocks, and the
            # report names only the first, so the netlist must tell which.
            if count[key] > 1:
                launches = fanin.launches(net["driver"])
                if launches is None:
                    source = "unknown"
                else:
                    others = sorted(c for c in launches if c not in ("<async>", capture))
                    if not others:
                        continue
                    source = others[0]
            elif launch is None or launch == capture:
                continue
            else:
                source = launch
            taken.add(key)
            delay = max(max(s["delay"]) for s in net["endpoints"] if (s["cell"], s["port"]) == key)
            endpoints.append({"net": net["net"], "driver": net["driver"], "cell": sink["cell"],
                              "port": sink["port"], "launch": source, "capture": capture, "delay": delay})
    return endpoints


def log_clock_pairs(log_text):
    """Clock pairs of the last 'Max delay' block of a nextpnr log."""
    pairs = set()
    for line in log_text.splitlines():
        match = re.match(r"Info: Max delay (.+?)\s+-> (.+?)\s*: ([0-9.]+) ns", line)
        if match:
            launch, capture = clock_of(match.group(1)), clock_of(match.group(2))
            if launch and capture and launch != capture:
                pairs.add((launch, capture))
    return pairs


def inventory(netlist, crossings):
    """Every synchronizer flop of a netlist must fall under a listed crossing, and every row must match one."""
    modules = json.loads(Path(netlist).read_text())["modules"]
    checker = Checker()
    flops = []
    resets = []
    for module in modules.values():
        for name, cell in module["cells"].items():
            source = cell.get("attributes", {}).get("src", "")
            if cell["type"] != "TRELLIS_FF":
                continue
            if SYNC_SOURCES[0] in source and first_stage(name):
                flops.append(name)
            elif RESET_SOURCE in source:
                resets.append(name)
    checker.result(bool(flops), f"{netlist} has no first synchronizer stage")

    # Synthesis names some reset stages after the net they drive, so those
    # may fall under no row and are only counted.
    used = set()
    for name in flops + resets:
        rows = [i for i, c in enumerate(crossings) if any(glob(name, p) for p in c["patterns"])]
        used.update(rows)
        if name in flops:
            checker.result(bool(rows), f"synchronizer stage {name} is under no listed crossing")
    for index, crossing in enumerate(crossings):
        if crossing["kind"] != "held":
            checker.result(index in used, f"listed crossing '{crossing['name']}' matches no synchronizer flop")
    print(f"{len(flops)} first synchronizer stages, {len(resets)} reset stages, "
          f"{len(used)} of {len(crossings)} crossings matched")
    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", help="nextpnr --report JSON, with --detailed-timing-report")
    parser.add_argument("--netlist", help="routed JSON from nextpnr --write")
    parser.add_argument("--inventory", help="synthesized netlist whose synchronizer flops are checked against the list")
    parser.add_argument("--log", help="nextpnr log, whose cross-domain pairs must all be found")
    parser.add_argument("--crossings", default=str(ROOT / "doc" / "cdc.rst"))
    parser.add_argument("--require-all", action="store_true", help="fail on a listed crossing with no path")
    args = parser.parse_args()

    crossings = read_crossings(args.crossings)
    if args.inventory:
        if not Path(args.inventory).is_file():
            raise SystemExit(f"missing {args.inventory}")
        return inventory(args.inventory, crossings)
    if not args.report or not args.netlist:
        raise SystemExit("--report and --netlist are needed, or --inventory")
    for path in (args.report, args.netlist):
        if not Path(path).is_file():
            raise SystemExit(f"missing {path}")
    report = json.loads(Path(args.report).read_text())
    for key in ("fmax", "critical_paths", "detailed_net_timings"):
        if key not in report:
            raise SystemExit(f"{args.report}: no {key} section (run nextpnr with --detailed-timing-report)")
    modules = json.loads(Path(args.netlist).read_text())["modules"]
    cells = next(iter(modules.values()))["cells"]
    periods = {clock: 1000.0 / item["constraint"] for clock, item in report["fmax"].items()}

    checker = Checker()
    endpoints = crossing_endpoints(report, Fanin(next(iter(modules.values())), set(report["fmax"])))
    print(f"{len(endpoints)} crossing endpoints in {args.report}")

    # sort endpoints onto the crossing list
    by_row = {index: [] for index in range(len(crossings))}
    reset_stages = []
    for endpoint in endpoints:
        rows = [index for index, crossing in enumerate(crossings)
                if any(glob(endpoint["cell"], p) for p in crossing["patterns"])]
        text = (f"{endpoint['driver']} -> {endpoint['cell']}.{endpoint['port']} "
                f"({endpoint['launch']} to {endpoint['capture']})")
        if not rows:
            source = cells.get(endpoint["cell"], {}).get("attributes", {}).get("src", "")
            if RESET_SOURCE in source and endpoint["port"] == "LSR":
                reset_stages.append(endpoint)
                continue
            checker.result(False, f"unlisted crossing {text}")
            continue
        by_row[rows[0]].append(endpoint)

    # each listed crossing
    print()
    print(f"| {'Crossing':40s} | {'Kind':6s} | Paths | Worst ns | Bound ns | Result |")
    print(f"|{'-' * 42}|{'-' * 8}|-------|----------|----------|--------|")
    for index, crossing in enumerate(crossings):
        found = by_row[index]
        if not found:
            required = args.require_all and crossing["kind"] not in UNCLOCKED_KINDS
            status = "missing" if required else "no path"
            print(f"| {crossing['name'][:40]:40s} | {crossing['kind']:6s} | {0:5d} | {'':8s} | {'':8s} | {status:6s} |")
            if required:
                checker.result(False, f"listed crossing '{crossing['name']}' has no path in the routed design")
            continue

        problems = []
        bound_used = None
        for endpoint in found:
            source = cells.get(endpoint["cell"], {}).get("attributes", {}).get("src", "")
            if crossing["kind"] != "held" and not any(name in source for name in SYNC_SOURCES):
                problems.append(f"{endpoint['cell']} is not a synchronizer stage (src '{source[:60]}')")
            if crossing["kind"] in UNCLOCKED_KINDS:
                continue

            # Logic between the source register and the first stage can glitch,
            # and the synchronizer may then catch a value that never existed.
            driver_type = cells.get(endpoint["driver"], {}).get("type", "unknown")
            if crossing["kind"] != "held" and driver_type not in REGISTER_TYPES:
                problems.append(f"{endpoint['cell']} is fed by {driver_type} {endpoint['driver']}, not a register "
                                f"(launched by {endpoint['launch']})")
            bound = crossing["bound"]
            derived = rule_bound(crossing["kind"], endpoint["launch"], endpoint["capture"], periods)
            if derived is not None:
                bound = min(bound, derived)
            bound_used = bound if bound_used is None else min(bound_used, bound)
            if endpoint["delay"] > bound:
                problems.append(f"{endpoint['driver']} -> {endpoint['cell']} takes {endpoint['delay']:.2f} ns, "
                                f"over {bound:.2f} ns")
        worst = max(e["delay"] for e in found)
        bound_text = "none" if bound_used is None else f"{bound_used:.2f}"
        status = "pass" if not problems else "FAIL"
        print(f"| {crossing['name'][:40]:40s} | {crossing['kind']:6s} | {len(found):5d} | {worst:8.2f} | "
              f"{bound_text:>8s} | {status:6s} |")
        for problem in problems[:10]:
            print(f"    {problem}")
        checker.result(not problems, f"crossing '{crossing['name']}': {len(problems)} problems")
    if reset_stages:
        print(f"| {'other reset synchronizer stages':40s} | {'reset':6s} | {len(reset_stages):5d} | "
              f"{max(e['delay'] for e in reset_stages):8.2f} | {'none':>8s} | {'pass':6s} |")
    print()

    # The worst path of every clock pair in the log and in critical_paths
    # must be among the endpoints, or the detailed report is incomplete.
    found_pairs = {(e["launch"], e["capture"]) for e in endpoints}
    found_cells = {e["cell"] for e in endpoints}
    if args.log:
        if not Path(args.log).is_file():
            raise SystemExit(f"missing {args.log}")
        pairs = log_clock_pairs(Path(args.log).read_text())
        missing = sorted(pairs - found_pairs)
        checker.result(not missing, f"clock pairs of the log without a crossing endpoint: {missing}")
    for path in report["critical_paths"]:
        launch, capture = clock_of(path["from"]), clock_of(path["to"])
        if not launch or not capture or launch == capture:
            continue
        end_cell = path["path"][-1]["to"]["cell"]
        checker.result(end_cell in found_cells,
                       f"worst path {launch} -> {capture} ends at {end_cell}, not a crossing endpoint found")

    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())

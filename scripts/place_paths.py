#!/usr/bin/env python3
"""List the longest register-to-register paths of a placement before routing.

usage: place_paths.py PLACE_DUMP.json [--paths N] [--nets N]

PLACE_DUMP.json is written by flow/dump_placement.py (nextpnr --pre-route):
the cells with their tile and type, and every net arc with the placer's
predicted delay. nextpnr prints no path before routing ends, so this script
walks the placed netlist itself: arcs take the predicted delay, and cells
take fixed figures (below) that stand in for the device's timing data, so
the sums rank paths and name their nets but are not sign-off figures.

Prints, per clock, the worst paths with each net, its delay and the tiles
it joins, then the nets of the largest predicted delay. Exits 1 on a dump
with no clocked cell or with a combinational loop.
"""
import argparse
import collections
import json
import re
import sys

# Stand-in cell delays, ns.
CLK_TO_Q = {"TRELLIS_FF": 0.4, "DP16KD": 3.5, "TRELLIS_IO": 0.0, "IOLOGIC": 0.4, "SIOLOGIC": 0.4}
SETUP = 0.2
COMB_F = 0.4      # TRELLIS_COMB input to F or OFX
CARRY = 0.06      # FCI to FCO
# Inputs of a TRELLIS_COMB that are written on the clock (LUT RAM write side)
COMB_SYNC_INPUTS = {"WAD0", "WAD1", "WAD2", "WAD3", "WD", "WDI", "WRE", "WCK"}
SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "TRELLIS_RAMW", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC",
              "EHXPLLL", "DCCA", "DCSC", "OSCG", "ECLKSYNCB", "CLKDIVF", "DDRDLLA", "DQSBUFM",
              "TRELLIS_DPR16X4", "EXTREFB", "DCUA", "USRMCLK", "GSR", "SGSR", "JTAGG"}


def short(name, width=70):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("dump")
    parser.add_argument("--paths", type=int, default=3)
    parser.add_argument("--nets", type=int, default=20)
    args = parser.parse_args()
    with open(args.dump) as handle:
        dump = json.load(handle)
    cells, nets = dump["cells"], dump["nets"]

    # clock of every clocked cell: the net on its CLK (or CLKA/CLKB/WCK) port
    clock_of = {}
    fanin = collections.defaultdict(list)   # (cell, port) -> [(net, driver cell, driver port, delay)]
    for net, (dcell, dport, users) in nets.items():
        if dcell.startswith("$PACKER_"):
            continue
        for ucell, uport, delay in users:
            if uport in ("CLK", "CLKA", "CLKB", "WCK", "CLKI"):
                ctype = cells.get(ucell, [0, 0, 0, ""])[3]
                if ctype == "DP16KD":
                    clock_of[(ucell, uport[-1])] = net
                elif ctype in ("TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW"):
                    clock_of.setdefault(ucell, net)
                continue
            fanin[(ucell, uport)].append((net, dcell, dport, delay))
    if not clock_of:
        print("place_paths: no clocked cell in the dump", file=sys.stderr)
        return 1

    def clock_at(cell, port):
        # an EBR's ports belong to the clock of their side, A or B
        if cells.get(cell, [0, 0, 0, ""])[3] == "DP16KD":
            side = re.match(r"(?:AD|DI|DO|CE|OCE|WE|CS|RST)([AB])", port)
            return clock_of.get((cell, side.group(1)), "(none)") if side else "(none)"
        return clock_of.get(cell, "(io)")

    # arrival times through combinational cells, each output worked out once
    inputs_of = collections.defaultdict(list)
    for (ucell, uport), srcs in fanin.items():
        inputs_of[ucell].append(uport)

    def start(cell, port):
        ctype = cells[cell][3]
        if ctype in CLK_TO_Q:
            return (CLK_TO_Q[ctype], None, clock_at(cell, port))
        return None

    state = {}
    memo = {}

    def out_arrival(cell, port):
        key = (cell, port)
        if key in memo:
            return memo[key]
        ctype = cells.get(cell, [0, 0, 0, "?"])[3]
        if ctype != "TRELLIS_COMB":
            memo[key] = start(cell, port) or (0.0, None, "(start)")
            return memo[key]
        if state.get(key) == "busy":
            raise RecursionError(f"combinational loop at {cell}.{port}")
        state[key] = "busy"
        best = (0.0, None, "(const)")
        for iport in inputs_of.get(cell, []):
            if iport in COMB_SYNC_INPUTS:
                continue
            if port == "FCO" and iport not in ("FCI", "A0", "B0", "A1", "B1", "C0", "C1", "D0", "D1", "A", "B", "C", "D"):
                continue
            cell_delay = CARRY if (port == "FCO" and iport == "FCI") else COMB_F
            for net, dcell, dport, delay in fanin[(cell, iport)]:
                t, _, clk = out_arrival(dcell, dport)
                total = t + delay + cell_delay
                if total > best[0]:
                    best = (total, (cell, iport, net, dcell, dport, delay), clk)
        state[key] = "done"
        memo[key] = best
        return best

    sys.setrecursionlimit(200000)
    endpoints = collections.defaultdict(list)   # clock -> [(time, cell, port, net, dcell, dport, delay)]
    try:
        for (ucell, uport), srcs in fanin.items():
            ctype = cells.get(ucell, [0, 0, 0, "?"])[3]
            is_end = (ctype in SEQUENTIAL) or (ctype == "TRELLIS_COMB" and uport in COMB_SYNC_INPUTS)
            if not is_end:
                continue
            for net, dcell, dport, delay in srcs:
                t, _, clk = out_arrival(dcell, dport)
                capture = clock_at(ucell, uport)
                if capture != clk:
                    continue
                endpoints[capture].append((t + delay + SETUP, ucell, uport, net, dcell, dport, delay, clk))
    except RecursionError as err:
        print(f"place_paths: {err}", file=sys.stderr)
        return 1

    def trace(dcell, dport):
        steps = []
        key = (dcell, dport)
        while True:
            t, pred, _ = memo.get(key, (0.0, None, ""))
            if pred is None:
                steps.append(f"    start {short(dcell)}.{dport} ({cells.get(dcell, ['?','?','?','?'])[3]}) "
                             f"at X{cells[dcell][0]}Y{cells[dcell][1]}")
                break
            cell, iport, net, pcell, pport, delay = pred
            steps.append(f"    {delay:5.2f} ns  {short(net)}  X{cells[pcell][0]}Y{cells[pcell][1]}"
                         f" -> X{cells[cell][0]}Y{cells[cell][1]}")
            key = (pcell, pport)
            dcell, dport = pcell, pport
        return list(reversed(steps))

    for clock in sorted(endpoints, key=lambda c: -max(e[0] for e in endpoints[c])):
        ends = sorted(endpoints[clock], key=lambda e: -e[0])
        print(f"clock {clock}: worst {ends[0][0]:.2f} ns ({1000.0 / ends[0][0]:.1f} MHz by these figures)")
        seen = set()
        shown = 0
        for t, ucell, uport, net, dcell, dport, delay, launch in ends:
            steps = trace(dcell, dport)
            if steps[0] in seen:
                continue
            seen.add(steps[0])
            print(f"  {t:6.2f} ns to {short(ucell)}.{uport} (launched by {short(launch, 40)})")
            for step in steps:
                print(step)
            print(f"    {delay:5.2f} ns  {short(net)}  X{cells[dcell][0]}Y{cells[dcell][1]}"
                  f" -> X{cells[ucell][0]}Y{cells[ucell][1]}")
            shown += 1
            if shown >= args.paths:
                break
    arcs = []
    for net, (dcell, dport, users) in nets.items():
        for ucell, uport, delay in users:
            arcs.append((delay, net, dcell, ucell, uport, len(users)))
    arcs.sort(reverse=True)
    print(f"largest predicted arc delays:")
    for delay, net, dcell, ucell, uport, fanout in arcs[:args.nets]:
        print(f"  {delay:5.2f} ns fanout {fanout:5d}  {short(net)} X{cells[dcell][0]}Y{cells[dcell][1]} -> "
              f"{short(ucell, 50)}.{uport} X{cells[ucell][0]}Y{cells[ucell][1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

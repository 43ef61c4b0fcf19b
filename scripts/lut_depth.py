#!/usr/bin/env python3
"""Deepest LUT4 chain into each register group of a synthesized Yosys JSON netlist.

usage: lut_depth.py NETLIST.json [--match REGEX] [--top N]
"""
import argparse
import collections
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--match", default="", help="only register groups whose name matches")
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    top = [name for name, module in modules.items() if module["attributes"].get("top")]
    if len(top) != 1:
        sys.exit("lut_depth.py: no single top module in the netlist")
    cells = modules[top[0]]["cells"]

    driver = {}
    for name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    driver[bit] = name

    # the shortest net name of a bit names its register
    bit_name = {}
    nets = sorted(modules[top[0]]["netnames"].items(), key=lambda item: len(item[0]))
    for net, value in nets:
        for bit in value["bits"]:
            if isinstance(bit, int):
                bit_name.setdefault(bit, net)

    depth_of = {}

    def depth(bit):
        cell = driver.get(bit) if isinstance(bit, int) else None
        if cell is None or cells[cell]["type"] != "LUT4":
            return 0
        if cell not in depth_of:
            depth_of[cell] = 0
            inputs = [cells[cell]["connections"][pin][0] for pin in "ABCD" if pin in cells[cell]["connections"]]
            depth_of[cell] = 1 + max([depth(bit) for bit in inputs] + [0])
        return depth_of[cell]

    sys.setrecursionlimit(100000)
    deepest = collections.defaultdict(int)
    for cell in cells.values():
        if cell["type"] != "TRELLIS_FF":
            continue
        group = re.sub(r"\[.*", "", bit_name.get(cell["connections"]["Q"][0], "?"))
        if not re.search(args.match, group):
            continue
        for pin in ("DI", "CE", "LSR"):
            for bit in cell["connections"].get(pin, []):
                key = f"{group}.{pin}"
                deepest[key] = max(deepest[key], depth(bit))

    for key, levels in sorted(deepest.items(), key=lambda item: (-item[1], item[0]))[:args.top]:
        print(f"{levels:3d} {key}")
    print(f"{sum(1 for cell in cells.values() if cell['type'] == 'LUT4')} LUT4")


if __name__ == "__main__":
    main()

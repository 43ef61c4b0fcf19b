#!/usr/bin/env python3
"""Cells of each unit of the hierarchical synthesis against the customer's estimate.

usage: unit_utilization.py STAT_FILE SEND_FILE [--out FILE]
"""
import argparse
import re
import sys


def below(*names):
    # the instances and everything inside them, paths below qlb_top
    return [name + r"(\..+)?" for name in names]


def core(*names):
    return below(*(r"u_core\." + name for name in names))


# unit, customer's LUT and RAM estimate, instances
UNITS = {
    "mac": ("RGMII MAC with FIFOs, six", 12000, 12,
            below(r"g_port\[\d\]") + core(r"g_link_reset\[\d\]\.u_rx")),
    "parser": ("header parser, six", 7200, 0,
               core(r"g_parser\[\d\]", r"g_parser_reset\[\d\]", r"g_parser_cfg\[\d\]",
                    r"g_link_reset\[\d\]\.u_desc")),
    "aes": ("AES-128 decryptors, three", 9000, 3, core("u_aes", "u_rst_aes", "u_cfg_aes")),
    "table": ("CID table", 8000, 64, core("u_table", "u_rst_table")),
    "record": ("record manager, SRAM controller, path tracker, aging", 6500, 16,
               core("u_record", "u_rst_record", "u_rst_sram", "u_cfg_record",
                    r"u_rst_(followup|scan|decision|result|free)_link")),
    "steer": ("steering, route stage, output queues", 6000, 24,
              core("u_steer", "u_route", "u_rst_steer", "u_rst_route", "u_cfg_steer", "u_cfg_route",
                   "u_rst_routed_link")),
    "host": ("host registers, statistics, reports", 3500, 6,
             core("u_host", "u_rst_host", "u_rst_report_op_link")),
    "lookup": ("lookup arbiter (not in the estimate)", 0, 0,
               core("u_lookup", "u_rst_lookup", r"u_rst_(joined|passed)_link")),
    "top": ("top level, clocks and resets", 0, 0,
            [""] + below("u_clocks", "u_rx_hold_sync", r"u_rst_(core|125)_\w+")),
    "glue": ("glue of the core", 0, 0, [r"u_core"]),
}

# Links between units in the core: instance, sender, receiver. The receiving
# half (u_in) counts to the receiver and the rest of the link's scope to the
# sender. Reset copies outside a link's scope are listed with their unit.
LINKS = [
    (r"g_rx_link\[\d\]", "mac", "parser"),
    (r"g_desc_link\[\d\]\.u_link", "parser", "lookup"),
    (r"g_cell_link\[[0-5]\]", "parser", "steer"),
    (r"g_cell_link\[6\]", "host", "steer"),
    (r"g_host_link\[\d\]\.u_(report|neighbour)", "parser", "host"),
    (r"u_joined_link", "lookup", "steer"),
    (r"u_passed_link", "lookup", "record"),
    (r"u_routed_link", "steer", "record"),
    (r"u_followup_link", "record", "lookup"),
    (r"u_scan_link", "record", "lookup"),
    (r"u_decision_link", "record", "steer"),
    (r"u_result_link", "record", "host"),
    (r"u_free_link", "record", "host"),
    (r"u_report_op_link", "host", "lookup"),
]

# A hold link keeps both halves in one module. SEND_FILE holds the stat of
# its sending half alone, and the rest of the module is the receiver's.
SPLIT_MODULES = ("qlb_hold_link",)

CELLS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD"]
TOP = "qlb_top"

HEADER = re.compile(r"^=== (.+?) ===$", re.MULTILINE)
COUNT = re.compile(r"^\s+(\d+|-)\s+(\S.*)$")
LISTED = re.compile(r"^\s+\d+ {3}\S")
FRAME = re.compile(r"^\s+(\+-+(Local|Count)\b.*|\|\s*)$")


class BadStat(Exception):
    pass


def parse_body(where, body):
    # The type lines follow the "cells" line and the instance lines the
    # "submodules" line, and each list must add up to its line, so a count
    # that was cut or edited is caught here
    cells, types, section = 0, {}, None
    submodules, instances = 0, []
    for number, line in enumerate(body.splitlines(), 1):
        if not line.strip() or FRAME.match(line):
            continue
        found = COUNT.match(line)
        if not found:
            raise BadStat(f"{where}, line {number}: cannot parse {line.strip()!r}")
        value, label = found.groups()
        if not LISTED.match(line):
            section = label if label in ("cells", "submodules") else None
            if label == "cells":
                cells = int(value)
            elif label == "submodules":
                submodules = int(value)
        elif section == "cells":
            if label in types:
                raise BadStat(f"{where}: {label} listed twice")
            types[label] = int(value)
        elif section == "submodules":
            instances += [label] * int(value)
        else:
            raise BadStat(f"{where}, line {number}: {line.strip()!r} outside a list")
    if sum(types.values()) != cells:
        raise BadStat(f"{where}: the cell types add up to {sum(types.values())}, not {cells}")
    if len(instances) != submodules:
        raise BadStat(f"{where}: {len(instances)} submodules listed, not {submodules}")
    return types, sorted(instances)


def parse(text, where, required=True):
    parts = HEADER.split(text)
    if len(parts) < 3 and required:
        raise BadStat(f"{where}: no module block")
    blocks, hierarchy = {}, None
    for name, body in zip(parts[1::2], parts[2::2]):
        if name == "design hierarchy":
            hierarchy = body
            continue
        name = name.removesuffix(" (partially selected)")
        module, _, path = name.partition("$")
        if name == TOP:
            path = TOP
        elif not module or not re.fullmatch(re.escape(TOP) + r"(\.[\w\[\]]+)+", path):
            raise BadStat(f"{where}: block {name!r} is not named module$instance")
        if path in blocks:
            raise BadStat(f"{where}: two blocks for {path}")
        blocks[path] = (module, *parse_body(f"{where}, {name}", body))
    return blocks, hierarchy


def check_hierarchy(blocks, hierarchy, where):
    # Every instance of the tree has a block, and the blocks add up to the
    # design's totals, which a file cut short or a block taken out breaks
    if hierarchy is None:
        raise BadStat(f"{where}: no design hierarchy, the file is incomplete")
    frames = [found.start() for found in re.finditer(r"^\s+\+-+Count", hierarchy, re.MULTILINE)]
    if len(frames) != 2:
        raise BadStat(f"{where}: the design hierarchy has {len(frames)} count lists, not 2")
    tree, totals = hierarchy[frames[0]:frames[1]], hierarchy[frames[1]:]

    listed = set()
    for line in tree.splitlines():
        found = re.match(r"^\s+\d+\s+(\S+)$", line)
        if found:
            listed.add(found.group(1).partition("$")[2] or found.group(1))
        elif line.strip() and not FRAME.match(line):
            raise BadStat(f"{where}: cannot parse {line.strip()!r} in the design hierarchy")
    # the tree leaves out a module without cells of its own, such as qlb_link
    missing = sorted(listed - set(blocks))
    extra = sorted(path for path in set(blocks) - listed if any(blocks[path][1].values()))
    if missing or extra:
        raise BadStat(f"{where}: instances without a block {missing[:5]}, blocks outside the tree {extra[:5]}")

    # the totals end with the top's own submodules, the last lines of the file
    expected, instances = parse_body(f"{where}, design totals", totals)
    if TOP not in blocks or instances != blocks[TOP][2]:
        raise BadStat(f"{where}: the design totals do not end with the submodules of {TOP}")
    found = {}
    for _, types, _ in blocks.values():
        for cell, count in types.items():
            found[cell] = found.get(cell, 0) + count
    for cell in sorted(set(expected) | set(found)):
        if expected.get(cell, 0) != found.get(cell, 0):
            raise BadStat(f"{where}: the blocks hold {found.get(cell, 0)} {cell}, "
                          f"the design totals {expected.get(cell, 0)}")
    return expected


def units_of(path):
    # (sender, receiver) of a link half, (unit, unit) for anything else
    relative = "" if path == TOP else path.removeprefix(TOP + ".")
    for link, sender, receiver in LINKS:
        found = re.fullmatch(rf"u_core\.(?:{link})(?P<rest>\..+)?", relative)
        if found:
            unit = receiver if re.match(r"\.u_in(\.|$)", found["rest"] or "") else sender
            return unit, receiver
    for key, (_, _, _, patterns) in UNITS.items():
        if any(re.fullmatch(pattern, relative) for pattern in patterns):
            return key, key
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat")
    parser.add_argument("send")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        with open(args.stat) as handle:
            blocks, hierarchy = parse(handle.read(), args.stat)
        with open(args.send) as handle:
            sent, _ = parse(handle.read(), args.send, required=False)
        totals = check_hierarchy(blocks, hierarchy, args.stat)
    except OSError as error:
        raise SystemExit(f"cannot read {error.filename}: {error.strerror}")
    except BadStat as error:
        raise SystemExit(str(error))

    split = {path for path, (module, _, _) in blocks.items() if module in SPLIT_MODULES}
    if set(sent) != split:
        raise SystemExit(f"{args.send}: sending halves {sorted(set(sent) ^ split)[:5]} "
                         f"do not match the {len(split)} hold links of {args.stat}")

    # Sum each instance into its unit
    sums = {key: {} for key in list(UNITS) + [None]}
    stray = []

    def add(key, types):
        for cell, count in types.items():
            sums[key][cell] = sums[key].get(cell, 0) + count

    for path, (_, types, _) in blocks.items():
        unit, receiver = units_of(path)
        if unit is None:
            stray.append(path)
        if path in split:
            sending = sent[path][1]
            if any(count > types.get(cell, 0) for cell, count in sending.items()):
                raise SystemExit(f"{args.send}: {path} sends more cells than it holds")
            if sending == types or not any(sending.values()):
                raise SystemExit(f"{args.send}: {path} has no cells on one side")
            add(unit, sending)
            add(receiver, {cell: count - sending.get(cell, 0) for cell, count in types.items()})
        else:
            add(unit, types)

    rows = [(name, luts, rams, sums[key]) for key, (name, luts, rams, _) in UNITS.items()]
    if stray:
        # reported, not fatal, so that a new instance shows in the table
        rows.append(("instances of no unit", 0, 0, sums[None]))
        sys.stderr.write("instances of no unit: " + ", ".join(sorted(stray)) + "\n")

    # Table
    lines = ["| Unit | LUT4 | carry (CCU2C) | LUT RAM (DPR16X4) | FF | EBR | estimate LUTs | estimate RAMs |",
             "|---|---|---|---|---|---|---|---|"]
    for name, luts, rams, counts in rows + [("whole design", 52000, 125, totals)]:
        t = {cell: counts.get(cell, 0) for cell in CELLS}
        lines.append(f"| {name} | {t['LUT4']:,} | {t['CCU2C']:,} | {t['TRELLIS_DPR16X4']:,} | "
                     f"{t['TRELLIS_FF']:,} | {t['DP16KD']} | {luts:,} | {rams} |")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

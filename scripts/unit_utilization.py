#!/usr/bin/env python3
"""Cells of each unit of the hierarchical synthesis against the customer's estimate.

usage: unit_utilization.py STAT_FILE [--out FILE]

STAT_FILE is the `stat` output of flow/synth_units.ys, one block per module
instance named module$instance.path. Exits non-zero when the file is missing,
holds no block, or holds an instance that belongs to no unit.
"""
import argparse
import re
import sys

# instance path prefix, unit name, customer's LUT and RAM estimate
UNITS = [
    (r"qlb_top\.g_port\[\d\]", "RGMII MAC with FIFOs, six", 12000, 12),
    (r"qlb_top\.u_core\.g_parser\[\d\]", "header parser, six", 7200, 0),
    (r"qlb_top\.u_core\.u_aes", "AES-128 decryptors, three", 9000, 3),
    (r"qlb_top\.u_core\.u_table", "CID table", 8000, 64),
    (r"qlb_top\.u_core\.u_record", "record manager, SRAM controller, path tracker, aging", 6500, 16),
    (r"qlb_top\.u_core\.u_(steer|route)", "steering, route stage, output queues", 6000, 24),
    (r"qlb_top\.u_core\.u_host", "host registers, statistics, reports", 3500, 6),
    (r"qlb_top\.u_core\.u_lookup", "lookup arbiter (not in the estimate)", 0, 0),
    (r"qlb_top(\.u_core|\.u_clocks|\.u_rx_hold_sync)?$|qlb_top\.u_clocks\.", "top level, clocks and resets", 0, 0),
]

CELLS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD"]


def parse(text):
    blocks = re.split(r"^=== (.+?) ===$", text, flags=re.MULTILINE)
    result = []
    for name, body in zip(blocks[1::2], blocks[2::2]):
        if name == "design hierarchy":
            continue
        _, _, path = name.partition("$")
        counts = {cell: 0 for cell in CELLS}
        for cell in CELLS:
            match = re.search(r"^\s+(\d+)\s+" + cell + r"$", body, re.MULTILINE)
            if match:
                counts[cell] = int(match.group(1))
        result.append((path or name, counts))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        with open(args.stat) as handle:
            instances = parse(handle.read())
    except OSError as error:
        raise SystemExit(f"cannot read {args.stat}: {error}")
    if not instances:
        raise SystemExit(f"{args.stat}: no module block")

    totals = {unit[1]: {cell: 0 for cell in CELLS} for unit in UNITS}
    unmapped = []
    for path, counts in instances:
        for pattern, name, _, _ in UNITS:
            if re.match(pattern, path):
                for cell in CELLS:
                    totals[name][cell] += counts[cell]
                break
        else:
            unmapped.append(path)
    if unmapped:
        raise SystemExit("instances of no unit: " + ", ".join(unmapped[:10]))

    lines = ["| Unit | LUT4 | carry (CCU2C) | LUT RAM (DPR16X4) | FF | EBR | estimate LUTs | estimate RAMs |",
             "|---|---|---|---|---|---|---|---|"]
    grand = {cell: 0 for cell in CELLS}
    for _, name, luts, rams in UNITS:
        t = totals[name]
        for cell in CELLS:
            grand[cell] += t[cell]
        lines.append(f"| {name} | {t['LUT4']:,} | {t['CCU2C']:,} | {t['TRELLIS_DPR16X4']:,} | "
                     f"{t['TRELLIS_FF']:,} | {t['DP16KD']} | {luts:,} | {rams} |")
    lines.append(f"| whole design | {grand['LUT4']:,} | {grand['CCU2C']:,} | {grand['TRELLIS_DPR16X4']:,} | "
                 f"{grand['TRELLIS_FF']:,} | {grand['DP16KD']} | 52,000 | 125 |")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

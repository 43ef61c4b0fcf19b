#!/usr/bin/env python3
"""No I/O register of the netlist may have its clock enable tied to a constant.

nextpnr 0.11 frees an I/O register that it packs into the I/O logic but
leaves it on the constant net of a tied CE, and its constant packing then
reads the freed cell, which stops packing with a segmentation fault on some
runs and not others. A flip-flop with CE left open is always enabled.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="yosys JSON netlist")
    parser.add_argument("--top", default="qlb_top")
    args = parser.parse_args()

    try:
        module = json.load(open(args.netlist))["modules"][args.top]
    except (OSError, ValueError, KeyError) as error:
        print(f"cannot read module {args.top} of {args.netlist}: {error}")
        print("0 passed, 1 failed")
        return 1

    registers = 0
    tied = []
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] != "TRELLIS_FF" or "syn_useioff" not in cell.get("attributes", {}):
            continue
        registers += 1
        if any(isinstance(bit, str) for bit in cell["connections"].get("CE", [])):
            tied.append(name)

    passed = failed = 0
    if registers == 0:
        print("FAIL no I/O register in the netlist")
        failed += 1
    else:
        print(f"pass: {registers} I/O registers found")
        passed += 1
    for name in tied:
        print(f"FAIL I/O register with CE tied to a constant: {name}")
    if tied:
        failed += 1
    else:
        print("pass: no I/O register has a tied CE")
        passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

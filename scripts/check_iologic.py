#!/usr/bin/env python3
"""Check that every SRAM and RGMII pin register of a routed design sits in an I/O logic site."""

import argparse
import json
import re
import sys
from pathlib import Path

from check_rx_delay import DEFAULT_PORTS as DELAYED_PORTS, DEFAULT_TAPS

# Pins whose registers must be in the I/O cell, and the exceptions among them
DEFAULT_PORTS = r"sram_.*|rgmii_.*"
DEFAULT_EXCLUDE = r"rgmii_rxc(\[\d+\])?"

IOLOGIC_TYPES = ("IOLOGIC", "SIOLOGIC")
DDR_MODES = ("IDDRX1_ODDRX1",)

# IDDRX1_ODDRX1 covers both directions, so the side that this use needs must
# also be wired: the IDDR outputs for an input, the ODDR inputs for an output.
DDR_PINS = {"input": ("RXDATA0", "RXDATA1"), "output": ("TXDATA0", "TXDATA1"), "enable": ("TSDATA0", "TSDATA1")}


def registered(cell, use):
    """True when an I/O logic cell holds a register for this use of the pad."""
    parameters = cell["parameters"]
    if parameters.get("MODE") in DDR_MODES:
        return any(cell["connections"].get(pin) for pin in DDR_PINS[use])
    key = {"output": "OUTREG.OUTREGMODE", "enable": "TSREG.OUTREGMODE", "input": "FF.INREGMODE"}[use]
    return parameters.get(key) == "FF"


def delay_taps(cell):
    """Input delay of an I/O logic cell in DELAYG taps, None when unreadable."""
    value = str(cell["parameters"].get("DELAY.DEL_VALUE", "0"))
    return int(value, 2) if re.fullmatch(r"[01]+", value) else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed JSON from nextpnr --write")
    parser.add_argument("--ports", default=DEFAULT_PORTS, help="regular expression of the checked port names")
    parser.add_argument("--exclude", default=DEFAULT_EXCLUDE, help="regular expression of ports left out")
    parser.add_argument("--delayed", default=DELAYED_PORTS, help="inputs that must carry the receive delay")
    parser.add_argument("--taps", type=int, default=DEFAULT_TAPS, help="their delay in DELAYG taps, every other input 0")
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        raise SystemExit(f"missing {args.netlist}")
    modules = json.loads(Path(args.netlist).read_text())["modules"]
    top = next(iter(modules.values()))
    cells = top["cells"]

    # bit number to top-level port bit
    port_of_bit = {}
    for name, port in top["ports"].items():
        for index, bit in enumerate(port["bits"]):
            port_of_bit[bit] = f"{name}[{index}]" if len(port["bits"]) > 1 else name

    drivers = {}
    loads = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            table = drivers if cell["port_directions"].get(pin) == "output" else loads
            for bit in bits:
                table.setdefault(bit, []).append((name, pin))

    wanted = {bit: port for bit, port in port_of_bit.items()
              if re.fullmatch(args.ports, port.split("[")[0]) and not re.fullmatch(args.exclude, port)}
    pads = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_IO":
            continue
        for bit in cell["connections"].get("B", []):
            if bit in wanted:
                pads[wanted[bit]] = name

    passed = 0
    failed = 0
    rows = []
    for port in sorted(wanted.values(), key=lambda p: (p.split("[")[0], int(p.split("[")[1][:-1]) if "[" in p else 0)):
        pad_name = pads.get(port)
        if pad_name is None:
            rows.append((port, "-", "-", "no pad cell"))
            failed += 1
            continue
        pad = cells[pad_name]
        uses = []
        for pin, bits in pad["connections"].items():
            if pin == "B" or not bits:
                continue
            bit = bits[0]
            if isinstance(bit, str):
                continue
            if pad["port_directions"][pin] == "input":
                use = "enable" if pin in ("T", "IOLTO") else "output"
                others = drivers.get(bit, [])
            else:
                use = "input"
                others = loads.get(bit, [])
            uses.append((use, others))

        if not uses:
            rows.append((port, pad_name, "-", "pad not connected"))
            failed += 1
            continue
        for use, others in uses:
            sites = [(cells[n]["type"], cells[n]["attributes"].get("NEXTPNR_BEL", "unplaced"), cells[n]) for n, _ in others]
            in_iologic = [s for s in sites if s[0] in IOLOGIC_TYPES]
            ok = bool(in_iologic) and len(in_iologic) == len(sites) and all(registered(s[2], use) for s in in_iologic)
            where = ", ".join(f"{kind} {bel}" for kind, bel, _ in sites) or "nothing"
            if use == "input" and in_iologic:
                wanted_taps = args.taps if re.fullmatch(args.delayed, port.split("[")[0]) else 0
                taps = [delay_taps(s[2]) for s in in_iologic]
                if any(t != wanted_taps for t in taps):
                    ok = False
                    where += f", delay {'/'.join(str(t) for t in taps)} taps, wanted {wanted_taps}"
            rows.append((port, pad_name, use, ("pass " if ok else "FAIL ") + where))
            if ok:
                passed += 1
            else:
                failed += 1

    if not wanted:
        print(f"FAIL no port matches '{args.ports}'")
        failed += 1

    print("| Port | Pad | Use | Result and site |")
    print("|---|---|---|---|")
    for row in rows:
        print("| " + " | ".join(row) + " |")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Check that every RGMII receive data and control input carries its input delay in the bitstream configuration."""

import argparse
import json
import re
import sys
from pathlib import Path

TRELLIS = Path("/usr/local/share/trellis/database/ECP5")

# RGMII-ID receive delay of the I/O timing budget (RGMII receive)
DEFAULT_PORTS = r"rgmii_rxd|rgmii_rx_ctl"
DEFAULT_TAPS = 50

# Tile types that hold the I/O logic words of a PIO, by edge and PIO letter,
# as nextpnr-ecp5 writes them (get_pic_tile in its bitstream writer)
PIC_LEFT_AB = {"PICL0", "PICL0_DQS2"}
PIC_LEFT_CD = {"PICL2", "PICL2_DQS1", "MIB_CIB_LR"}
PIC_RIGHT_AB = {"PICR0", "PICR0_DQS2"}
PIC_RIGHT_CD = {"PICR2", "PICR2_DQS1", "MIB_CIB_LR_A"}
PIC_BOTTOM_A = {"PICB0", "EFB0_PICB0", "EFB2_PICB0"}
PIC_BOTTOM_B = {"PICB1", "EFB1_PICB1", "EFB3_PICB1"}


def port_key(port):
    base, _, index = port.partition("[")
    return base, int(index[:-1]) if index else 0


def read_textcfg(path):
    """Device name and each tile's lines of a nextpnr --textcfg file."""
    device = None
    tiles = {}
    section = None
    lines = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line.startswith("."):
            section, _, rest = line.partition(" ")
            lines = None
            if section == ".device":
                device = rest
            elif section == ".tile":
                lines = tiles.setdefault(rest, [])
            elif section == ".tile_group":
                lines = []
            elif section not in (".comment", ".sysconfig", ".bram_init"):
                raise SystemExit(f"{path}:{number}: unknown section '{section}'")
            continue
        if section == ".bram_init" and re.fullmatch(r"[0-9a-fA-F ]+", line):
            continue
        if lines is None or not re.fullmatch(r"(arc|word|enum|unknown): \S+( \S+)?", line):
            raise SystemExit(f"{path}:{number}: unparsed line '{line}'")
        lines.append(line)
    if device is None:
        raise SystemExit(f"{path}: no .device line")
    if not tiles:
        raise SystemExit(f"{path}: no .tile section")
    return device, tiles


class TileGrid:
    def __init__(self, path):
        self.at = {}
        rows = cols = 0
        for name in json.loads(Path(path).read_text()):
            match = re.search(r"R(\d+)C(\d+):(\w+)$", name)
            if not match:
                raise SystemExit(f"{path}: tile name '{name}' without a row and column")
            row, col = int(match.group(1)), int(match.group(2))
            self.at.setdefault((row, col), []).append((name, match.group(3)))
            rows, cols = max(rows, row + 1), max(cols, col + 1)
        self.height, self.width = rows, cols

    def find(self, row, col, types):
        names = [name for name, kind in self.at.get((row, col), []) if kind in types]
        return names[0] if names else None

    def pic_tile(self, x, y, letter):
        """Tile that holds IOLOGIC<letter> of the PIO at X<x>/Y<y>."""
        if y == 0:
            return self.find(1, x, {"PICT0"}) if letter == "A" else self.find(1, x + 1, {"PICT1"})
        if y == self.height - 1:
            return self.find(y, x, PIC_BOTTOM_A) if letter == "A" else self.find(y, x + 1, PIC_BOTTOM_B)
        if x in (0, self.width - 1):
            left = x == 0
            if letter in "AB":
                return self.find(y, x, PIC_LEFT_AB if left else PIC_RIGHT_AB)
            return self.find(y + 2, x, PIC_LEFT_CD if left else PIC_RIGHT_CD)
        return None


def lpf_ports(path, pattern):
    """Located ports of an LPF whose base name matches."""
    ports = set()
    for match in re.finditer(r'LOCATE\s+COMP\s+"([^"]+)"', Path(path).read_text()):
        if re.fullmatch(pattern, match.group(1).split("[")[0]):
            ports.add(match.group(1))
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed JSON from nextpnr --write")
    parser.add_argument("--textcfg", required=True, help="tile configuration from nextpnr --textcfg")
    parser.add_argument("--ports", default=DEFAULT_PORTS, help="regular expression of the delayed port names")
    parser.add_argument("--taps", type=int, default=DEFAULT_TAPS, help="DELAYG taps each of them must carry")
    parser.add_argument("--lpf", help="every matching port located in this LPF must be checked")
    parser.add_argument("--trellis", default=str(TRELLIS), help="Trellis ECP5 database folder")
    args = parser.parse_args()

    for path in (args.netlist, args.textcfg, args.lpf):
        if path and not Path(path).is_file():
            raise SystemExit(f"missing {path}")
    device, tiles = read_textcfg(args.textcfg)
    grid_path = Path(args.trellis) / device / "tilegrid.json"
    if not grid_path.is_file():
        raise SystemExit(f"missing {grid_path}")
    grid = TileGrid(grid_path)

    top = next(iter(json.loads(Path(args.netlist).read_text())["modules"].values()))
    cells = top["cells"]
    port_of_bit = {}
    for name, port in top["ports"].items():
        if not re.fullmatch(args.ports, name):
            continue
        for index, bit in enumerate(port["bits"]):
            port_of_bit[bit] = f"{name}[{index}]" if len(port["bits"]) > 1 else name
    by_bel = {cell["attributes"].get("NEXTPNR_BEL"): cell for cell in cells.values()}
    pads = {}
    for cell in cells.values():
        if cell["type"] == "TRELLIS_IO":
            for bit in cell["connections"].get("B", []):
                if bit in port_of_bit:
                    pads[port_of_bit[bit]] = cell

    word = format(args.taps, "07b")
    rows = []
    passed = 0
    failed = 0
    for port in sorted(port_of_bit.values(), key=port_key):
        pad = pads.get(port)
        bel = pad["attributes"].get("NEXTPNR_BEL", "") if pad else ""
        match = re.fullmatch(r"X(\d+)/Y(\d+)/PIO([A-D])", bel)
        if not match:
            rows.append((port, bel or "-", "-", "FAIL no placed pad"))
            failed += 1
            continue
        x, y, letter = int(match.group(1)), int(match.group(2)), match.group(3)
        faults = []

        # routed netlist
        logic = by_bel.get(f"X{x}/Y{y}/IOLOGIC{letter}")
        if logic is None:
            faults.append("no I/O logic at the pad")
        else:
            parameters = logic["parameters"]
            if parameters.get("MODE") != "IDDRX1_ODDRX1" or not logic["connections"].get("RXDATA0"):
                faults.append(f"I/O logic mode {parameters.get('MODE')} without a DDR input")
            value = parameters.get("DELAY.DEL_VALUE", "")
            taps = int(value, 2) if re.fullmatch(r"[01]+", value) else None
            if taps != args.taps:
                faults.append(f"netlist delay {taps if taps is not None else value or 'missing'}")

        # bitstream configuration
        tile = grid.pic_tile(x, y, letter)
        lines = tiles.get(tile, []) if tile else []
        prefix = f"IOLOGIC{letter}."
        found = [line.split()[2] for line in lines if line.startswith(f"word: {prefix}DELAY.DEL_VALUE ")]
        if tile is None:
            faults.append("no I/O logic tile for the pad")
        elif found != [word]:
            faults.append(f"bitstream DEL_VALUE {found[0] if found else 'missing'}")
        if tile and f"enum: {prefix}MODE IDDRX1_ODDRX1" not in lines:
            faults.append("bitstream I/O logic not in IDDRX1_ODDRX1 mode")

        rows.append((port, bel, tile or "-", ("FAIL " + "; ".join(faults)) if faults else f"pass {args.taps} taps"))
        failed += bool(faults)
        passed += not faults

    if not port_of_bit:
        print(f"FAIL no port matches '{args.ports}'")
        failed += 1
    if args.lpf:
        for port in sorted(lpf_ports(args.lpf, args.ports) - set(port_of_bit.values()), key=port_key):
            rows.append((port, "-", "-", "FAIL located in the LPF but not in the netlist"))
            failed += 1

    print(f"Receive delay of {args.taps} taps (DEL_VALUE {word}) on {device}")
    print("| Port | Pad | Tile | Result |")
    print("|---|---|---|---|")
    for row in rows:
        print("| " + " | ".join(row) + " |")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Stimulus and watched nets of the Icarus four-state run.

usage: gen_fourstate.py stimulus CASE OUT
       gen_fourstate.py nets NETLIST OUT

The first form writes the steps of a case (tests/cases/*.scn) as plain lines
that tb/tb_fourstate.sv reads with $fscanf. The second lists the handshake
nets between the units of the core in the elaborated netlist, as judge calls
that the bench includes. Any step or directive that the bench cannot replay
is an error, so a case is never replayed in part.
"""
import os
import re
import sys

BUCKETS = range(0x1000, 0x2000)
MDIO_CTRL = (0x0004, 0x0006)
PORTS = 6

# reset kinds, numbered as in the bench
RESET_CORE, RESET_125, RESET_RX, RESET_PIN = 0, 1, 2, 3

# card counters read at the end of each case: RX and TX frames of every port
END_READS = [0x0800 + 16 * p + k for p in range(PORTS) for k in (0, 6)]

# directives that only steer the reference model's checks
MODEL_ONLY = {"window", "join_peak", "latency", "free_mac", "fixed_mac", "in_flight"}


class Case:
    def __init__(self, path):
        self.path = path
        self.burst = False
        self.live = False
        self.reset_via = RESET_CORE
        self.out = []

    def fail(self, where, text):
        raise SystemExit(f"{where}: {text}")

    def emit(self, *words):
        self.out.append(" ".join(str(w) for w in words))

    def settle(self):
        if not self.out or self.out[-1] != "settle":
            self.emit("settle")

    def reset(self, kind, port=0):
        if not self.burst:
            self.settle()
        self.emit("reset", kind, port, int(self.burst))

    def read(self, addr):
        self.settle()
        self.emit("wait", 128)
        self.emit("read", addr)

    def directive(self, words, where):
        name, args = words[0], words[1:]
        if name == "burst":
            self.burst = True
        elif name == "live":
            self.live = True
        elif name in ("serial", "settle"):
            if name == "serial":
                self.burst = self.live = False
            self.settle()
        elif name == "run" and args:
            self.emit("wait", int(args[0], 0))
        elif name == "reset" and args:
            if args[0] == "125":
                self.reset(RESET_125)
            elif args[0] == "pin":
                self.reset(RESET_PIN)
            elif args[0] == "rx" and len(args) > 1:
                self.reset(RESET_RX, int(args[1], 0))
            else:
                self.fail(where, "unknown #tb reset " + " ".join(args))
        elif name == "reset_via" and args:
            self.reset_via = {"125": RESET_125, "pin": RESET_PIN}.get(args[0], RESET_CORE)
        elif name == "read" and args:
            self.read(int(args[0], 0))
        elif name == "gap" and len(args) > 1:
            self.emit("gap", int(args[0], 0), int(args[1], 0))
        elif name in MODEL_ONLY:
            pass
        else:
            self.fail(where, "the four-state bench cannot replay #tb " + " ".join(words))

    def step(self, words, where):
        kind, args = words[0], words[1:]
        if kind == "reg":
            addr, data = int(args[0], 0), int(args[1], 0)
            if addr in BUCKETS:
                self.emit("bucket", addr - 0x1000, data & 0xFF)
                return
            if addr in MDIO_CTRL and data >> 31:
                self.fail(where, "MDIO frames are not replayed")
            if not self.live:
                self.settle()
            self.emit("reg", addr, data)
        elif kind == "frame":
            data = bytes.fromhex(args[1])
            flags = 0
            for flag in args[2:]:
                if flag == "phy_error":
                    flags |= 1
                elif flag == "clock_loss":
                    self.fail(where, "clock loss is not replayed")
                elif not (flag == "hold" or flag.startswith("@")):
                    self.fail(where, "unknown frame flag " + flag)
            self.emit("frame", int(args[0], 0), flags, len(data), *(f"{b:02x}" for b in data))
            if not self.burst:
                self.settle()
        elif kind == "end":
            pass
        elif kind == "wait":
            self.settle()
            self.emit("wait", int(args[0], 0))
        elif kind == "reset" and args == ["core"]:
            self.reset(self.reset_via)
            self.reset_via = RESET_CORE
        elif kind == "expect":
            if args and args[0] == "counter":
                self.read(int(args[1], 0))
            else:
                self.settle()
        else:
            self.fail(where, "the four-state bench cannot replay " + " ".join(words))

    def walk(self, path):
        with open(path) as handle:
            for number, text in enumerate(handle, 1):
                where = f"{path}:{number}"
                words = text.split()
                if not words:
                    continue
                if words[0] == "#tb":
                    if len(words) > 1:
                        self.directive(words[1:], where)
                    continue
                words = text.split("#")[0].split()
                if not words:
                    continue
                if words[0] == "include":
                    self.walk(os.path.join(os.path.dirname(path), words[1]))
                else:
                    self.step(words, where)


def stimulus(case_path, out_path):
    case = Case(case_path)
    case.walk(case_path)
    case.settle()
    for addr in END_READS:
        case.read(addr)
    with open(out_path, "w") as out:
        out.write("\n".join(["case " + os.path.basename(case_path)] + case.out + ["end"]) + "\n")


HANDSHAKE = re.compile(r"_(valid|ready|credit|take|taken)$")
DECLARATION = re.compile(r"^\s*(?:wire|reg)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")


def nets(netlist_path, out_path):
    found = []
    inside = False
    with open(netlist_path) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].startswith("\\qlb_core$")
            elif line.startswith("endmodule"):
                inside = False
            elif inside:
                match = DECLARATION.match(line)
                if not match:
                    continue
                name = match.group(3)
                leaf = name.rstrip().split(".")[-1]
                if HANDSHAKE.search(leaf) and not leaf.startswith("unused"):
                    width = int(match.group(1)) - int(match.group(2)) + 1 if match.group(1) else 1
                    found.append((name, width))
    if not found:
        raise SystemExit(f"{netlist_path}: no handshake net in the core")

    with open(out_path, "w") as out:
        out.write("// generated by tests/top/gen_fourstate.py from the elaborated netlist, do not edit\n")
        out.write(f"localparam int NET_COUNT = {len(found)};\n")
        out.write(f"localparam int NET_BITS = {sum(width for _, width in found)};\n\n")
        # The netlist names a net of a generate block with one escaped identifier,
        # where the RTL that Verilator lints has a scope
        for tool, escaped in (("VERILATOR", False), ("", True)):
            out.write(f"`ifdef {tool}\n" if tool else "`else\n")
            out.write("task judge_nets;\n")
            for index, (name, _) in enumerate(found):
                if name.startswith("\\"):
                    name = name + " " if escaped else name.lstrip("\\")
                out.write(f"  if ($isunknown(dut.u_core.{name})) mark(PIN_COUNT + {index});\n")
            out.write("endtask\n")
        out.write("`endif\n\n")
        out.write("function automatic string net_name(input int index);\n  case (index)\n")
        for index, (name, width) in enumerate(found):
            label = name.lstrip("\\").rstrip()
            out.write(f'    {index}: return "{label}{f" [{width}]" if width > 1 else ""}";\n')
        out.write('    default: return "?";\n  endcase\nendfunction\n')


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("stimulus", "nets"):
        raise SystemExit(__doc__)
    if sys.argv[1] == "stimulus":
        stimulus(sys.argv[2], sys.argv[3])
    else:
        nets(sys.argv[2], sys.argv[3])


if __name__ == "__main__":
    main()

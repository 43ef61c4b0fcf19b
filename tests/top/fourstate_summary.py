#!/usr/bin/env python3
"""Sum the four-state logs of the cases and judge what the run as a whole reached.

usage: fourstate_summary.py LOG...

Each LOG is a bench log beside its exit status (NAME.status). A log without
its tally, report lines or status fails. Over all cases, the run must judge a
window after every kind of reset, write and read SRAM records, take reports,
send generated frames, request decryptions and send frames out of two TX
ports at least.
"""
import os
import re
import sys

TALLY = re.compile(r"^(\d+) passed, (\d+) failed$")
WINDOW = re.compile(r"^\d+\s+(\S.*?\))\s+([\d.]+)\s+([\d.]+)\s+(\d+)$")
OUTPUT = re.compile(r"^(\S.*?)\s{2,}(\d+)\s+(\d+)(?:\s+[\d.]+)?$")
REACH = re.compile(r"^SRAM (\d+) reads and (\d+) writes, (\d+) reports taken, (\d+) generated frames, "
                   r"(\d+) decryptions$")
TX = re.compile(r"^TX frames at the pins:((?: \d+){6})$")
KINDS = ["power-up", "core reset", "clk_125 reset", "board reset"]
REACHED = ["SRAM reads", "SRAM writes", "reports taken", "generated frames", "decryptions"]


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    passed = failed = 0
    windows = {kind: 0 for kind in KINDS}
    outputs = {}
    reached = [0] * len(REACHED)
    tx_ports = [0] * 6
    samples = 0

    for path in sys.argv[1:]:
        name = os.path.basename(path)[:-4]
        status_path = path[:-4] + ".status"
        status = open(status_path).read().strip() if os.path.exists(status_path) else "missing"
        lines = open(path).read().splitlines() if os.path.exists(path) else []
        tally = [TALLY.match(line) for line in lines if TALLY.match(line)]
        found_reach = found_tx = False
        in_outputs = False
        for line in lines:
            match = WINDOW.match(line)
            if match and not in_outputs:
                for kind in KINDS:
                    if match.group(1).startswith(kind):
                        windows[kind] += 1
            if line.startswith("output "):
                in_outputs = True
                continue
            if in_outputs:
                match = OUTPUT.match(line)
                if match:
                    judged, unknown = outputs.get(match.group(1), (0, 0))
                    outputs[match.group(1)] = (judged + int(match.group(2)), unknown + int(match.group(3)))
                    continue
                in_outputs = False
            match = REACH.match(line)
            if match:
                found_reach = True
                for index in range(len(REACHED)):
                    reached[index] += int(match.group(index + 1))
            match = TX.match(line)
            if match:
                found_tx = True
                for port, count in enumerate(match.group(1).split()):
                    tx_ports[port] += int(count)
            match = re.match(r"^\d+ resets judged, (\d+) samples", line)
            if match:
                samples += int(match.group(1))

        if not tally:
            print(f"FAIL {name}: no tally (exit {status})")
            failed += 1
            continue
        case_passed, case_failed = int(tally[-1].group(1)), int(tally[-1].group(2))
        passed += case_passed
        failed += case_failed
        print(f"{name}: {case_passed} passed, {case_failed} failed, exit {status}")
        if status != "0" and case_failed == 0:
            print(f"FAIL {name}: exit {status} with no failed check")
            failed += 1
        if not (found_reach and found_tx):
            print(f"FAIL {name}: no traffic figures in the log")
            failed += 1

    print()
    print(f"{'output':48} {'samples':>14} {'unknown':>9}")
    for name, (judged, unknown) in outputs.items():
        print(f"{name:48} {judged:14,} {unknown:9,}")
    print()
    print("windows judged: " + ", ".join(f"{windows[kind]} after {kind}" for kind in KINDS))
    print(f"samples: {samples:,}, one every 2 ns")
    print("reached: " + ", ".join(f"{count:,} {what}" for what, count in zip(REACHED, reached)))
    print("TX frames by port: " + " ".join(str(count) for count in tx_ports))

    checks = [(windows[kind] > 0, f"window after a {kind}") for kind in KINDS]
    checks += [(count > 0, what) for what, count in zip(REACHED, reached)]
    checks.append((sum(count > 0 for count in tx_ports) >= 2, "frames out of two TX ports at least"))
    for ok, what in checks:
        if ok:
            passed += 1
        else:
            print(f"FAIL the run has no {what}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

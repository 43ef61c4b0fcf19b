#!/usr/bin/env python3
"""Summarize nextpnr-ecp5 runs: utilization, each clock against its target, hold, worst paths.

usage: pnr_summary.py RUN_DIR [RUN_DIR...]   (each holding report.json and nextpnr.log)
Exits non-zero when a report or a log section is missing, a clock misses its target, hold fails,
or a net promoted to a global network was not routed on one.
"""
import json
import os
import re
import sys

# nextpnr-ecp5 0.11 checks hold in its timing analysis after routing, on every
# register-to-register path of one clock and between related clocks. The end
# points with a hold time from the device database are the slice flip-flop
# inputs (DI, M, CE, LSR), the LUT RAM write ports and the DP16KD inputs, and
# IOLOGIC inputs count with 0 ns. Paths from and to pins are not timed, because
# the LPF gives no input or output delays, and clock-domain crossings between
# unrelated clocks are not checked either. The log prints a count and an error
# for each violation, and no line at all when there are none, so a clean result
# is read only from a log that holds the post-route timing report.
HOLD_VIOLATIONS = re.compile(r"(\d+) Hold/min time violations")

# A promoted net with loads other than clock inputs was left out of "Routing
# globals" without a message when the clocks held networks 0 to 7, and
# neither router then routed it, so every promoted net must appear there.
PROMOTED = re.compile(r"^Info:\s+promoting clock net (\S+) to global network", re.MULTILINE)
ROUTED_GLOBAL = re.compile(r"^Info:\s+routing clock net (?:\$glbnet\$)?(\S+) using global \d+", re.MULTILINE)

RESOURCES = [("TRELLIS_COMB", "LUT4 (comb)"), ("TRELLIS_FF", "FF"), ("DP16KD", "EBR"),
             ("MULT18X18D", "DSP 18x18"), ("TRELLIS_IO", "I/O"), ("TRELLIS_RAMW", "LUT RAM"),
             ("EHXPLLL", "PLL"), ("DCCA", "global clock")]


def hold_violations(log):
    """The count of hold violations, or None when the log holds no post-route timing report."""
    violations = HOLD_VIOLATIONS.findall(log)
    if violations:
        return int(violations[-1])
    routed = log.rfind("Routing complete.")
    timed = log.rfind("Max frequency for clock")
    if routed < 0 or timed < routed or "Program finished normally." not in log:
        return None
    return 0


def unrouted_globals(log):
    """Nets promoted to a global network that no "routing clock net" line names."""
    return sorted(set(PROMOTED.findall(log)) - set(ROUTED_GLOBAL.findall(log)))


def summarize(run):
    report_path = os.path.join(run, "report.json")
    log_path = os.path.join(run, "nextpnr.log")
    for path in (report_path, log_path):
        if not os.path.exists(path):
            raise SystemExit(f"missing {path}")
    with open(report_path) as handle:
        report = json.load(handle)
    with open(log_path) as handle:
        log = handle.read()
    for key in ("fmax", "utilization", "critical_paths"):
        if key not in report:
            raise SystemExit(f"{report_path}: no {key} section")

    lines = [f"### {os.path.basename(run.rstrip('/'))}", "", "| Resource | Used | Available |", "|---|---|---|"]
    for key, name in RESOURCES:
        item = report["utilization"].get(key)
        if item:
            lines.append(f"| {name} | {item['used']} | {item['available']} |")

    lines += ["", "| Clock | Achieved MHz | Target MHz | Met |", "|---|---|---|---|"]
    met = True
    for clock, item in sorted(report["fmax"].items()):
        ok = item["achieved"] >= item["constraint"]
        met &= ok
        lines.append(f"| {clock} | {item['achieved']:.2f} | {item['constraint']:.3f} | {'yes' if ok else 'no'} |")

    hold = re.findall(r"^.*hold.*$", log, re.MULTILINE | re.IGNORECASE)
    lines += ["", "Hold lines of the log:" if hold else "The log has no hold line."]
    lines += ["    " + h.strip() for h in hold[-6:]]
    violations = hold_violations(log)
    if violations is None:
        met = False
        lines.append("FAIL hold: the log has no post-route timing report")
    elif violations:
        met = False
        lines.append(f"FAIL hold: {violations} violations")

    unrouted = unrouted_globals(log)
    if unrouted:
        met = False
        lines.append(f"FAIL globals: {len(unrouted)} promoted nets not routed on a global network, "
                     f"first {unrouted[0]}")

    lines += ["", "| From | To | Delay ns | Start cell | End cell |", "|---|---|---|---|---|"]
    for path in report["critical_paths"][:8]:
        steps = path["path"]
        delay = sum(s["delay"] for s in steps)
        lines.append(f"| {path['from']} | {path['to']} | {delay:.2f} | "
                     f"{steps[0]['from']['cell'][:60]} | {steps[-1]['to']['cell'][:60]} |")
    return "\n".join(lines), met


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    all_met = True
    for run in sys.argv[1:]:
        text, met = summarize(run)
        all_met &= met
        print(text + "\n")
    return 0 if all_met else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Judge the full-rate runs from their logs and write build/fullrate/summary.md."""
import argparse
import datetime
import os
import re
import subprocess
import sys

# line rate of minimum frames, 84 bytes on the wire at 125 M bytes/s a port
PORT_RATE = 125e6 / 84 / 1e6
# the PHY clocks may run up to 100 ppm slow
PORT_FLOOR = PORT_RATE * (1 - 100e-6)
LATENCY_NS = 4000.0
SRAM_LIMIT = 0.7 * 125.0
NUM_ENTRIES = 32768

# input port to output port in the three-client, three-server layout
OUTPUT_OF = {0: 3, 1: 4, 2: 5, 3: 0, 4: 1, 5: 2}
STOPPED_PORT = 1

TITLES = {
    "line": "six ports at line rate",
    "sram": "SRAM worst case",
    "storm": "report storm on one bucket",
    "keys": "key changeover",
    "clock": "PHY clock stop and restart",
}


def parse(path):
    run = {"fails": [], "ports": {}, "reasons": {}}
    if not os.path.exists(path):
        return run
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("FAIL"):
                run["fails"].append(line)
            m = re.match(r"^\S+: (\d+) passed, (\d+) failed$", line)
            if m:
                run["tally"] = (int(m.group(1)), int(m.group(2)))
            m = re.match(r"^figure port (\d) in (\d+) ([\d.]+) Mpps out (\d+) ([\d.]+) Mpps worst ([\d.]+) ns$", line)
            if m:
                run["ports"][int(m.group(1))] = {
                    "in": int(m.group(2)), "in_rate": float(m.group(3)),
                    "out": int(m.group(4)), "out_rate": float(m.group(5)), "worst": float(m.group(6))}
            m = re.match(r"^figure rate in ([\d.]+) out ([\d.]+) Mpps$", line)
            if m:
                run["rate"] = (float(m.group(1)), float(m.group(2)))
            m = re.match(r"^figure fates (\d+) measured (\d+) forwarded (\d+) dropped (\d+) aborted (\d+) undecided$", line)
            if m:
                run["fates"] = tuple(int(g) for g in m.groups())
            m = re.match(r"^figure drop reason (\d+) (\d+)$", line)
            if m:
                run["reasons"][int(m.group(1))] = int(m.group(2))
            m = re.match(r"^figure sram (\d+) reads (\d+) writes (\d+) turnarounds in (\d+) us, "
                         r"words ([\d.]+) M/s, bus cycles ([\d.]+) M/s$", line)
            if m:
                run["sram"] = {"reads": int(m.group(1)), "writes": int(m.group(2)), "turnarounds": int(m.group(3)),
                               "us": int(m.group(4)), "words": float(m.group(5)), "bus": float(m.group(6))}
            m = re.match(r"^figure grants parser ([\d.]+) report ([\d.]+) followup ([\d.]+) scanner ([\d.]+) M/s, "
                         r"decisions ([\d.]+) M/s$", line)
            if m:
                run["grants"] = [float(g) for g in m.groups()]
            m = re.match(r"^figure acks(.*)$", line)
            if m:
                words = m.group(1).split()
                run["acks"] = {words[i]: int(words[i + 1]) for i in range(0, len(words) - 1, 2)}
            m = re.match(r"^figure model entries (\d+) records (\d+)$", line)
            if m:
                run["entries"] = (int(m.group(1)), int(m.group(2)))
            m = re.match(r"^figure window ([\d.]+) ([\d.]+) us$", line)
            if m:
                run["window"] = (float(m.group(1)), float(m.group(2)))
            m = re.match(r"^figure simulated ([\d.]+) us$", line)
            if m:
                run["simulated"] = float(m.group(1))
    return run


class Judge:
    def __init__(self, name):
        self.name = name
        self.rows = []

    def row(self, what, figure, target, ok):
        self.rows.append((what, figure, target, "pass" if ok is True else "FAIL" if ok is False else "figure"))

    def missing(self, what):
        self.row(what, "not reported", "", False)

    @property
    def passed(self):
        return bool(self.rows) and all(r[3] != "FAIL" for r in self.rows)


def agreement(judge, run, status):
    tally = run.get("tally")
    if tally is None or status is None:
        why = "no closing tally" if tally is None else "no exit status"
        judge.row("model agrees on every packet", why, "0 failed, exit 0", False)
        return
    code, _ = status
    judge.row("model agrees on every packet", f"{tally[0]} passed, {tally[1]} failed, exit {code}",
              "0 failed, exit 0", tally[1] == 0 and code == 0)


def no_loss(judge, run, what="every measured frame forwarded"):
    fates = run.get("fates")
    if fates is None:
        return judge.missing(what)
    measured, forwarded, dropped, aborted, undecided = fates
    reasons = ", ".join(f"reason {r}: {n}" for r, n in sorted(run["reasons"].items()))
    figure = f"{forwarded} of {measured}, {dropped} dropped{' (' + reasons + ')' if reasons else ''}, " \
             f"{aborted} aborted, {undecided} undecided"
    judge.row(what, figure, "all", forwarded == measured)


def total_rate(judge, run, ports):
    rate = run.get("rate")
    if rate is None:
        return judge.missing("packet rate")
    floor = ports * PORT_FLOOR
    judge.row("packets in at the RX pins", f"{rate[0]:.4f} Mpps", f">= {floor:.4f} Mpps", rate[0] >= floor)
    judge.row("packets out at the TX pins", f"{rate[1]:.4f} Mpps", f">= {floor:.4f} Mpps", rate[1] >= floor)


def worst_latency(run, ports):
    values = [run["ports"][p]["worst"] for p in ports if p in run["ports"]]
    return max(values) if len(values) == len(ports) else None


def judge_run(name, run, status, runs):
    judge = Judge(name)
    agreement(judge, run, status)
    if name == "line":
        total_rate(judge, run, 6)
        no_loss(judge, run)
        worst = worst_latency(run, range(6))
        if worst is None:
            judge.missing("worst latency, minimum frame, RX to TX pins")
        else:
            judge.row("worst latency, minimum frame, RX to TX pins", f"{worst:.0f} ns", f"<= {LATENCY_NS:.0f} ns",
                      worst <= LATENCY_NS)
    elif name == "sram":
        rate = run.get("rate")
        floor = 6 * PORT_FLOOR
        if rate is None:
            judge.missing("packets in at the RX pins")
        else:
            judge.row("packets in at the RX pins", f"{rate[0]:.4f} Mpps", f">= {floor:.4f} Mpps", rate[0] >= floor)
        entries = run.get("entries")
        if entries is None:
            judge.missing("table entries")
        else:
            judge.row("table entries (model, after the run)", f"{entries[0]}", f"{NUM_ENTRIES}", entries[0] == NUM_ENTRIES)
        sram = run.get("sram")
        grants = run.get("grants")
        if sram is None or grants is None:
            judge.missing("SRAM bus cycles")
        else:
            judge.row("scanner entries", f"{grants[3]:.3f} M/s", "> 0", grants[3] > 0)
            judge.row("record words at the SRAM pins", f"{sram['words']:.2f} M/s "
                      f"({sram['reads']:,} reads, {sram['writes']:,} writes in {sram['us']} us)", "", None)
            judge.row("SRAM bus cycles with turnarounds", f"{sram['bus']:.2f} M/s ({sram['turnarounds']:,} turnarounds)",
                      f"< {SRAM_LIMIT:.1f} M/s", sram["bus"] < SRAM_LIMIT)
        fates = run.get("fates")
        if fates is not None:
            judge.row("frames forwarded (four outputs take six inputs)", f"{fates[1]} of {fates[0]}", "", None)
    elif name == "storm":
        rate = run.get("rate")
        floor = 2 * PORT_FLOOR
        if rate is None:
            judge.missing("client packets in")
        else:
            judge.row("client packets in at the RX pins", f"{rate[0]:.4f} Mpps", f">= {floor:.4f} Mpps",
                      rate[0] >= floor)
        no_loss(judge, run, "client frames forwarded")
        grants = run.get("grants")
        if grants is None:
            judge.missing("operations")
        else:
            judge.row("record manager decisions", f"{grants[4]:.3f} M/s", "", None)
            judge.row("table grants: parser, report, follow-up, scanner",
                      " / ".join(f"{g:.3f}" for g in grants[:4]) + " M/s", "", None)
        acks = run.get("acks")
        if acks:
            judge.row("report outcomes, each ack checked against the model at the TX pins",
                      ", ".join(f"{k} {v:,}" for k, v in acks.items()), "", None)
        worst = worst_latency(run, [0, 1])
        if worst is not None:
            judge.row("worst client latency", f"{worst:.0f} ns", f"<= {LATENCY_NS:.0f} ns", worst <= LATENCY_NS)
    elif name == "keys":
        total_rate(judge, run, 6)
        no_loss(judge, run, "packets forwarded across the changeover")
    elif name == "clock":
        others = [p for p in range(6) if p != STOPPED_PORT]
        ports = run["ports"]
        line = runs.get("line")
        if len(ports) < 6:
            judge.missing("per-port figures")
            return judge
        for p in others:
            count_ok = ports[p]["in"] == ports[OUTPUT_OF[p]]["out"] and ports[p]["in_rate"] >= PORT_FLOOR
            judge.row(f"port {p} frames in, out at port {OUTPUT_OF[p]}",
                      f"{ports[p]['in']}, {ports[OUTPUT_OF[p]]['out']} at {ports[p]['in_rate']:.4f} Mpps",
                      "equal, line rate", count_ok)
            if line and p in line["ports"]:
                judge.row(f"port {p} frames in, against the line-rate run", f"{ports[p]['in']}",
                          f"{line['ports'][p]['in']}", ports[p]["in"] == line["ports"][p]["in"])
        worst = worst_latency(run, others)
        judge.row("worst latency of the other ports", f"{worst:.0f} ns", f"<= {LATENCY_NS:.0f} ns",
                  worst <= LATENCY_NS)
        if line and worst_latency(line, others) is not None:
            before = worst_latency(line, others)
            judge.row("the same, against the line-rate run", f"{worst:.0f} ns", f"<= {before + 8:.0f} ns "
                      "(line-rate run and one byte time)", worst <= before + 8)
        stopped_out = ports[OUTPUT_OF[STOPPED_PORT]]["out"]
        judge.row(f"port {STOPPED_PORT} frames out after the restart, without a reset",
                  f"{stopped_out} of {ports[STOPPED_PORT]['in']} in", f"{ports[STOPPED_PORT]['in'] - 1} "
                  "(all but the frame cut by the stop)", stopped_out == ports[STOPPED_PORT]["in"] - 1)
        judge.row("table and SRAM state against the model", "in the tally above", "no difference", None)
    return judge


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--length-us", required=True)
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    head = subprocess.run(["git", "-C", args.root, "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "-C", args.root, "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True).stdout.strip()
    state = "clean" if head and not dirty else "modified" if head else "unknown"

    runs, statuses = {}, {}
    for name in args.runs:
        runs[name] = parse(os.path.join(args.out, "logs", name + ".log"))
        status_path = os.path.join(args.out, "logs", name + ".status")
        statuses[name] = None
        if os.path.exists(status_path):
            with open(status_path) as handle:
                words = handle.read().split()
                if len(words) == 2:
                    statuses[name] = (int(words[0]), int(words[1]))

    judges = [judge_run(name, runs[name], statuses[name], runs) for name in args.runs]

    lines = ["# Full-rate runs", "",
             f"Commit {head or 'unknown'}, work tree {state}, {float(args.length_us):.0f} us of traffic a run, "
             f"written {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC.", ""]
    lines += ["| Run | Result | Wall time (s) | Simulated (us) | Speed (simulated us a wall second) |",
              "|---|---|---|---|---|"]
    for judge in judges:
        run, status = runs[judge.name], statuses[judge.name]
        wall = status[1] if status else None
        sim = run.get("simulated")
        speed = f"{sim / wall:.1f}" if wall and sim else ""
        lines.append(f"| {TITLES[judge.name]} (`{judge.name}`) | {'PASS' if judge.passed else 'FAIL'} | "
                     f"{wall if wall is not None else 'not finished'} | {f'{sim:.0f}' if sim else ''} | {speed} |")
    for judge in judges:
        lines += ["", f"## {TITLES[judge.name]}", "", "| Check | Figure | Target | Result |", "|---|---|---|---|"]
        for what, figure, target, result in judge.rows:
            lines.append(f"| {what} | {figure} | {target} | {result} |")
        fails = runs[judge.name]["fails"]
        if fails:
            lines += ["", "First failures of the bench:", ""]
            lines += ["    " + f[:300] for f in fails[:5]]
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.md"), "w") as handle:
        handle.write(text)
    print(text)
    passed = sum(j.passed for j in judges)
    print(f"{passed} passed, {len(judges) - passed} failed")
    return 0 if passed == len(judges) else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Release sign-off of the routed seeds: clocks, hold, crossings, I/O registers and delays, pins and options."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
sys.path.insert(0, str(SCRIPTS))
from pnr_summary import hold_violations, unrouted_globals  # noqa: E402

FORBIDDEN_OPTION = re.compile(r"--[\w-]*allow[-_](fail|unconstrained)")
UNCONSTRAINED_IO = re.compile(r"is unconstrained in LPF and will be automatically placed")


def run(command, limit):
    """Exit code and output of a check, a time-out or a crash counting as a failure."""
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        return 1, f"time-out after {limit} s"
    except OSError as error:
        return 1, str(error)
    return result.returncode, result.stdout + result.stderr


def last_line(text):
    lines = [line for line in text.strip().splitlines() if line.strip()]
    return lines[-1].strip() if lines else "no output"


def log_result(log_text):
    """Hold and global-network verdicts of a log, each with its text."""
    violations = hold_violations(log_text)
    if violations is None:
        hold = (False, "no hold figure in the log (no post-route timing report)")
    else:
        hold = (violations == 0, f"{violations} hold violations")
    unrouted = unrouted_globals(log_text)
    globals_text = f"{len(unrouted)} promoted nets not routed, first {unrouted[0]}" if unrouted else "all routed"
    return hold, (not unrouted, globals_text)


def forbidden_options(run_dir):
    """Signs that a run used an allow-fail or allow-unconstrained option."""
    found = []
    command_file = run_dir / "command.txt"
    if command_file.is_file():
        found += [f"command.txt: {m.group(0)}" for m in FORBIDDEN_OPTION.finditer(command_file.read_text())]
    else:
        found.append("no command.txt with the nextpnr command line")
    log = run_dir / "nextpnr.log"
    if log.is_file() and UNCONSTRAINED_IO.search(log.read_text()):
        found.append("log: an I/O was placed without an LPF location")
    placed = run_dir / "placed.json"
    if placed.is_file():
        settings = next(iter(json.loads(placed.read_text())["modules"].values())).get("settings", {})
        if any("allowfail" in key.lower().replace("_", "") for key in settings):
            found.append("placed.json: timing/allowFail setting")
    else:
        found.append("no placed.json")
    return found


def makefile_options(makefile):
    """Allow options on the nextpnr command lines of the Makefile."""
    text = makefile.read_text().replace("\\\n", " ")
    return [m.group(0) for line in text.splitlines() if "nextpnr" in line
            for m in FORBIDDEN_OPTION.finditer(line)]


def seed_of(run_dir):
    match = re.search(r"seed(\d+)", run_dir.name)
    if not match:
        raise SystemExit(f"{run_dir}: the folder name does not give a seed (…_seedN)")
    return int(match.group(1))


def release_met(seeds, committed):
    """The committed seed and at least one other must meet every clock with hold."""
    if committed not in seeds or not seeds[committed]:
        return False
    return any(met for seed, met in seeds.items() if seed != committed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+",
                        help="run folders holding report.json, placed.json, nextpnr.log and <top>.config")
    parser.add_argument("--committed", type=int, default=1, help="the committed seed")
    parser.add_argument("--lpf", default=str(ROOT / "constraints" / "qlb_top.lpf"))
    parser.add_argument("--netlist", default=str(ROOT / "build" / "synth" / "qlb_top.json"))
    parser.add_argument("--top", default="qlb_top")
    parser.add_argument("--crossings", default=str(ROOT / "doc" / "cdc.rst"))
    parser.add_argument("--makefile", default=str(ROOT / "Makefile"))
    parser.add_argument("--out", help="also write the markdown excerpt here")
    args = parser.parse_args()

    runs = {seed_of(Path(r)): Path(r) for r in args.runs}
    if len(runs) != len(args.runs):
        raise SystemExit("two run folders give the same seed")
    if len(runs) < 4:
        print(f"FAIL only {len(runs)} seeds given, the release reports four")

    speed = re.search(r"s(\d+)_seed", Path(args.runs[0]).name)
    lines = [f"Sign-off of speed grade {speed.group(1) if speed else 'unknown'}, committed seed {args.committed}", ""]
    checks = []

    # every seed, clocks and hold
    seeds_met = {}
    lines += ["| Seed | Committed | Every clock met | Worst clock, MHz achieved of target | Hold | Global nets | Options |",
              "|---|---|---|---|---|---|---|"]
    for seed, run_dir in sorted(runs.items()):
        code, output = run([sys.executable, str(SCRIPTS / "pnr_summary.py"), str(run_dir)], 600)
        clocks_met = False
        worst = "no report"
        report_path = run_dir / "report.json"
        if report_path.is_file():
            fmax = json.loads(report_path.read_text()).get("fmax", {})
            if fmax:
                clocks_met = all(item["achieved"] >= item["constraint"] for item in fmax.values())
                clock, item = min(fmax.items(), key=lambda c: c[1]["achieved"] / c[1]["constraint"])
                worst = f"{clock.replace('$glbnet$', '')} {item['achieved']:.1f} of {item['constraint']:.1f}"
            else:
                worst = "no fmax section"
        log_path = run_dir / "nextpnr.log"
        if log_path.is_file():
            (hold_ok, hold_text), (globals_ok, globals_text) = log_result(log_path.read_text())
        else:
            (hold_ok, hold_text), (globals_ok, globals_text) = (False, "no log"), (False, "no log")
        options = forbidden_options(run_dir)
        seeds_met[seed] = code == 0 and clocks_met and hold_ok and globals_ok and not options
        lines.append(f"| {seed} | {'yes' if seed == args.committed else ''} | {'yes' if clocks_met else 'no'} | "
                     f"{worst} | {hold_text} | {globals_text} | {'; '.join(options) or 'none'} |")
        if code != 0:
            faults = [line for line in output.splitlines() if line.startswith(("FAIL", "missing"))]
            if not clocks_met and report_path.is_file():
                faults.insert(0, "a clock misses its target")
            lines.append(f"|   | pnr_summary | {'; '.join(faults) or last_line(output)[:80]} | | | | |")
    lines.append("")
    met_list = ", ".join(str(seed) for seed, met in sorted(seeds_met.items()) if met) or "none"
    checks.append(("committed seed and one other meet every clock with hold",
                   release_met(seeds_met, args.committed) and len(runs) >= 4, f"seeds met: {met_list}"))

    # committed seed, crossings and I/O registers
    committed_dir = runs.get(args.committed)
    if committed_dir is None:
        checks.append(("committed seed present", False, f"no run folder for seed {args.committed}"))
    else:
        code, output = run([sys.executable, str(SCRIPTS / "check_cdc.py"),
                            "--report", str(committed_dir / "report.json"),
                            "--netlist", str(committed_dir / "placed.json"),
                            "--log", str(committed_dir / "nextpnr.log"),
                            "--crossings", args.crossings, "--require-all"], 600)
        checks.append(("clock crossings listed, synchronized and bounded", code == 0, last_line(output)))
        code, output = run([sys.executable, str(SCRIPTS / "check_iologic.py"),
                            str(committed_dir / "placed.json")], 600)
        checks.append(("SRAM and RGMII registers in I/O logic", code == 0, last_line(output)))
        code, output = run([sys.executable, str(SCRIPTS / "check_rx_delay.py"), str(committed_dir / "placed.json"),
                            "--textcfg", str(committed_dir / f"{args.top}.config"), "--lpf", args.lpf], 600)
        checks.append(("RGMII receive delay on every RXD and RX_CTL input of the bitstream", code == 0,
                       last_line(output)))

    code, output = run([sys.executable, str(SCRIPTS / "check_pins.py"), "--lpf", args.lpf,
                        "--json", args.netlist, "--top", args.top], 600)
    checks.append(("every port has its pin and I/O standard", code == 0 and " 0 failed" in last_line(output),
                   last_line(output)))

    options = makefile_options(Path(args.makefile))
    checks.append(("no allow option on a nextpnr line of the Makefile", not options, " ".join(options)))

    lines += ["| Check | Result | Detail |", "|---|---|---|"]
    for title, ok, detail in checks:
        lines.append(f"| {title} | {'pass' if ok else 'FAIL'} | {detail} |")
    passed = sum(1 for _, ok, _ in checks if ok)
    failed = len(checks) - passed
    lines += ["", f"{passed} passed, {failed} failed"]

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

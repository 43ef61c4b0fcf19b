#!/usr/bin/env python3
"""Run the project's check list and print 'N passed, N failed'."""
import argparse
import concurrent.futures
import os
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# name, command, time limit in seconds
CHECKS = [
    ("tools", "scripts/check_tools.sh", 60),
    ("lint", "make -s lint", 600),
]


def load_extra():
    path = os.path.join(ROOT, "tests", "checks.txt")
    extra = []
    if not os.path.exists(path):
        return extra
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) != 3 or not fields[1].isdigit():
                raise SystemExit(f"tests/checks.txt:{number}: expected 'name seconds command'")
            extra.append((fields[0], fields[2], int(fields[1])))
    names = [name.split("<")[0] for name, _, _ in CHECKS + extra]
    for name, _, _ in extra:
        if "<" in name and name.split("<")[1] not in names:
            raise SystemExit(f"tests/checks.txt: {name} waits for an unknown check")
    return extra


def run_one(name, command, limit, log_dir, niceness=0):
    """Run one check in its own process group; return its status, wall time and CPU time."""
    start = time.time()
    log_path = os.path.join(log_dir, f"{name}.log")
    argv = [shutil.which("bash"), "-c", command]
    if niceness:
        argv = ["nice", "-n", str(niceness)] + argv
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(argv, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            log.write(f"cannot start: {error}\n")
            return f"FAIL (cannot start: {error.strerror})", time.time() - start, 0.0
        timed_out = False
        while True:
            pid, wait_status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                break
            if time.time() - start > limit:
                # The whole group goes, so that no simulator of a timed-out check loads the machine
                timed_out = True
                os.killpg(process.pid, signal.SIGKILL)
                pid, wait_status, usage = os.wait4(process.pid, 0)
                break
            time.sleep(0.5)
        process.returncode = os.waitstatus_to_exitcode(wait_status)
    if timed_out:
        status = f"FAIL (time-out after {limit} s)"
    elif process.returncode == 0:
        status = "pass"
    else:
        status = f"FAIL (exit {process.returncode})"
    return status, time.time() - start, usage.ru_utime + usage.ru_stime


def report(name, result):
    status, wall, cpu = result
    print(f"{name:28s} {status:28s} {wall:7.1f} s  cpu {cpu:7.1f} s", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="run only these checks")
    parser.add_argument("--jobs", type=int, default=10, help="checks run side by side")
    args = parser.parse_args()

    checks = CHECKS + load_extra()
    if args.only:
        unknown = set(args.only) - {name.split("<")[0] for name, _, _ in checks}
        if unknown:
            raise SystemExit(f"unknown checks: {' '.join(sorted(unknown))}")
        checks = [c for c in checks if c[0].split("<")[0] in args.only]

    log_dir = os.path.join(ROOT, "build", "checks")
    os.makedirs(log_dir, exist_ok=True)
    begin = time.time()

    # The tools check runs first, alone. Then the checks start in the order of
    # the list, lint first and then tests/checks.txt, and one named 'a<b'
    # starts after b has passed. Starts are a second apart, because lint,
    # synth and top_ci each begin with 'make files', whose write, compare and
    # move of build/synth/files.f fails when two of them overlap. A check that
    # others wait for, and those that wait, keep the normal priority and every
    # other check runs at nice 5, so that the chain keeps its core while the
    # builds beside it ask for more.
    waited = {name.partition("<")[2] for name, _, _ in checks if "<" in name}
    results = {}
    for name, command, limit in CHECKS[:1]:
        if any(c[0] == name for c in checks):
            results[name] = run_one(name, command, limit, log_dir)
            report(name, results[name])
    waiting = [c for c in checks if c[0] not in results]
    last_start = 0.0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        running = {}
        while waiting or running:
            for check in list(waiting):
                if len(running) >= args.jobs:
                    break
                name, command, limit = check
                base, _, after = name.partition("<")
                if after and after not in results:
                    if after not in [c[0].split("<")[0] for c in waiting] + \
                            [n for n in running.values()]:
                        results[base] = ("FAIL (not run: " + after + " not run)", 0.0, 0.0)
                        report(base, results[base])
                        waiting.remove(check)
                    continue
                waiting.remove(check)
                if after and results[after][0] != "pass":
                    results[base] = (f"FAIL (not run: {after} failed)", 0.0, 0.0)
                    report(base, results[base])
                    continue
                niceness = 0 if after or base in waited else 5
                time.sleep(max(0.0, last_start + 1.0 - time.time()))
                last_start = time.time()
                running[pool.submit(run_one, base, command, limit, log_dir, niceness)] = base
            if not running:
                continue
            done, _ = concurrent.futures.wait(running, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in done:
                base = running.pop(future)
                results[base] = future.result()
                report(base, results[base])

    failed = [name for name, (status, _, _) in results.items() if status != "pass"]
    for name in failed:
        log_path = os.path.join(log_dir, f"{name}.log")
        if os.path.exists(log_path):
            with open(log_path) as log:
                tail = log.readlines()[-20:]
            print(f"--- {name}")
            sys.stdout.write("".join("    | " + line for line in tail))
    cpu = sum(result[2] for result in results.values())
    print(f"wall {time.time() - begin:.0f} s, cpu {cpu:.0f} s over {len(results)} checks, {args.jobs} side by side")
    passed = len(results) - len(failed)
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

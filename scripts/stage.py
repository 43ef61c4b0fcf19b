#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs or its command changed.

usage: stage.py STAMP --inputs FILE... [--outputs FILE...] -- COMMAND...
"""
import hashlib
import os
import subprocess
import sys


def tool_of(command):
    words = list(command)
    if words and words[0].split("/")[-1] == "env":
        words = words[1:]
        while words and "=" in words[0]:
            words = words[1:]
    return words[0].split("/")[-1] if words else ""


def digest(paths, command):
    sha = hashlib.sha256(" ".join(command).encode())
    for path in sorted(set(paths)):
        sha.update(path.encode())
        with open(path, "rb") as handle:
            sha.update(handle.read())
    for tool in ("yosys -V", "nextpnr-ecp5 --version"):
        if tool_of(command) == tool.split()[0]:
            sha.update(subprocess.run(tool, shell=True, capture_output=True, text=True).stdout.encode())
    return sha.hexdigest()


def main():
    args = sys.argv[1:]
    if "--" not in args or not args or args[0].startswith("--"):
        raise SystemExit(__doc__)
    split = args.index("--")
    stamp, options, command = args[0], args[1:split], args[split + 1:]
    inputs, outputs, target = [], [], None
    for item in options:
        if item in ("--inputs", "--outputs"):
            target = inputs if item == "--inputs" else outputs
        elif target is None:
            raise SystemExit(__doc__)
        else:
            target.append(item)
    missing = [p for p in inputs if not os.path.isfile(p)]
    if missing:
        raise SystemExit(f"stage inputs missing: {' '.join(missing)}")
    want = digest(inputs, command)
    have = open(stamp).read().strip() if os.path.exists(stamp) else ""
    if have == want and all(os.path.exists(p) for p in outputs):
        print(f"{stamp}: inputs unchanged, stage kept")
        return 0
    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(want + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

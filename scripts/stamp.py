#!/usr/bin/env python3
# ==============================================================================
# stamp.py: rerun a flow stage only when its inputs' content changes
# ==============================================================================
"""stamp.py STAMP -i INPUT... [-o OUTPUT...] -- COMMAND..."""

import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(inputs, command):
    sha = hashlib.sha256()
    sha.update("\0".join(command).encode())
    for path in sorted(set(inputs)):
        sha.update(b"\0" + path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    return sha.hexdigest()


def main():
    argv = sys.argv[1:]
    if "--" not in argv:
        sys.exit("stamp: usage: stamp.py STAMP -i INPUT... [-o OUTPUT...] -- COMMAND...")
    split = argv.index("--")
    command = argv[split + 1:]
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("-i", "--inputs", nargs="+", required=True)
    parser.add_argument("-o", "--outputs", nargs="*", default=[])
    args = parser.parse_args(argv[:split])
    if not command:
        parser.error("no command after --")

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"stamp: missing input {' '.join(missing)}")

    name = os.path.basename(args.stamp).rsplit(".", 1)[0]
    expected = digest(args.inputs, command)
    stored = ""
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            stored = handle.readline().strip()
    outputs_present = all(os.path.exists(path) for path in args.outputs)
    # A stage whose inputs and command are unchanged keeps its outputs
    if stored == expected and outputs_present:
        print(f"stamp: {name} inputs unchanged, stage kept")
        os.utime(args.stamp)
        return

    # Remove the stamp first, so that an interrupted run is redone
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    start = time.monotonic()
    result = subprocess.run(command)
    elapsed = time.monotonic() - start
    if result.returncode != 0:
        sys.exit(f"stamp: {name} failed (exit {result.returncode}) after {elapsed:.0f} s")
    for path in args.outputs:
        if not os.path.exists(path):
            sys.exit(f"stamp: {name} wrote no {path}")
    with open(args.stamp, "w") as handle:
        handle.write(expected + "\n")
        handle.write(f"elapsed_s {elapsed:.1f}\n")
    print(f"stamp: {name} done in {elapsed:.0f} s")


if __name__ == "__main__":
    main()

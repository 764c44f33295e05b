#!/usr/bin/env python3
# ==============================================================================
# reference.py: synthesized reference netlist of release 1.2 for equivalence
# ==============================================================================
#
# Writes release 1.1's synthesized netlist with every module whose RTL the
# metal patch changes taken from the synthesis of the patched RTL instead.
#
#   python3 eco/metal/reference.py --base 1.1.v --patched 1.2.v --patch rtl.patch --output reference.v
#
# Each synthesis maps the ramp filter's arrays as memories and merges their
# write ports into wider words, and the synthesis of the 1.2 sources packs the
# bits into other flops than 1.1's did, so 281 of its registers differ from
# the layout's by name while the RTL is the same. Every other module keeps
# 1.1's synthesis of the same RTL, which the layout was built from.

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"REFERENCE-ERROR: {message}")
    sys.exit(1)


def modules(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    parts = re.split(r"(?m)^(?=module )", text)
    head = parts[0]
    found = {}
    for part in parts[1:]:
        end = part.find("\nendmodule")
        if end < 0:
            fail(f"{path}: module without endmodule: {part.splitlines()[0]}")
        name = part.split(None, 2)[1]
        found[name] = part[:end + len("\nendmodule")] + "\n"
    if not found:
        fail(f"{path} holds no module")
    return head, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    changed = re.findall(r"(?m)^\+\+\+ b/rtl/(\w+)\.sv\s*$", Path(args.patch).read_text())
    if not changed:
        fail(f"{args.patch} changes no RTL file")

    head, base = modules(args.base)
    _, patched = modules(args.patched)
    if set(base) != set(patched):
        fail(f"the two netlists hold different modules: {sorted(set(base) ^ set(patched))[:5]}")

    taken = []
    for stem in changed:
        names = [name for name in patched if name.startswith(f"\\{stem}$")]
        if not names:
            fail(f"no module of {stem}.sv in {args.patched}")
        taken.extend(names)

    with open(args.output, "w") as handle:
        handle.write(head)
        for name in base:
            handle.write(patched[name] if name in taken else base[name])
    print(f"reference: {len(base)} modules, {len(taken)} from the patched synthesis: {' '.join(taken)}")


if __name__ == "__main__":
    main()

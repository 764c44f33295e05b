#!/usr/bin/env python3
# ==============================================================================
# check_cells.py: masters in a netlist or layout against the approved list
# ==============================================================================

import argparse
import collections
import re
import subprocess
import sys
import tempfile
from pathlib import Path

VERILOG_KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign",
    "supply0", "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam",
    "specify", "endspecify", "initial", "always", "function", "endfunction", "task", "endtask",
    "generate", "endgenerate", "genvar", "integer", "real", "time", "primitive", "endprimitive",
}

ODB_MASTERS = """
import sys
import odb
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    sys.exit("no block in " + sys.argv[1])
for instance in chip.getBlock().getInsts():
    print("MASTER", instance.getMaster().getName())
"""


class ReadError(Exception):
    pass


def verilog_masters(path):
    """Counts the modules and cells instantiated in a structural netlist, minus its own modules."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    defined = set(re.findall(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)", text))
    if not defined:
        raise ReadError(f"{path}: no module")
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    instance = re.compile(
        rf"(?:^|;)\s*({identifier})\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?({identifier})\s*(?:\[[^\]]*\]\s*)?\(",
        re.S)
    masters = collections.Counter()
    for body in re.findall(r"\bmodule\b.*?\bendmodule\b", text, flags=re.S):
        body = body[body.index(";") + 1:]
        for master, _name in instance.findall(";" + body):
            if master not in VERILOG_KEYWORDS and master not in defined:
                masters[master] += 1
    return masters


def def_masters(path):
    text = Path(path).read_text()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ReadError(f"{path}: no COMPONENTS section")
    masters = collections.Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M))
    if sum(masters.values()) != int(section.group(1)):
        raise ReadError(f"{path}: COMPONENTS says {section.group(1)}, read {sum(masters.values())}")
    return masters


def odb_masters(path):
    if not Path(path).is_file():
        raise ReadError(f"{path}: no such file")
    with tempfile.NamedTemporaryFile("w", suffix=".py") as script:
        script.write(ODB_MASTERS)
        script.flush()
        try:
            result = subprocess.run(
                ["openroad", "-python", "-no_splash", "-exit", script.name, str(path)],
                capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise ReadError(f"{path}: openroad did not run: {error}")
    if result.returncode != 0:
        lines = [line.strip() for line in result.stderr.splitlines() if line.strip()]
        causes = [line for pattern in (r"what\(\)", r"error") for line in lines if re.search(pattern, line, re.I)]
        cause = (causes or lines or [""])[0]
        raise ReadError(f"{path}: openroad failed ({result.returncode}): {cause}")
    masters = collections.Counter(
        line.split()[1] for line in result.stdout.splitlines() if line.startswith("MASTER "))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Fail on any master that is not on the approved list.")
    parser.add_argument("--approved", required=True, type=Path, help="approved_cells.txt from celllist.py")
    parser.add_argument("designs", nargs="+", type=Path, help="netlists (.v), DEF or OpenDB files")
    arguments = parser.parse_args()

    approved = {line.strip() for line in arguments.approved.read_text().splitlines() if line.strip()}
    if not approved:
        raise ReadError(f"{arguments.approved}: empty")

    failed = False
    for design in arguments.designs:
        suffix = design.suffix.lower()
        if suffix in (".v", ".sv", ".vg"):
            masters = verilog_masters(design)
        elif suffix == ".def":
            masters = def_masters(design)
        elif suffix == ".odb":
            masters = odb_masters(design)
        else:
            raise ReadError(f"{design}: unknown kind of file")
        count = sum(masters.values())
        if count == 0:
            raise ReadError(f"{design}: no instances")
        offenders = {master: number for master, number in masters.items() if master not in approved}
        print(f"check_cells: {design}: {count} instances of {len(masters)} masters")
        for master, number in sorted(offenders.items()):
            print(f"check_cells: {design}: not approved: {master} ({number})")
        failed |= bool(offenders)

    print("check_cells: FAIL" if failed else "check_cells: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReadError, OSError, UnicodeDecodeError) as error:
        print(f"check_cells: error: {error}", file=sys.stderr)
        sys.exit(2)

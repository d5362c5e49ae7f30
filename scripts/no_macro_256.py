#!/usr/bin/env python3
"""Withdrawn SRAM search"""

import argparse
import collections
import gzip
import os
import pathlib
import re
import subprocess
import sys

# The withdrawn macro is fakeram_256x64 in the stock kit; the 7-prefixed spelling is matched too.
NAME = "fakeram_256x64"
PATTERN = re.compile(r"fakeram7?_256x64")
KEPT = "fakeram7_128x64"
TIMEOUT = 600


def netlist_findings(path):
    """Return the findings and a count of the kept SRAM's instances."""
    text = path.read_text(errors="replace")
    findings = [f"{path}:{number}: {line.strip()[:100]}"
                for number, line in enumerate(text.splitlines(), 1) if PATTERN.search(line)]
    kept = len(re.findall(rf"^\s*{KEPT}\s", text, re.M))
    return findings, f"{kept} instances of {KEPT}"


def odb_findings(path):
    """Read the database in OpenROAD's Python and list library masters and instances by name."""
    worker = (
        "import os, odb\n"
        "db = odb.dbDatabase.create()\n"
        "odb.read_db(db, os.environ['SEARCH_ODB'])\n"
        "for lib in db.getLibs():\n"
        "    for master in lib.getMasters():\n"
        "        print('master', master.getName())\n"
        "block = db.getChip().getBlock()\n"
        "for inst in block.getInsts():\n"
        "    print('inst', inst.getMaster().getName(), inst.getName())\n"
        "print('end', block.getName())\n"
    )
    session = subprocess.run(["openroad", "-python", "-no_splash", "-exit", "/dev/stdin"], input=worker, text=True,
                             capture_output=True, timeout=TIMEOUT, env=dict(os.environ, SEARCH_ODB=str(path)))
    lines = session.stdout.splitlines()
    if session.returncode != 0 or not lines or not lines[-1].startswith("end "):
        raise RuntimeError(f"{path}: openroad ended with {session.returncode}: {session.stderr.strip()[-300:]}")
    findings = []
    instances = collections.Counter()
    masters = 0
    for line in lines:
        kind, _, rest = line.partition(" ")
        if kind == "master":
            masters += 1
            if PATTERN.search(rest):
                findings.append(f"{path}: library master {rest}")
        elif kind == "inst":
            master, _, inst = rest.partition(" ")
            instances[master] += 1
            if PATTERN.search(master) or PATTERN.search(inst):
                findings.append(f"{path}: instance {inst} of {master}")
        elif kind == "end":
            continue
        elif not line.startswith("[WARNING ORD-0039]"):
            raise RuntimeError(f"{path}: unparsed line from openroad '{line}'")
    return findings, f"{masters} masters, {sum(instances.values())} instances, {instances[KEPT]} of {KEPT}"


def gds_findings(path):
    """Read the layout in KLayout and list its cells by name."""
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    findings = []
    kept = 0
    for cell in layout.each_cell():
        if PATTERN.search(cell.name):
            findings.append(f"{path}: cell {cell.name} with {cell.parent_cells()} parents")
        if cell.name == KEPT:
            kept = sum(1 for _ in cell.each_parent_inst())
    tops = ", ".join(cell.name for cell in layout.top_cells())
    return findings, f"{layout.cells()} cells under {tops}, {kept} placements of {KEPT}"


def folder_findings(path):
    """Search the name and content of every file in a folder, unpacking gzip files."""
    findings = []
    files = 0
    for file in sorted(path.rglob("*")):
        if not file.is_file():
            continue
        files += 1
        if PATTERN.search(file.name):
            findings.append(f"{file}: file name")
        data = file.read_bytes()
        if file.suffix == ".gz":
            data = gzip.decompress(data)
        if re.search(PATTERN.pattern.encode(), data):
            findings.append(f"{file}: content")
    if not files:
        raise RuntimeError(f"{path}: no files")
    return findings, f"{files} files"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--odb", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--folder", action="append", default=[], help="the kit or a folder of views")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.unlink(missing_ok=True)
    lines = []
    failures = []

    def say(line):
        print(f"no_macro_256: {line}", flush=True)
        lines.append(line)

    # Search each file with the reader of its kind
    searches = [(netlist_findings, args.netlist, "netlist"), (odb_findings, args.odb, "database"),
                (gds_findings, args.gds, "layout"), (folder_findings, args.folder, "folder")]
    for search, paths, kind in searches:
        for name in paths:
            path = pathlib.Path(name)
            if not path.exists():
                failures.append(f"missing {kind} {path}")
                say(f"{kind} {path}: missing")
                continue
            try:
                findings, summary = search(path)
            except Exception as error:
                failures.append(f"{kind} {path} could not be read: {error}")
                say(f"{kind} {path}: unreadable")
                continue
            say(f"{kind} {path}: {summary}, {len(findings)} naming {NAME}")
            failures.extend(findings)
    if not (args.netlist and args.odb and args.gds and args.folder):
        failures.append("give at least one netlist, database, layout and folder")

    # Write the report
    for line in failures:
        say(f"failed: {line}")
    verdict = "PASS" if not failures else "FAIL"
    say(verdict)
    report.write_text("\n".join(lines) + "\n")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())

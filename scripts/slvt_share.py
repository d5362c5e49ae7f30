#!/usr/bin/env python3
"""Threshold flavour share"""

import argparse
import collections
import pathlib
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Physical-only cells are left out of the count, since the final netlists are written without them.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri", "assign", "parameter",
                "localparam"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)$", re.S)


def parse_netlist(path):
    """Return {module: Counter(cell: count)} and the statements that could not be read."""
    text = path.read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    unparsed = []
    for name, body in re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        cells = collections.Counter()
        # The header runs to the first semicolon
        statements = body.split(";")[1:]
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in DECLARATIONS:
                continue
            match = INSTANCE.match(statement)
            if not match:
                unparsed.append(f"{path}: module {name}: {statement[:100]}")
                continue
            cells[match[1]] += 1
        modules[name] = cells
    if not modules:
        unparsed.append(f"{path}: no module")
    return modules, unparsed


def expand(modules, name, copies, totals, physical, macros, unknown, seen):
    """Add the leaf cells under one module, multiplied by its copies."""
    if name in seen:
        raise ValueError(f"module {name} instantiates itself")
    for cell, count in modules[name].items():
        if cell in modules:
            expand(modules, cell, copies * count, totals, physical, macros, unknown, seen | {name})
        elif PHYSICAL.match(cell):
            physical[cell] += copies * count
        elif CELL.search(cell):
            totals[FLAVOURS[CELL.search(cell)[1]]] += copies * count
        elif cell.startswith("fakeram7_"):
            macros[cell] += copies * count
        else:
            unknown[cell] += copies * count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--block", default="", help="hardened partition, counted once for each copy")
    parser.add_argument("--block-count", type=int, default=0)
    parser.add_argument("--max-pct", type=float, required=True, help="SLVT share limit")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.unlink(missing_ok=True)
    lines = []
    failures = []

    def say(line):
        print(f"slvt_share: {line}", flush=True)
        lines.append(line)

    # Read every netlist
    modules = {}
    for netlist in args.netlist:
        path = pathlib.Path(netlist)
        if not path.is_file():
            failures.append(f"missing netlist {path}")
            continue
        say(f"reading {path}")
        found, unparsed = parse_netlist(path)
        failures.extend(f"unparsed statement {line}" for line in unparsed)
        for name in found:
            if name in modules:
                failures.append(f"module {name} is defined twice")
        modules.update(found)

    # Count the leaf cells through the hierarchy
    if not failures:
        if args.top not in modules:
            failures.append(f"top module {args.top} is in no netlist")
        elif args.block and args.block not in modules:
            failures.append(f"partition {args.block} is in no netlist")
        elif args.block and modules[args.top][args.block] != args.block_count:
            failures.append(f"{args.top} has {modules[args.top][args.block]} copies of {args.block}, "
                            f"expected {args.block_count}")
    if not failures:
        levels = [(args.top, "whole block")]
        if args.block:
            levels.append((args.block, "one copy of the partition"))
        for name, label in levels:
            totals = collections.Counter({flavour: 0 for flavour in FLAVOURS.values()})
            physical = collections.Counter()
            macros = collections.Counter()
            unknown = collections.Counter()
            expand(modules, name, 1, totals, physical, macros, unknown, frozenset())
            counted = sum(totals.values())
            share = 100.0 * totals["SLVT"] / counted if counted else 0.0
            say(f"{name} ({label}): {counted} cells, LVT {totals['LVT']}, RVT {totals['RVT']}, "
                f"SLVT {totals['SLVT']} ({share:.1f}%)")
            say(f"{name}: left out: macros {dict(macros) or 'none'}, physical-only cells {dict(physical) or 'none'}")
            if unknown:
                failures.append(f"{name}: cells of no known flavour {dict(unknown)}")
            if name == args.top:
                if not counted:
                    failures.append(f"{name} has no standard cell")
                elif share > args.max_pct:
                    failures.append(f"SLVT {share:.1f}% of {counted} cells, over {args.max_pct:g}%")

    # Write the report
    for line in failures:
        say(f"failed: {line}")
    verdict = "PASS" if not failures else "FAIL"
    say(f"limit: SLVT at most {args.max_pct:g}% of the standard cells of {args.top}, "
        f"each copy of a partition counted, tie cells counted, taps, fill and decaps left out")
    say(verdict)
    report.write_text("\n".join(lines) + "\n")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())

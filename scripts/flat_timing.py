#!/usr/bin/env python3
"""Flat timing across the hierarchy"""

import argparse
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
MACRO = "fakeram7_128x64"

# Result lines of the sta session: key and the number of fields after it (None for any)
FIELDS = {
    "corner": 1, "mode": 1, "copies": None, "parasitics": 1, "held_gates": 1, "unconstrained": 1,
    "constraint_warnings": 1, "setup_wns_ps": 1, "setup_tns_ps": 1, "hold_wns_ps": 1, "hold_tns_ps": 1,
    "clock_driver": 3, "core_sinks": 9, "core_copy": 6, "core_own": 5, "host_sinks": 7, "partially_annotated": 1,
    "done": 0,
}


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="block netlists first, the top last")
    parser.add_argument("--spef", default="", help="the top's parasitics")
    parser.add_argument("--block", default="", help="hardened partition linked flat")
    parser.add_argument("--block-count", type=int, default=0)
    parser.add_argument("--block-spef", default="")
    parser.add_argument("--merged", action="store_true",
                        help="the top's parasitics come from the merged layout and hold every copy")
    parser.add_argument("--macros", type=int, required=True, help="SRAM clock pins expected on the core clock")
    parser.add_argument("--host-clock", default="")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--core-max-ps", type=float, required=True)
    parser.add_argument("--core-skew-ps", type=float, required=True)
    parser.add_argument("--host-max-ps", type=float)
    parser.add_argument("--kit", default=str(ROOT / "build" / "kit" / "asap7"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each sta session")
    parser.add_argument("--clock-only", action="store_true", help="judge clock insertion and skew alone")
    parser.add_argument("--without-parasitics", action="store_true",
                        help="development only: time the top without its SPEF, print estimates and fail")
    return parser.parse_args()


def read_results(path):
    results = {"core_copy": []}
    problems = []
    if not path.is_file():
        return results, [f"{path} was not written"]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] not in FIELDS:
            problems.append(f"{path}:{number}: unparsed line '{line}'")
            continue
        key, values = words[0], words[1:]
        if FIELDS[key] is not None and len(values) != FIELDS[key]:
            problems.append(f"{path}:{number}: {key} has {len(values)} fields, expected {FIELDS[key]}")
            continue
        if key == "core_copy":
            results[key].append(values)
        else:
            results[key] = values
    if "done" not in results:
        problems.append(f"{path}: the session stopped before its last result")
    return results, problems


def number(results, key, index=0):
    return float(results[key][index])


def judge(args, mode, corner, results):
    """Return the failures of one session and the lines of its summary."""
    failures = []
    lines = []
    label = f"{mode}/{corner}"

    # Judge setup at the slow corner and hold at both
    setup, hold = number(results, "setup_wns_ps"), number(results, "hold_wns_ps")
    lines.append(f"{label}: setup WNS {setup:.2f} ps, TNS {number(results, 'setup_tns_ps'):.2f} ps; "
                 f"hold WNS {hold:.2f} ps, TNS {number(results, 'hold_tns_ps'):.2f} ps")
    if corner == "slow" and setup < 0 and not args.clock_only:
        failures.append(f"{label}: setup WNS {setup:.2f} ps")
    if corner in ("slow", "fast") and hold < 0 and not args.clock_only:
        failures.append(f"{label}: hold WNS {hold:.2f} ps")

    # Check that every driver has parasitics on both sides of a partition pin
    if args.spef:
        if "partially_annotated" not in results:
            failures.append(f"{label}: no count of partially annotated drivers")
        elif int(results["partially_annotated"][0]):
            failures.append(f"{label}: {results['partially_annotated'][0]} drivers with parasitics on one side of "
                            "a partition pin only")

    # Count unconstrained endpoints
    unconstrained = int(results["unconstrained"][0])
    warnings = int(results["constraint_warnings"][0])
    lines.append(f"{label}: {unconstrained} unconstrained endpoints, {warnings} other constraint warnings, "
                 f"{results['held_gates'][0]} clock gates opened for scan enable")
    if unconstrained and not args.clock_only:
        failures.append(f"{label}: {unconstrained} unconstrained endpoints")
    if warnings and not args.clock_only:
        failures.append(f"{label}: {warnings} warnings from check_setup")

    # Check the copies and their sinks
    copies = int(results["copies"][0])
    if copies != args.block_count:
        failures.append(f"{label}: {copies} copies of {args.block or 'a block'}, expected {args.block_count}")
    count, low, high, mean, skew, _, macros, _, unclocked = results["core_sinks"]
    if int(unclocked):
        failures.append(f"{label}: clk reaches {unclocked} flop or macro clock pins without an arrival")
    driver, port, first_load = results["clock_driver"]
    lines.append(f"{label}: insertion counted from the clk port through its driving cell {driver}; "
                 f"the first load sees {float(first_load):.1f} ps")
    lines.append(f"{label}: clk at {count} flop and macro clock pins ({macros} macros): "
                 f"min {low}, max {high}, mean {mean}, skew {skew} ps")
    for name, copy_count, copy_low, copy_high, copy_mean, copy_skew in results["core_copy"]:
        lines.append(f"{label}:   {name}: {copy_count} pins, min {copy_low}, max {copy_high}, mean {copy_mean}, "
                     f"skew {copy_skew} ps")
        if int(copy_count) == 0:
            failures.append(f"{label}: clk reaches no pin in {name}")
    if "core_own" in results:
        own = results["core_own"]
        lines.append(f"{label}:   {args.design} own: {own[0]} pins, min {own[1]}, max {own[2]}, mean {own[3]}, "
                     f"skew {own[4]} ps")
    if "host_sinks" in results:
        host = results["host_sinks"]
        lines.append(f"{label}: {args.host_clock} at {host[0]} flop clock pins: min {host[1]}, max {host[2]}, "
                     f"mean {host[3]} ps")
        if int(host[6]):
            failures.append(f"{label}: {args.host_clock} reaches {host[6]} clock pins without an arrival")
    elif args.host_clock:
        failures.append(f"{label}: no result for {args.host_clock}")

    # Judge insertion and skew at the slow corner
    # The tree is the same in both modes, so functional mode alone is judged.
    if corner == "slow" and mode == "func":
        if int(macros) != args.macros:
            failures.append(f"{label}: clk reaches {macros} macro clock pins, expected {args.macros}")
        if float(high) > args.core_max_ps:
            failures.append(f"{label}: core insertion {high} ps over {args.core_max_ps:g} ps")
        if float(skew) > args.core_skew_ps:
            failures.append(f"{label}: core skew {skew} ps over {args.core_skew_ps:g} ps")
        if args.host_clock and "host_sinks" in results and float(results["host_sinks"][2]) > args.host_max_ps:
            failures.append(f"{label}: host insertion {results['host_sinks'][2]} ps over {args.host_max_ps:g} ps")
    return failures, lines


def main():
    args = parse_arguments()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    summary_path = out / "summary.txt"
    summary_path.unlink(missing_ok=True)
    failures = []
    summary = []

    # Refuse to time the top without its parasitics
    if not args.spef or not pathlib.Path(args.spef).is_file():
        if not args.without_parasitics:
            print(f"flat_timing: no parasitics for {args.design} at '{args.spef}'; "
                  "--without-parasitics gives an estimate for development")
            print("flat_timing: FAIL (no parasitics)")
            return 1
        print(f"flat_timing: running without parasitics for {args.design}, every figure is an estimate")
        args.spef = ""

    # Check the other inputs
    inputs = [args.sdc, *args.netlist, args.kit]
    if args.block and not args.merged:
        inputs.append(args.block_spef)
    if args.merged:
        args.block_spef = ""
    missing = [path for path in inputs if not path or not pathlib.Path(path).exists()]
    if missing:
        for path in missing:
            print(f"flat_timing: missing input '{path}'")
        print("flat_timing: FAIL (missing inputs)")
        return 1
    if args.host_clock and args.host_max_ps is None:
        print("flat_timing: --host-max-ps is needed with --host-clock")
        print("flat_timing: FAIL (no host limit)")
        return 1

    # Run one sta session for each mode and corner
    for mode in args.modes:
        for corner in args.corners:
            name = f"{mode}_{corner}"
            environment = dict(os.environ,
                               KIT_DIR=args.kit, FLAT_DESIGN=args.design, FLAT_MODE=mode, FLAT_CORNER=corner,
                               FLAT_RESULTS=str(out / f"{name}.txt"), FLAT_REPORT=str(out / f"{name}.rpt"),
                               FLAT_THREADS=str(args.threads), FLAT_MACRO=MACRO,
                               FLAT_MACRO_LIB=str(pathlib.Path(args.kit) / "lib" / "NLDM" / f"{MACRO}.lib"),
                               FLAT_NETLISTS=" ".join(args.netlist), FLAT_SDC=args.sdc, FLAT_SPEF=args.spef,
                               FLAT_BLOCK=args.block, FLAT_BLOCK_COUNT=str(args.block_count),
                               FLAT_BLOCK_SPEF=args.block_spef, FLAT_HOST_CLOCK=args.host_clock)
            print(f"flat_timing: {args.design} {mode} mode, {corner} corner", flush=True)
            started = time.time()
            log_path = out / f"{name}.log"
            with open(log_path, "w") as log:
                try:
                    session = subprocess.run(["sta", "-no_splash", "-exit", str(SCRIPT)], cwd=ROOT, env=environment,
                                             stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
                    code = session.returncode
                except subprocess.TimeoutExpired:
                    code = "timeout"
            elapsed = time.time() - started
            print(f"flat_timing: session ended in {elapsed:.0f} s with {code}, log {log_path}", flush=True)
            errors = [line for line in log_path.read_text(errors="replace").splitlines() if line.startswith("Error")]
            if code != 0 or errors:
                failures.append(f"{mode}/{corner}: sta ended with {code}: {'; '.join(errors[:3])}")
                continue
            results, problems = read_results(out / f"{name}.txt")
            if problems:
                failures.extend(problems)
                continue
            if results["parasitics"][0] != "extracted":
                summary.append(f"{mode}/{corner}: ESTIMATE, {args.design} timed without parasitics")
                failures.append(f"{mode}/{corner}: {args.design} was timed without parasitics")
            try:
                session_failures, lines = judge(args, mode, corner, results)
            except ValueError as error:
                failures.append(f"{mode}/{corner}: unreadable result: {error}")
                continue
            failures.extend(session_failures)
            summary.extend(lines)
            for line in lines:
                print(f"flat_timing: {line}", flush=True)

    # Write the summary
    limits = f"limits: core insertion {args.core_max_ps:g} ps, core skew {args.core_skew_ps:g} ps"
    if args.host_clock:
        limits += f", host insertion {args.host_max_ps:g} ps"
    verdict = "PASS" if not failures else "FAIL"
    text = [f"Flat timing of {args.design}", limits, *summary, *[f"failed: {line}" for line in failures],
            f"flat_timing: {verdict}"]
    summary_path.write_text("\n".join(text) + "\n")
    for line in failures:
        print(f"flat_timing: failed: {line}")
    print(f"flat_timing: {verdict} ({len(failures)} failures), summary {summary_path}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Withdrawn SRAM check"""

import argparse
import gzip
import pathlib
import re
import sys

SHAPE = "256x64"
DEPTH = 256
WIDTH = 64


def read_text(path):
    data = path.read_bytes()
    if path.suffix == ".gz":
        data = gzip.decompress(data)
    return data.decode(errors="replace")


def lef_findings(text):
    for macro, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        depth = re.search(r"PROPERTY\s+depth\s+(\d+)", body)
        width = re.search(r"PROPERTY\s+width\s+(\d+)", body)
        if depth and width and (int(depth[1]), int(width[1])) == (DEPTH, WIDTH):
            yield f"LEF macro {macro} is {DEPTH} words of {WIDTH} bits"


def liberty_findings(text):
    for memory in re.finditer(r"memory\s*\(\s*\)\s*\{([^}]*)\}", text):
        address = re.search(r"address_width\s*:\s*(\d+)", memory[1])
        word = re.search(r"word_width\s*:\s*(\d+)", memory[1])
        if address and word and (2 ** int(address[1]), int(word[1])) == (DEPTH, WIDTH):
            cell = re.findall(r"\bcell\s*\(\s*\"?(\w+)", text[:memory.start()])
            yield f"Liberty memory {cell[-1] if cell else '?'} is {DEPTH} words of {WIDTH} bits"


def verilog_findings(text):
    for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        depth = re.search(r"WORD_DEPTH\s*=\s*(\d+)", body)
        width = re.search(r"\bBITS\s*=\s*(\d+)", body)
        if depth and width and (int(depth[1]), int(width[1])) == (DEPTH, WIDTH):
            yield f"Verilog module {module} is {DEPTH} words of {WIDTH} bits"


def gds_findings(path):
    data = path.read_bytes()
    if path.suffix == ".gz":
        data = gzip.decompress(data)
    # walk the records up to ENDLIB (type 0x0400), reading STRNAME (0x0606)
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            raise ValueError(f"{path}: broken GDS record at byte {position}")
        if data[position + 2:position + 4] == b"\x04\x00":
            return
        if data[position + 2:position + 4] == b"\x06\x06":
            name = data[position + 4:position + length].rstrip(b"\0").decode(errors="replace")
            if SHAPE in name:
                yield f"GDS cell {name}"
        position += length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kit", type=pathlib.Path, nargs="?", default=pathlib.Path("build/kit/asap7"))
    arguments = parser.parse_args()

    kit = arguments.kit
    if not (kit / "config.mk").is_file():
        print(f"check_kit: FAIL, no platform at {kit}")
        sys.exit(1)

    # scan every file of the kit
    print(f"check_kit: scanning {kit} for a {SHAPE} memory", flush=True)
    findings = []
    counts = {"lef": 0, "lib": 0, "verilog": 0, "gds": 0, "other": 0}
    for path in sorted(kit.rglob("*")):
        if not path.is_file():
            continue
        relative = path.relative_to(kit)
        kind = path.name.removesuffix(".gz")
        if SHAPE in str(relative):
            findings.append(f"{relative}: file name")
        if kind.endswith(".gds"):
            counts["gds"] += 1
            try:
                findings += [f"{relative}: {item}" for item in gds_findings(path)]
            except ValueError as error:
                findings.append(f"{relative}: unreadable ({error})")
            continue
        try:
            text = read_text(path)
        except (UnicodeDecodeError, OSError) as error:
            findings.append(f"{relative}: unreadable ({error})")
            continue
        if SHAPE in text:
            lines = [number for number, line in enumerate(text.splitlines(), 1) if SHAPE in line]
            findings.append(f"{relative}: names {SHAPE} on {len(lines)} lines, first line {lines[0]}")
        if kind.endswith(".lef"):
            counts["lef"] += 1
            findings += [f"{relative}: {item}" for item in lef_findings(text)]
        elif kind.endswith(".lib"):
            counts["lib"] += 1
            findings += [f"{relative}: {item}" for item in liberty_findings(text)]
        elif kind.endswith((".v", ".sv")):
            counts["verilog"] += 1
            findings += [f"{relative}: {item}" for item in verilog_findings(text)]
        else:
            counts["other"] += 1

    summary = ", ".join(f"{count} {kind}" for kind, count in counts.items())
    print(f"check_kit: read {summary}")
    if counts["lef"] == 0 or counts["lib"] == 0:
        print("check_kit: FAIL, the kit has no LEF or no Liberty")
        sys.exit(1)
    for finding in findings:
        print(f"  {finding}")
    if findings:
        print(f"check_kit: FAIL, {len(findings)} findings")
        sys.exit(1)
    print("check_kit: PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""ASAP7 kit trimming"""

import argparse
import gzip
import os
import pathlib
import re
import shutil
import sys

WITHDRAWN = ["fakeram_256x64"]


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt", errors="surrogateescape") as handle:
            return handle.read()
    return path.read_text(errors="surrogateescape")


def write_text(path, text):
    if path.suffix == ".gz":
        with gzip.open(path, "wt", errors="surrogateescape") as handle:
            handle.write(text)
    else:
        path.write_text(text, errors="surrogateescape")


def drop_lef_macros(text, name):
    pattern = re.compile(r"^\s*MACRO\s+" + re.escape(name) + r"\b.*?^\s*END\s+" + re.escape(name) + r"\b[^\n]*\n?",
                         re.M | re.S)
    return pattern.subn("", text)[0]


def drop_liberty_groups(text, name):
    # remove each group that names the macro (cell, bus types), by brace matching
    header = re.compile(r"\b\w+\s*\(\s*\"?" + re.escape(name) + r"\w*\"?\s*\)\s*\{")
    while True:
        found = header.search(text)
        if not found:
            return text
        depth = 0
        for index in range(found.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        else:
            raise ValueError(f"unbalanced Liberty group for {name}")
        start = text.rfind("\n", 0, found.start()) + 1
        text = text[:start] + text[index + 1:].lstrip(" \t").removeprefix("\n")


def drop_verilog_modules(text, name):
    pattern = re.compile(r"^[^\n]*?\bmodule\s+" + re.escape(name) + r"\b.*?\bendmodule\b[^\n]*\n?", re.M | re.S)
    return pattern.subn("", text)[0]


def drop_lines(text, name):
    return "".join(line for line in text.splitlines(keepends=True) if name not in line)


def drop_gds_cells(source, target, names):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(source))
    for name in names:
        cell = layout.cell(name)
        if cell is not None:
            layout.delete_cell(cell.cell_index())
    layout.write(str(target))


def trim(path, target, names):
    # return what was done to one file
    if any(name in path.name for name in names):
        return "dropped"
    if path.suffix == ".gds" or path.name.endswith(".gds.gz"):
        data = path.read_bytes()
        if path.suffix == ".gz":
            data = gzip.decompress(data)
        if not any(name.encode() in data for name in names):
            shutil.copy2(path, target)
            return "copied"
        drop_gds_cells(path, target, names)
        return "edited"
    try:
        text = read_text(path)
    except UnicodeDecodeError:
        text = None
    if text is None or not any(name in text for name in names):
        shutil.copy2(path, target)
        return "copied"
    kind = path.name.removesuffix(".gz")
    for name in names:
        if kind.endswith(".lef"):
            text = drop_lef_macros(text, name)
        elif kind.endswith(".lib"):
            text = drop_liberty_groups(text, name)
        elif kind.endswith((".v", ".sv")):
            text = drop_verilog_modules(text, name)
        text = drop_lines(text, name)
    write_text(target, text)
    shutil.copystat(path, target)
    return "edited"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--target", type=pathlib.Path, default=pathlib.Path("build/kit/asap7"))
    arguments = parser.parse_args()

    source = arguments.source.resolve()
    target = arguments.target
    if not (source / "config.mk").is_file():
        sys.exit(f"trim_kit: no platform at {source}")

    # build beside the target, then swap it in
    scratch = target.with_name(target.name + ".new")
    shutil.rmtree(scratch, ignore_errors=True)
    scratch.mkdir(parents=True)
    counts = {"copied": 0, "edited": 0, "dropped": 0}
    print(f"trim_kit: {source} -> {target}, withdrawing {' '.join(WITHDRAWN)}", flush=True)
    for path in sorted(source.rglob("*")):
        relative = path.relative_to(source)
        if path.is_dir():
            if any(name in path.name for name in WITHDRAWN):
                print(f"  dropped {relative}/", flush=True)
            continue
        if any(name in part for part in relative.parts[:-1] for name in WITHDRAWN):
            continue
        destination = scratch / relative
        destination.parent.mkdir(parents=True, exist_ok=True)
        action = trim(path, destination, WITHDRAWN)
        counts[action] += 1
        if action != "copied":
            print(f"  {action} {relative}", flush=True)

    shutil.rmtree(target, ignore_errors=True)
    scratch.rename(target)
    print(f"trim_kit: {counts['copied']} copied, {counts['edited']} edited, {counts['dropped']} dropped", flush=True)


if __name__ == "__main__":
    main()

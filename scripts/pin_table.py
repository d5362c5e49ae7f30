#!/usr/bin/env python3
"""Pin table of the top"""

import argparse
import collections
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Bits of one bus farther apart than this along an edge start a new row
GAP_UM = 5.0

EDGES = ("north", "south", "east", "west")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
SUPPLIES = {"POWER", "GROUND"}

PIN_START = re.compile(r"^\s*-\s+(\S+)\s")
DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\w+)")
USE = re.compile(r"\+\s+USE\s+(\w+)")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
LOCATION = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def say(message):
    print(f"pin_table: {message}", flush=True)


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []
        self.location = None


# DEF reading

def rotate(x, y, orientation):
    """Place one corner of a pin shape by the pin's orientation."""
    turns = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    if orientation not in turns:
        raise ValueError(f"unknown pin orientation {orientation}")
    return turns[orientation]


def read_def(path):
    """Return the units, the die box and the pins of a DEF file."""
    units = None
    die = None
    declared = None
    pins = []
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise ValueError(f"{path}: the die area is not a rectangle: {line.strip()}")
                    die = numbers
                elif line.startswith("PINS "):
                    declared = int(line.split()[1])
                    inside = True
                continue
            if line.startswith("END PINS"):
                break

            # One pin and its properties
            start = PIN_START.match(line)
            if start:
                pins.append(Pin(start[1]))
            if not pins:
                continue
            pin = pins[-1]
            found = DIRECTION.search(line)
            if found:
                pin.direction = found[1]
            found = USE.search(line)
            if found:
                pin.use = found[1]
            for found in LAYER.finditer(line):
                pin.shapes.append((found[1], *(int(found[index]) for index in range(2, 6))))
            found = LOCATION.search(line)
            if found:
                pin.location = (int(found[1]), int(found[2]), found[3])
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA line")
    if not inside:
        raise ValueError(f"{path}: no PINS section")
    if len(pins) != declared:
        raise ValueError(f"{path}: {len(pins)} pins read, the PINS section declares {declared}")
    return units, die, pins


def boxes(pin, units):
    """Return the pin's shapes as (layer, x0, y0, x1, y1) in um on the die."""
    if pin.location is None:
        raise ValueError(f"pin {pin.name} is not placed")
    x, y, orientation = pin.location
    placed = []
    for layer, left, bottom, right, top in pin.shapes:
        corners = [rotate(left, bottom, orientation), rotate(right, top, orientation)]
        xs = [x + corner[0] for corner in corners]
        ys = [y + corner[1] for corner in corners]
        placed.append((layer, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
    return placed


# Edges and rows

def edge_of(box, die_um):
    """Name the die edge that a signal pin touches, and its centre along that edge."""
    _, x0, y0, x1, y1 = box
    left, bottom, right, top = die_um
    if x0 <= left:
        return "west", (y0 + y1) / 2
    if x1 >= right:
        return "east", (y0 + y1) / 2
    if y1 >= top:
        return "north", (x0 + x1) / 2
    if y0 <= bottom:
        return "south", (x0 + x1) / 2
    return None, None


def bit_list(indices):
    """Write bit indices as descending ranges, [127:0] or [25:24, 22, 7:5]."""
    ordered = sorted(set(indices), reverse=True)
    ranges = []
    for index in ordered:
        if ranges and ranges[-1][1] == index + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return "[" + ", ".join(f"{high}:{low}" if high != low else f"{high}" for high, low in ranges) + "]"


def rows_of(members):
    """Split one bus on one edge into runs whose neighbouring bits lie within GAP_UM."""
    members = sorted(members, key=lambda member: member["position"])
    runs = [[members[0]]]
    for member in members[1:]:
        if member["position"] - runs[-1][-1]["position"] > GAP_UM:
            runs.append([])
        runs[-1].append(member)
    return runs


def table_rows(signals):
    """Group the signal pins of each edge into rows."""
    grouped = collections.defaultdict(lambda: collections.defaultdict(list))
    for member in signals:
        grouped[member["edge"]][member["bus"]].append(member)
    tables = {}
    for edge in EDGES:
        rows = []
        for bus, members in grouped[edge].items():
            for run in rows_of(members):
                indices = [member["index"] for member in run if member["index"] is not None]
                name = bus + bit_list(indices) if indices else bus
                directions = sorted({member["direction"] for member in run})
                layers = sorted({member["layer"] for member in run}, key=lambda layer: int(layer.lstrip("M")))
                start = run[0]["position"]
                end = run[-1]["position"]
                span = f"{start:.3f}" if len(run) == 1 else f"{start:.3f} to {end:.3f}"
                rows.append((start, [f"``{name}``", str(len(run)), ", ".join(directions), ", ".join(layers), span]))
        tables[edge] = [row for _, row in sorted(rows, key=lambda item: item[0])]
    return tables


# Supply pins

def supply_rows(supplies, units):
    rows = []
    for pin in supplies:
        placed = boxes(pin, units)
        layers = sorted({box[0] for box in placed})
        widths = sorted({round(box[3] - box[1], 3) for box in placed})
        starts = sorted(box[1] for box in placed)
        pitches = sorted({round(later - earlier, 3) for earlier, later in zip(starts, starts[1:])})
        shape = f"{len(placed)} straps, {', '.join(f'{width:g}' for width in widths)} um wide"
        if len(pitches) == 1:
            shape += f", every {pitches[0]:g} um"
        span_x = f"{min(box[1] for box in placed):.3f} to {max(box[3] for box in placed):.3f}"
        span_y = f"{min(box[2] for box in placed):.3f} to {max(box[4] for box in placed):.3f}"
        use = "ground" if pin.use == "GROUND" else "power"
        rows.append([f"``{pin.name}``", use, ", ".join(layers), shape, span_x, span_y])
    return rows


# RST writing

def simple_table(title, header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule]
    lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines + [rule, ""]


def write_rst(path, source, tables, supplies):
    lines = [
        f".. Generated by scripts/pin_table.py from the final DEF ({source}).",
        ".. Do not edit this file. Run the script again after the pins change.",
        "",
    ]
    header = ["Pin or bus", "Bits", "Direction", "Layer", "Position (um)"]
    for edge in EDGES:
        if not tables[edge]:
            continue
        count = sum(int(row[1]) for row in tables[edge])
        lines += simple_table(f"{edge.capitalize()} edge, {count} pins", header, tables[edge])
    lines += simple_table("Supply pins", ["Pin", "Use", "Layer", "Shapes", "x (um)", "y (um)"], supplies)
    path.write_text("\n".join(lines).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of the top from its final DEF")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path,
                        default=ROOT / "build" / "flow_engine" / "final.def")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "doc" / "pin_table.rst")
    arguments = parser.parse_args()

    # Read the pins
    if not arguments.def_file.is_file():
        say(f"FAIL: no DEF at {arguments.def_file}")
        return 1
    say(f"reading {arguments.def_file}")
    units, die, pins = read_def(arguments.def_file)
    die_um = [value / units for value in die]
    say(f"outline {die_um[2] - die_um[0]:.3f} x {die_um[3] - die_um[1]:.3f} um, {len(pins)} pins")

    # Sort signal pins onto edges
    signals = []
    supplies = []
    faults = []
    for pin in pins:
        if pin.use in SUPPLIES:
            supplies.append(pin)
            continue
        placed = boxes(pin, units)
        if len(placed) != 1:
            faults.append(f"{pin.name} has {len(placed)} shapes, expected one")
            continue
        edge, position = edge_of(placed[0], die_um)
        if edge is None:
            faults.append(f"{pin.name} touches no edge of the outline")
            continue
        found = BIT.match(pin.name)
        signals.append({
            "bus": found[1] if found else pin.name,
            "index": int(found[2]) if found else None,
            "edge": edge,
            "position": position,
            "layer": placed[0][0],
            "direction": DIRECTIONS.get(pin.direction, str(pin.direction).lower()),
        })
    for fault in faults:
        say(f"FAIL: {fault}")
    if faults:
        return 1

    # Group and write
    tables = table_rows(signals)
    for edge in EDGES:
        count = sum(int(row[1]) for row in tables[edge])
        say(f"{edge}: {count} pins in {len(tables[edge])} rows")
    say(f"supplies: {', '.join(pin.name for pin in supplies) or 'none'}")
    if not supplies:
        say("FAIL: the DEF has no supply pins")
        return 1
    source = pathlib.Path(os.path.relpath(arguments.def_file.absolute(), ROOT))
    if source.parts[0] == "..":
        source = arguments.def_file
    write_rst(arguments.out, source, tables, supply_rows(supplies, units))
    say(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

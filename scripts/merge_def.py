#!/usr/bin/env python3
"""Merge the shard layouts into the top DEF"""

import argparse
import re
import sys
import time

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(\s+-?\d+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
FLIP_SOUTH = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--master", default="flow_shard")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pairs", help="net pairs across the boundary, one line each")
    parser.add_argument("--block-supplies-only", action="store_true",
                        help="drop the top's own supply wires, to separate their effect")
    return parser.parse_args()


def log(message):
    print(f"merge_def: {message}", flush=True)


def read_heights(paths):
    """Return the height in DBU of every macro in the LEF files."""
    heights = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    heights[name] = round(float(words[3]) * 1000)
                    name = None
    return heights


def read_sections(path):
    """Split a DEF into its header lines and its sections, each a list of statements."""
    header = []
    sections = {}
    order = []
    current = None
    statement = []
    with open(path) as deffile:
        for line in deffile:
            stripped = line.strip()
            if current is None:
                words = stripped.split()
                if words and words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES",
                                          "SPECIALNETS", "NETS", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS"):
                    current = words[0]
                    sections[current] = []
                    order.append(current)
                elif stripped.startswith("END DESIGN"):
                    break
                else:
                    header.append(line)
                continue
            if stripped == f"END {current}":
                current = None
                continue
            statement.append(line)
            if stripped.endswith(";"):
                sections[current].append(statement)
                statement = []
    return header, sections, order


def statement_name(statement):
    return statement[0].split()[1]


class Placement:
    """One copy of the block: its origin, orientation and height."""

    def __init__(self, name, x, y, orientation, height):
        if orientation not in ("N", "FS"):
            sys.exit(f"merge_def: {name} is placed {orientation}, only N and FS are handled")
        self.name = name
        self.x = x
        self.y = y
        self.flip = orientation == "FS"
        self.height = height

    def point(self, x, y):
        return x + self.x, (self.y + self.height - y) if self.flip else (self.y + y)

    def rename(self, name):
        return f"{self.name}/{name}"


def move_route(text, placement, vias, rules):
    """Move the coordinates of one routing line and rename its vias and rules."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    out = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            fields = tokens[index + 1:end]
            if out and out[-1] == "RECT" and len(fields) == 4:
                left, bottom, right, top = (int(field) for field in fields)
                if placement.flip:
                    bottom, top = -top, -bottom
                fields = [str(left), str(bottom), str(right), str(top)]
            else:
                x = fields[0]
                y = fields[1]
                moved_x = str(int(x) + placement.x) if x != "*" else "*"
                if y == "*":
                    moved_y = "*"
                elif placement.flip:
                    moved_y = str(placement.y + placement.height - int(y))
                else:
                    moved_y = str(placement.y + int(y))
                fields = [moved_x, moved_y, *fields[2:]]
            out.append("( " + " ".join(fields) + " )")
            index = end + 1
            continue
        if token in vias:
            token = vias[token]
        elif out and out[-1] in ("NONDEFAULTRULE", "TAPERRULE") and token in rules:
            token = rules[token]
        out.append(token)
        index += 1
    return " ".join(out)


def route_lines(statement):
    """Return the routing lines of a net statement and the attribute text before them."""
    head = []
    routes = []
    for line in statement:
        stripped = line.strip().rstrip(";").strip()
        if routes or stripped.startswith("+ ROUTED") or stripped.startswith("+ FIXED") or \
                stripped.startswith("+ COVER") or stripped.startswith("NEW "):
            if stripped:
                routes.append(stripped)
        else:
            head.append(stripped)
    return " ".join(head), routes


def as_new(route):
    """Turn the first line of a route into a continuation."""
    for keyword in ("+ ROUTED ", "+ FIXED ", "+ COVER "):
        if route.startswith(keyword):
            return "NEW " + route[len(keyword):]
    return route


def route_points(routes):
    """List the absolute (layer, x, y) points of routing lines."""
    points = []
    for route in routes:
        words = route.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[2] if words[0] == "+" else words[1]
        last_x = last_y = None
        index = 0
        while index < len(words):
            if words[index] == "(" and not (index > 0 and words[index - 1] == "RECT"):
                x, y = words[index + 1], words[index + 2]
                last_x = int(x) if x != "*" else last_x
                last_y = int(y) if y != "*" else last_y
                points.append((layer, last_x, last_y))
                index = words.index(")", index)
            index += 1
    return points


def main():
    args = parse_arguments()
    started = time.time()

    # Read both layouts
    log(f"reading {args.top}")
    top_header, top, top_order = read_sections(args.top)
    log(f"reading {args.block}")
    _, block, _ = read_sections(args.block)
    heights = read_heights(args.lef)
    log(f"read in {time.time() - started:.0f} s")

    # Find the copies
    copies = []
    components = []
    for statement in top["COMPONENTS"]:
        words = statement[0].split()
        if words[2] == args.master:
            match = PLACEMENT.search(" ".join(statement))
            copies.append(Placement(words[1], int(match.group(2)), int(match.group(3)), match.group(4),
                                    heights[args.master]))
        else:
            components.append(statement)
    log("copies: " + ", ".join(f"{copy.name} ({copy.x} {copy.y}) {'FS' if copy.flip else 'N'}" for copy in copies))

    # Rename block vias that differ from the top's
    top_vias = {statement_name(statement): " ".join(line.strip() for line in statement)
                for statement in top["VIAS"]}
    vias = {}
    extra_vias = []
    for statement in block["VIAS"]:
        name = statement_name(statement)
        text = " ".join(line.strip() for line in statement)
        if top_vias.get(name) == text:
            continue
        new_name = f"{args.master}_{name}"
        vias[name] = new_name
        extra_vias.append([line.replace(f"- {name} ", f"- {new_name} ", 1) for line in statement])
    log(f"{len(vias)} block vias renamed, {len(block['VIAS']) - len(vias)} shared with the top")

    # Rename every block rule
    rules = {}
    extra_rules = []
    for statement in block.get("NONDEFAULTRULES", []):
        name = statement_name(statement)
        rules[name] = f"{args.master}_{name}"
        extra_rules.append([statement[0].replace(f"- {name}", f"- {rules[name]}", 1), *statement[1:]])

    # Map block ports to their nets
    port_net = {}
    pin_shape = {}
    for statement in block["PINS"]:
        text = " ".join(line.strip() for line in statement)
        words = text.split()
        port_net[words[1]] = words[words.index("NET") + 1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        origin = PLACEMENT.search(text)
        if layer and origin:
            pin_shape[words[1]] = (layer.group(1), int(origin.group(2)) + int(layer.group(2)),
                                   int(origin.group(3)) + int(layer.group(3)),
                                   int(origin.group(2)) + int(layer.group(4)),
                                   int(origin.group(3)) + int(layer.group(5)))
    block_nets = {statement_name(statement): statement for statement in block["NETS"]}
    net_ports = {}
    for port, net in port_net.items():
        net_ports.setdefault(net, []).append(port)
    for net, ports in net_ports.items():
        if len(ports) > 1:
            sys.exit(f"merge_def: block net {net} reaches ports {ports}, feedthroughs are not handled")

    # Move the block components
    for copy in copies:
        for statement in block["COMPONENTS"]:
            text = " ".join(line.strip() for line in statement)
            words = text.split()
            match = PLACEMENT.search(text)
            x, y = copy.point(int(match.group(2)), int(match.group(3)))
            orientation = match.group(4)
            if copy.flip:
                y -= heights[words[2]]
                orientation = FLIP_SOUTH[orientation]
            placed = f"+ {match.group(1)} ( {x} {y} ) {orientation}"
            components.append([f"    - {copy.rename(words[1])} {words[2]} {text[match.end():].rstrip(';').strip()} "
                               f"{placed} ;\n"])
    log(f"{len(components)} components")

    # Join the boundary nets to the top nets
    copy_by_name = {copy.name: copy for copy in copies}
    joined = {}
    nets = []
    pairs = []
    unjoined = 0
    for statement in top["NETS"]:
        head, routes = route_lines(statement)
        connections = CONNECTION.findall(head)
        inside = [(instance, pin) for instance, pin in connections if instance in copy_by_name]
        if not inside:
            nets.append(statement)
            continue
        name = head.split()[1]
        attributes = head[head.index("+"):] if "+" in head else ""
        kept = [f"( {instance} {pin} )" for instance, pin in connections if instance not in copy_by_name]
        added_routes = []
        for instance, pin in inside:
            copy = copy_by_name[instance]
            block_net = port_net[pin]
            joined[(instance, block_net)] = name
            pairs.append(f"{name} {instance} {pin}")
            block_head, block_routes = route_lines(block_nets[block_net])
            for other, other_pin in CONNECTION.findall(block_head):
                if other != "PIN":
                    kept.append(f"( {copy.rename(other)} {other_pin} )")
            moved = [as_new(move_route(route, copy, vias, rules)) for route in block_routes]
            added_routes.extend(moved)

            # Bridge the two wires inside the pin shape
            layer, left, bottom, right, top_edge = pin_shape[pin]
            corner_a = copy.point(left, bottom)
            corner_b = copy.point(right, top_edge)
            box = (min(corner_a[0], corner_b[0]), min(corner_a[1], corner_b[1]),
                   max(corner_a[0], corner_b[0]), max(corner_a[1], corner_b[1]))

            def touching(points):
                return [(x, y) for point_layer, x, y in points
                        if point_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]]

            outer = touching(route_points(routes))
            inner = touching(route_points(moved))
            if not routes:
                log(f"{name} has no top wire, so {instance}/{pin} keeps its block wire alone")
                continue
            if not outer or not inner:
                unjoined += 1
                log(f"no wire ends in the pin shape of {instance}/{pin} (top {len(outer)}, block {len(inner)})")
                continue
            (outer_x, outer_y), (inner_x, inner_y) = outer[0], inner[0]
            if (outer_x, outer_y) == (inner_x, inner_y):
                continue
            if outer_x == inner_x or outer_y == inner_y:
                added_routes.append(f"NEW {layer} ( {inner_x} {inner_y} ) ( {outer_x} {outer_y} )")
            else:
                added_routes.append(f"NEW {layer} ( {inner_x} {inner_y} ) ( {outer_x} {inner_y} ) ( {outer_x} {outer_y} )")
        lines = [f"    - {name} " + " ".join(kept) + (f" {attributes}" if attributes else "") + "\n"]
        all_routes = routes + added_routes
        if all_routes and not all_routes[0].startswith("+"):
            all_routes[0] = "+ ROUTED " + all_routes[0][len("NEW "):]
        lines.extend(f"      {route}\n" for route in all_routes)
        lines[-1] = lines[-1].rstrip("\n") + " ;\n"
        nets.append(lines)
    log(f"{len(joined)} boundary nets joined to top nets, {unjoined} without a bridge")

    # Rename the block's own nets
    for copy in copies:
        for name, statement in block_nets.items():
            if (copy.name, name) in joined:
                continue
            head, routes = route_lines(statement)
            attributes = head[head.index("+"):] if "+" in head else ""
            connections = [f"( {copy.rename(instance)} {pin} )" for instance, pin in CONNECTION.findall(head)
                           if instance != "PIN"]
            attributes = re.sub(r"NONDEFAULTRULE (\S+)", lambda match: f"NONDEFAULTRULE {rules.get(match.group(1), match.group(1))}", attributes)
            lines = [f"    - {copy.rename(name)} " + " ".join(connections) + (f" {attributes}" if attributes else "") + "\n"]
            lines.extend(f"      {move_route(route, copy, vias, rules)}\n" for route in routes)
            lines[-1] = lines[-1].rstrip("\n") + " ;\n"
            nets.append(lines)
    log(f"{len(nets)} nets")

    # Append the block supply wires to the top supplies
    block_supplies = {statement_name(statement): statement for statement in block["SPECIALNETS"]}
    special = []
    for statement in top["SPECIALNETS"]:
        name = statement_name(statement)
        if name not in block_supplies:
            special.append(statement)
            continue
        _, block_routes = route_lines(block_supplies[name])
        lines = list(statement)
        if args.block_supplies_only:
            head, _ = route_lines(statement)
            lines = [f"    {head}\n"]
        lines[-1] = lines[-1].rstrip().rstrip(";").rstrip() + "\n"
        for copy in copies:
            lines.extend(f"      {as_new(move_route(route, copy, vias, rules))}\n" for route in block_routes)
        if args.block_supplies_only:
            lines[1] = lines[1].replace("NEW ", "+ ROUTED ", 1)
        lines[-1] = lines[-1].rstrip("\n") + " ;\n"
        special.append(lines)

    # Write the merged layout
    log(f"writing {args.out}")
    with open(args.out, "w") as out:
        out.writelines(top_header)
        out.write(f"VIAS {len(top['VIAS']) + len(extra_vias)} ;\n")
        for statement in top["VIAS"] + extra_vias:
            out.writelines(statement)
        out.write("END VIAS\n")
        all_rules = top.get("NONDEFAULTRULES", []) + extra_rules
        out.write(f"NONDEFAULTRULES {len(all_rules)} ;\n")
        for statement in all_rules:
            out.writelines(statement)
        out.write("END NONDEFAULTRULES\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        for statement in components:
            out.writelines(statement)
        out.write("END COMPONENTS\n")
        out.write(f"PINS {len(top['PINS'])} ;\n")
        for statement in top["PINS"]:
            out.writelines(statement)
        out.write("END PINS\n")
        out.write(f"SPECIALNETS {len(special)} ;\n")
        for statement in special:
            out.writelines(statement)
        out.write("END SPECIALNETS\n")
        out.write(f"NETS {len(nets)} ;\n")
        for statement in nets:
            out.writelines(statement)
        out.write("END NETS\nEND DESIGN\n")
    if args.pairs:
        with open(args.pairs, "w") as out:
            out.write("\n".join(pairs) + "\n")
    log(f"done in {time.time() - started:.0f} s")
    return 0 if not unjoined else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# The placed shard stays below the 52% target by the clock tree and hold buffers that routing adds
SHARD_UTILIZATION_PCT = (46.0, 51.0)
CHANNEL_MAX_UM = 12.0
MARGIN_MIN_UM = 5.0
KEEPOUT_MIN_UM = 1.0
SHARD_CHAINS = 4
ENGINE_CORE_CHAINS = 4
ENGINE_HOST_CHAINS = 1
SHARDS = 8
SHARD_TOP_LAYER = "M6"
ENGINE_TOP_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")

PIN_SIDES = [
    (r"ing[01]_.*|rst_n", "west"),
    (r"res[01]_.*", "east"),
    (r"dma_.*|host_rst_n|clk|host_clk", "north"),
    (r"scan_.*", "south"),
]

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_CELL = re.compile(r"^(BUF|INV|HB|CKINV|TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, problems, summary=""):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {len(problems)} problem(s)")
            for problem in problems[:20]:
                print(f"     {problem}")
            if len(problems) > 20:
                print(f"     ... and {len(problems) - 20} more")
        else:
            self.passed += 1
            print(f"ok   {name}{': ' + summary if summary else ''}")
        sys.stdout.flush()


def read_block(odb, path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return database, chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def layer_level(database, name):
    return database.getTech().findLayer(name).getRoutingLevel()


def pin_side(block, bterm):
    die = block.getDieArea()
    sides = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.xMin() <= die.xMin():
                sides.add("west")
            if box.xMax() >= die.xMax():
                sides.add("east")
            if box.yMax() >= die.yMax():
                sides.add("north")
            if box.yMin() <= die.yMin():
                sides.add("south")
    return sides


def bterm_layers(bterm):
    return {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}


def std_cells(block):
    return [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]


# Scan chain tracing

def next_sinks(net):
    """Scan inputs, shard scan pins and scan-out ports behind a net, through buffers and inverters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if inst.getMaster().isBlock():
                if pin.startswith("scan_in"):
                    found.append(("block", inst, pin))
            elif SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", inst))
            elif PASS_THROUGH.match(master):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        pending.append(output.getNet())
    return found


def flop_output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]


def trace_chain(block, start_port):
    """Follow one chain from its scan_in port; returns (flops, blocks passed, end port or problem)."""
    bterm = block.findBTerm(start_port)
    if bterm is None or bterm.getNet() is None:
        return [], [], f"{start_port} is not connected"
    flops = []
    blocks = []
    net = bterm.getNet()
    for _ in range(200000):
        sinks = next_sinks(net)
        if len(sinks) != 1:
            where = flops[-1].getName() if flops else start_port
            return flops, blocks, f"after {where}: {len(sinks)} scan successors"
        sink = sinks[0]
        if sink[0] == "port":
            return flops, blocks, sink[1]
        if sink[0] == "block":
            inst, pin = sink[1], sink[2]
            blocks.append(f"{inst.getName()}/{pin}")
            out = inst.findITerm(pin.replace("scan_in", "scan_out"))
            if out is None or out.getNet() is None:
                return flops, blocks, f"{inst.getName()}/{pin} has no connected scan_out"
            net = out.getNet()
            continue
        inst = sink[1]
        if inst in flops:
            return flops, blocks, f"loop at {inst.getName()}"
        flops.append(inst)
        outputs = flop_output_nets(inst)
        if len(outputs) != 1:
            return flops, blocks, f"{inst.getName()} drives {len(outputs)} nets"
        net = outputs[0]
    return flops, blocks, "chain too long"


def check_scan(report, block, level, chains):
    """chains: list of (scan index, expected shard pin or None)."""
    problems = []
    on_chain = set()
    lengths = []
    for index, through in chains:
        flops, blocks, end = trace_chain(block, f"scan_in[{index}]")
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} does not reach scan_out[{index}] ({end})")
        if through is None and blocks:
            problems.append(f"chain {index} passes {', '.join(blocks)}")
        if through is not None and blocks != [through]:
            problems.append(f"chain {index} passes {blocks or 'no shard'}, expected {through}")
        on_chain.update(inst.getName() for inst in flops)
        if through is None:
            lengths.append(len(flops))
    flops = [inst for inst in std_cells(block) if FLOP.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not SCAN_FLOP.match(inst.getMaster().getName())]
    if plain:
        problems.append(f"{len(plain)} flops are no scan flops, e.g. {plain[0]}")
    missing = [inst.getName() for inst in flops
               if SCAN_FLOP.match(inst.getMaster().getName()) and inst.getName() not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, e.g. {missing[0]}")
    report.check(f"{level} scan chains", problems,
                 f"{len(chains)} chains, {len(flops)} flops, "
                 f"{len(lengths)} chains of its own with {min(lengths, default=0)} to {max(lengths, default=0)} flops")


def check_layers(report, database, block, level, top_layer, supply_only):
    problems = []
    limit = layer_level(database, top_layer)
    recorded = block.getMaxRoutingLayer()
    if recorded < 0:
        problems.append("the database records no routing layer limit (set_routing_layers)")
    elif recorded > limit:
        problems.append(f"routing layer limit is level {recorded}, above {top_layer}")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for name in bterm_layers(bterm):
            if layer_level(database, name) > limit:
                problems.append(f"pin {bterm.getName()} on {name}")
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer() if not wire.isVia() else None
                if layer is None:
                    continue
                if not supply and layer.getRoutingLevel() > limit:
                    problems.append(f"signal net {net.getName()} has a special wire on {layer.getName()}")
                if supply and layer.getRoutingLevel() > limit and layer.getName() not in (supply_only or ()):
                    problems.append(f"supply net {net.getName()} has a strap on {layer.getName()}")
        wire = net.getWire()
        if wire is not None and not supply:
            for shape in odb_wire_layers(wire):
                if layer_level(database, shape) > limit:
                    problems.append(f"signal net {net.getName()} routed on {shape}")
                    break
    report.check(f"{level} routing layers", problems,
                 f"signals up to {top_layer}" + (f", {' and '.join(supply_only)} supply only" if supply_only else ""))


def odb_wire_layers(wire):
    import odb
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())


def rows_near(block, box, keepout_um):
    grown = (box[0] - keepout_um, box[1] - keepout_um, box[2] + keepout_um, box[3] + keepout_um)
    near = []
    for row in block.getRows():
        r = box_um(block, row.getBBox())
        if r[0] < grown[2] - 1e-3 and r[2] > grown[0] + 1e-3 and r[1] < grown[3] - 1e-3 and r[3] > grown[1] + 1e-3:
            near.append(row.getName())
    return near


# Shard partition

def check_shard(report, odb, path):
    print(f"shard: {path}")
    database, block = read_block(odb, path)
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    die = box_um(block, block.getDieArea())

    # Utilization
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getName().startswith("DECAP"):
            continue
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * area / core_area
    low, high = SHARD_UTILIZATION_PCT
    report.check("shard utilization", [] if low <= utilization <= high else
                 [f"{utilization:.1f}% of the core, target {low:.0f} to {high:.0f}%"],
                 f"{utilization:.1f}% of {core_area:.0f} um2")

    # Pins on the north edge
    problems = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        sides = pin_side(block, bterm)
        if sides != {"north"}:
            problems.append(f"{bterm.getName()} on {sorted(sides) or 'no edge'}")
    report.check("shard pin sides", problems, "every signal pin on the north edge")

    # Macros in mirrored pairs along the south edge
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    problems = []
    if len(macros) % 2 or not macros:
        problems.append(f"{len(macros)} macros")
    facing = {}
    for inst in macros:
        orient = inst.getOrient()
        if orient not in ("R0", "MY", "MX", "R180"):
            problems.append(f"{inst.getName()} is rotated ({orient})")
            continue
        # fakeram pins are on the master's west edge
        facing[inst.getName()] = "west" if orient in ("R0", "MX") else "east"
        box = box_um(block, inst.getBBox())
        if (box[1] + box[3]) / 2 > (core[1] + core[3]) / 2:
            problems.append(f"{inst.getName()} lies in the north half, next to the pins")
    for inst in macros:
        name = inst.getName()
        if name not in facing:
            continue
        box = box_um(block, inst.getBBox())
        partners = []
        for other in macros:
            if other is inst or other.getName() not in facing:
                continue
            other_box = box_um(block, other.getBBox())
            if abs(other_box[1] - box[1]) > 1e-3:
                continue
            if facing[name] == "west" and facing[other.getName()] == "east" and other_box[2] <= box[0]:
                partners.append((box[0] - other_box[2], other))
            if facing[name] == "east" and facing[other.getName()] == "west" and other_box[0] >= box[2]:
                partners.append((other_box[0] - box[2], other))
        if not partners:
            problems.append(f"{name} has no macro facing its pins")
            continue
        gap, partner = min(partners, key=lambda item: item[0])
        between = [other.getName() for other in macros if other not in (inst, partner)
                   and abs(box_um(block, other.getBBox())[1] - box[1]) < 1e-3
                   and min(box[0], box_um(block, partner.getBBox())[0]) < box_um(block, other.getBBox())[0]
                   < max(box[0], box_um(block, partner.getBBox())[0])]
        if between:
            problems.append(f"{name} and {partner.getName()} have {between[0]} between them")
        if gap <= 0:
            problems.append(f"{name} abuts {partner.getName()} with no channel")
    rows = sorted({round(box_um(block, inst.getBBox())[1], 3) for inst in macros})
    report.check("shard macro orientation", problems,
                 f"{len(macros)} macros in {len(rows)} rows, pin edges facing in pairs")

    # Keep-outs
    problems = []
    for inst in macros:
        near = rows_near(block, box_um(block, inst.getBBox()), KEEPOUT_MIN_UM)
        if near:
            problems.append(f"{inst.getName()}: {len(near)} rows within {KEEPOUT_MIN_UM} um")
    report.check("shard keep-outs", problems, f"no row within {KEEPOUT_MIN_UM} um of a macro")

    # M6 band left to the top
    macro_top = max(box_um(block, inst.getBBox())[3] for inst in macros)
    bands = [box_um(block, obstruction.getBBox()) for obstruction in block.getObstructions()
             if obstruction.getBBox().getTechLayer().getName() == "M6"]
    problems = []
    if len(bands) != 1:
        problems.append(f"{len(bands)} M6 obstructions, expected one north of the macros")
    else:
        band = bands[0]
        if band[1] < macro_top or abs(band[3] - die[3]) > 1e-3 or band[0] > die[0] or band[2] < die[2]:
            problems.append(f"M6 obstruction {band} does not span the die north of the macros (top {macro_top:.3f} um)")
    report.check("shard M6 band", problems,
                 f"M6 blocked from y = {bands[0][1]:.3f} um to the pin edge" if len(bands) == 1 else "")

    check_scan(report, block, "shard", [(index, None) for index in range(SHARD_CHAINS)])
    check_layers(report, database, block, "shard", SHARD_TOP_LAYER, None)
    return die


# Top level

def check_engine(report, odb, path):
    print(f"engine: {path}")
    database, block = read_block(odb, path)
    die = box_um(block, block.getDieArea())
    width = die[2] - die[0]
    height = die[3] - die[1]

    # Outline
    ratio = width / height
    report.check("engine outline", [] if abs(ratio - 2.0) <= 0.02 else [f"aspect {ratio:.3f}, target 2:1"],
                 f"{width:.3f} x {height:.3f} um")

    # Shards in two rows facing the spine
    shards = [inst for inst in block.getInsts() if inst.getMaster().getName() == "flow_shard"]
    problems = [] if len(shards) == SHARDS else [f"{len(shards)} shards, expected {SHARDS}"]
    middle = (die[1] + die[3]) / 2
    south = sorted((inst for inst in shards if box_um(block, inst.getBBox())[3] < middle),
                   key=lambda inst: inst.getBBox().xMin())
    north = sorted((inst for inst in shards if box_um(block, inst.getBBox())[1] > middle),
                   key=lambda inst: inst.getBBox().xMin())
    if len(south) + len(north) != len(shards):
        problems.append("a shard straddles the middle of the die")
    for row, orient, label in ((south, "R0", "south"), (north, "MX", "north")):
        if len(row) != SHARDS // 2:
            problems.append(f"{len(row)} shards in the {label} row")
        for inst in row:
            if inst.getOrient() != orient:
                problems.append(f"{inst.getName()} in the {label} row is {inst.getOrient()}, expected {orient}")
        if len({inst.getBBox().yMin() for inst in row}) > 1:
            problems.append(f"the {label} row is not aligned")
    report.check("engine shard orientation", problems, "south row R0, north row MX")

    # Channels, margins and spine
    problems = []
    channels = []
    for row, label in ((south, "south"), (north, "north")):
        boxes = [box_um(block, inst.getBBox()) for inst in row]
        for left, right, inst in zip(boxes, boxes[1:], row[1:]):
            gap = right[0] - left[2]
            channels.append(gap)
            if not 0 < gap <= CHANNEL_MAX_UM:
                problems.append(f"{label} channel west of {inst.getName()} is {gap:.3f} um")
        if boxes:
            outer = boxes[0][1] - die[1] if label == "south" else die[3] - boxes[0][3]
            for edge, where in ((boxes[0][0] - die[0], "west"), (die[2] - boxes[-1][2], "east"), (outer, label)):
                if edge < MARGIN_MIN_UM - 1e-3:
                    problems.append(f"{label} row is {edge:.3f} um from the {where} edge")
    spine_bottom = max((box_um(block, inst.getBBox())[3] for inst in south), default=middle)
    spine_top = min((box_um(block, inst.getBBox())[1] for inst in north), default=middle)
    if spine_top - spine_bottom <= 0:
        problems.append("no spine between the rows")
    report.check("engine channels", problems,
                 f"channels {min(channels, default=0):.3f} to {max(channels, default=0):.3f} um, "
                 f"spine {spine_top - spine_bottom:.3f} um")

    # Pin sides
    problems = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        base = name.split("[")[0]
        wanted = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern, base)), None)
        if wanted is None:
            problems.append(f"{name} has no assigned side")
            continue
        sides = pin_side(block, bterm)
        if sides != {wanted}:
            problems.append(f"{name} on {sorted(sides) or 'no edge'}, expected {wanted}")
    report.check("engine pin sides", problems, "ingress west, results east, host and clocks north, scan south")

    # Shard pins face north in the shard's own frame
    problems = []
    if shards:
        master = shards[0].getMaster()
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    if box.yMax() < master.getHeight():
                        problems.append(f"flow_shard pin {mterm.getName()} is not on the north edge")
                        break
    report.check("engine shard pins", problems, "every shard signal pin on its north edge")

    # Keep-outs and plain channels
    problems = []
    for inst in shards:
        near = rows_near(block, box_um(block, inst.getBBox()), KEEPOUT_MIN_UM)
        if near:
            problems.append(f"{inst.getName()}: {len(near)} rows within {KEEPOUT_MIN_UM} um")
    logic = []
    for inst in std_cells(block):
        if inst.getPlacementStatus() == "NONE":
            continue
        box = box_um(block, inst.getBBox())
        centre = (box[1] + box[3]) / 2
        if spine_bottom <= centre <= spine_top:
            continue
        if not PLAIN_CELL.match(inst.getMaster().getName()):
            logic.append(f"{inst.getName()} ({inst.getMaster().getName()})")
    if logic:
        problems.append(f"{len(logic)} logic cells outside the spine, e.g. {logic[0]}")
    report.check("engine keep-outs", problems,
                 f"no row within {KEEPOUT_MIN_UM} um of a shard, only buffers, taps and fill outside the spine")

    # Scan: the top's own chains first, then four through each shard
    chains = [(index, None) for index in range(ENGINE_CORE_CHAINS + ENGINE_HOST_CHAINS)]
    first = ENGINE_CORE_CHAINS + ENGINE_HOST_CHAINS
    for shard in range(SHARDS):
        for chain in range(SHARD_CHAINS):
            chains.append((first + SHARD_CHAINS * shard + chain, f"u_shard{shard}/scan_in[{chain}]"))
    check_scan(report, block, "engine", chains)
    check_layers(report, database, block, "engine", ENGINE_TOP_LAYER, SUPPLY_LAYERS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--shard", default=str(ROOT / "build/flow_shard/placed.odb"))
    parser.add_argument("--engine", default=str(ROOT / "build/flow_engine/3_place.odb"))
    args = parser.parse_args([arg for arg in sys.argv[1:] if arg != "--"])

    try:
        import odb
    except ImportError:
        # Run again inside OpenROAD, whose Python has the database
        command = ["openroad", "-python", "-exit", "-no_splash", __file__, "--",
                   "--shard", args.shard, "--engine", args.engine]
        sys.exit(subprocess.run(command).returncode)

    report = Report()
    for level, path, check in (("shard", args.shard, check_shard), ("engine", args.engine, check_engine)):
        if not os.path.exists(path):
            report.check(f"{level} database", [f"{path} is missing"])
            continue
        try:
            check(report, odb, path)
        except Exception as error:
            report.check(f"{level} database", [f"{path}: {error}"])
    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"

# Chains as the Flow engine interface gives them (Ports, Test)
HOST_CHAINS = {"flow_engine": {4}, "flow_shard": set()}
CHAIN_COUNT = {"flow_engine": 37, "flow_shard": 4}
TOP_CHAINS = 5
SHARD_CHAINS = 4
SHARDS = 8
CLOCK_PORTS = ("clk", "host_clk")

# Half periods in ns, unequal so that a chain crossing between the clocks cannot shift in step
HALF_PERIOD = {"clk": 5, "host_clk": 7}

# Samples that a lag must explain before it counts as a chain length
MIN_OVERLAP = 256
MARGIN = 300

BUFFER = re.compile(r"^(BUFx|HB\dxp)")
INVERTER = re.compile(r"^(INVx|INVxp|CKINVDCx)")
SCAN_FLOP = re.compile(r"^SDFHx")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICGx")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")

LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
OWN_MODELS = ("models/ICGx1_ASAP7_75t_L.sv", "models/ICGx5_ASAP7_75t_L.sv", "models/fakeram7_128x64.sv")


class CheckError(Exception):
    pass


def say(message):
    print(f"scan: {message}", flush=True)


# Netlist reading

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=])
""", re.X | re.S)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class Instance:
    def __init__(self, master, name, offset):
        self.master = master
        self.name = name
        self.offset = offset
        self.connections = {}
        self.spans = {}
        self.bits = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, path):
        self.path = path
        try:
            self.text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"cannot read netlist {path}: {error.strerror}")
        self.tokens = []
        position = 0
        line = 1
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                break
            kind = match.lastgroup
            if kind not in ("space", "comment"):
                self.tokens.append((kind, match.group(), match.start(), match.end(), line))
            line += match.group().count("\n")
            position = match.end()
        if position != len(self.text):
            raise CheckError(f"{path}:{line}: unparsed text {self.text[position:position + 40]!r}")
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            return (None, None, len(self.text), len(self.text), -1)
        return self.tokens[self.index]

    def take(self, value=None):
        token = self.peek()
        if token[0] is None or (value is not None and token[1] != value):
            expected = f"'{value}'" if value else "more text"
            raise CheckError(f"{self.path}:{token[4]}: expected {expected}, found {token[1]!r}")
        self.index += 1
        return token

    def identifier(self):
        kind, value, _, _, line = self.take()
        if kind == "name":
            return value
        if kind == "escaped":
            value = value[1:]
            return value if SIMPLE_NAME.match(value) else "\\" + value
        raise CheckError(f"{self.path}:{line}: expected a name, found {value!r}")

    def number(self):
        kind, value, _, _, line = self.take()
        if kind != "number" or "'" in value:
            raise CheckError(f"{self.path}:{line}: expected an index, found {value!r}")
        return int(value)

    def parse(self):
        modules = {}
        while self.peek()[0] is not None:
            module = self.module()
            modules[module.name] = module
        if not modules:
            raise CheckError(f"{self.path}: no module")
        return modules

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        self.take("(")
        while self.peek()[1] != ")":
            module.ports.append(self.identifier())
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value, _, _, line = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif value == "assign":
                self.assign(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise CheckError(f"{self.path}:{line}: unparsed statement at {value!r}")

    def declaration(self, module):
        kind = self.take()[1]
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.identifier()
            if bounds:
                module.ranges[name] = bounds
            if kind != "wire":
                module.directions[name] = kind
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def assign(self, module):
        self.take("assign")
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        line = self.take(";")[4]
        if len(target) != len(source):
            raise CheckError(f"{self.path}:{line}: assign of {len(source)} bits to {len(target)}")
        module.assigns.extend(zip(target, source))

    def instance(self, module):
        master = self.identifier()
        offset = self.peek()[2]
        instance = Instance(master, self.identifier(), offset)
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            start = self.peek()[2]
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            end = self.take(")")[2]
            instance.connections[pin] = bits
            instance.spans[pin] = (start, end)
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self, module):
        kind, value, _, _, line = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            if "'" not in value:
                raise CheckError(f"{self.path}:{line}: unsized constant {value}")
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "o": 8, "d": 10}[digits[0].lower()]
            digits = digits[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return ["constant x"] * int(width)
            number = int(digits, base)
            return [f"constant {(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
            return expand(name, msb, lsb)
        if name in module.ranges:
            return expand(name, *module.ranges[name])
        return [name]


def expand(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# Cell models

def liberty_files(kit):
    files = []
    for flavour in FLAVOURS.values():
        for group in LIBERTY_GROUPS:
            found = sorted((kit / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            found = [path for path in found if "FAKE" not in path.name]
            if not found:
                raise CheckError(f"no {group} {flavour} typical Liberty file in {kit}/lib/NLDM")
            files.append(found[0])
    return files


def build_models(kit, work, timeout):
    libraries = liberty_files(kit)
    models = work / "cells.v"
    stamp = work / "cells.stamp"
    key = "\n".join(f"{path} {path.stat().st_mtime_ns}" for path in libraries)
    if models.exists() and stamp.exists() and stamp.read_text() == key:
        say(f"cell models up to date ({models})")
        return models
    say(f"writing cell models from {len(libraries)} Liberty files")
    script = work / "cells.ys"
    script.write_text("".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
                      + f"write_verilog -noattr {models}\n")
    run(["yosys", "-q", "-l", str(work / "cells.log"), "-s", str(script)], "yosys", timeout)
    stamp.write_text(key)
    return models


def model_pins(path):
    pins = {}
    module = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            module = pins.setdefault(match.group(1), {})
            continue
        match = re.match(r"\s*(input|output)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", line)
        if match and module is not None:
            bounds = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
            module[match.group(4)] = (match.group(1), bounds)
    return pins


# Connectivity

# Drivers and loads of every net bit
class Graph:
    def __init__(self, module, pins):
        self.module = module
        self.drivers = {}
        self.loads = {}
        self.instances = {}
        for port in module.ports:
            bounds = module.ranges.get(port)
            for bit in (expand(port, *bounds) if bounds else [port]):
                if module.directions[port] == "input":
                    self.drive(bit, ("port", bit))
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for number, (target, source) in enumerate(module.assigns):
            self.drive(target, ("assign", number))
            self.loads.setdefault(source, []).append(("assign", number))
        for instance in module.instances:
            self.instances[instance.name] = instance
            if instance.master not in pins:
                if PHYSICAL.match(instance.master) and not any(instance.connections.values()):
                    continue
                raise CheckError(f"no model for cell {instance.master} ({instance.name})")
            declared = pins[instance.master]
            for pin, bits in instance.connections.items():
                if not bits:
                    continue
                if pin not in declared:
                    raise CheckError(f"{instance.master} has no pin {pin} ({instance.name})")
                direction, bounds = declared[pin]
                names = expand(pin, *bounds) if bounds else [pin]
                if len(names) != len(bits):
                    raise CheckError(f"{instance.name}.{pin} connects {len(bits)} bits to {len(names)}")
                for name, bit in zip(names, bits):
                    instance.bits[name] = bit
                    if direction == "output":
                        self.drive(bit, (instance.name, name))
                    else:
                        self.loads.setdefault(bit, []).append((instance.name, name))

    def drive(self, bit, driver):
        if bit in self.drivers:
            raise CheckError(f"net {bit} in {self.module.name} has two drivers, {self.drivers[bit]} and {driver}")
        self.drivers[bit] = driver

    # Output and inversion of a buffer, inverter or assign
    def through(self, owner, pin):
        if owner == "assign":
            return self.module.assigns[pin][0], 0
        instance = self.instances[owner]
        if pin == "A" and BUFFER.match(instance.master):
            return instance.bits.get("Y"), 0
        if pin == "A" and INVERTER.match(instance.master):
            return instance.bits.get("Y"), 1
        return None

    # Scan inputs and ports reached through buffers and inverters
    def forward(self, bit):
        endpoints = []
        pending = [(bit, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in self.loads.get(net, []):
                if owner == "port":
                    endpoints.append(("port", pin, parity))
                    continue
                step = self.through(owner, pin)
                if step:
                    if step[0] is not None:
                        pending.append((step[0], parity ^ step[1]))
                    continue
                instance = self.instances[owner]
                if pin == "SI" and SCAN_FLOP.match(instance.master):
                    endpoints.append(("flop", owner, parity))
                elif pin.startswith("scan_in[") and instance.master == "flow_shard":
                    endpoints.append(("shard", (owner, pin), parity))
        return endpoints

    # Port behind a net, through buffers, inverters and clock gates
    def source(self, bit, memo):
        path = []
        result = None
        while True:
            if bit in memo:
                result = memo[bit]
                break
            path.append(bit)
            driver = self.drivers.get(bit)
            if driver is None:
                result = f"nothing ({bit} is undriven)"
                break
            owner, pin = driver
            if owner == "port":
                result = pin
                break
            if owner == "assign":
                bit = self.module.assigns[pin][1]
                continue
            instance = self.instances[owner]
            if BUFFER.match(instance.master) or INVERTER.match(instance.master):
                bit = instance.bits.get("A")
            elif CLOCK_GATE.match(instance.master) and pin == "GCLK":
                bit = instance.bits.get("CLK")
            elif instance.master.startswith("TIE"):
                result = f"tie cell {owner}"
                break
            else:
                result = f"logic {owner} ({instance.master})"
                break
            if bit is None:
                result = f"unconnected input of {owner}"
                break
        for net in path:
            memo[net] = result
        return result


# Chain tracing

class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.parity = 0
        self.inverters = 0
        self.clocks = set()
        self.own = 0
        self.shards = []
        self.error = None


def trace_module(module, graph, shard_chains=None):
    count = CHAIN_COUNT[module.name]
    chains = []
    on_chain = set()
    shard_used = set()
    memo = {}

    # Check the scan enable of every scan flop and clock gate
    faults = []
    for instance in module.instances:
        if SCAN_FLOP.match(instance.master) or CLOCK_GATE.match(instance.master):
            pin = "SE"
        elif instance.master == "flow_shard":
            pin = "scan_en"
        else:
            continue
        origin = graph.source(instance.bits.get(pin, "unconnected"), memo)
        if origin != "scan_en":
            faults.append(f"{module.name}: {instance.name}.{pin} comes from {origin}, not scan_en")

    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        bit = f"scan_in[{index}]"
        try:
            while True:
                ends = [end for end in graph.forward(bit) if end[0] != "port" or end[1].startswith("scan_out[")]
                if not ends:
                    raise CheckError(f"stops after {chain.length} flops at net {bit}, which reaches no scan input")
                if len(ends) > 1:
                    names = ", ".join(str(end[1]) for end in ends[:4])
                    raise CheckError(f"net {bit} after {chain.length} flops forks to {len(ends)} scan inputs ({names})")
                kind, target, parity = ends[0]
                chain.inverters += parity
                chain.parity ^= parity
                if kind == "port":
                    if target != f"scan_out[{index}]":
                        raise CheckError(f"ends on {target} after {chain.length} flops")
                    break
                if kind == "flop":
                    if target in on_chain:
                        raise CheckError(f"reaches flop {target} a second time")
                    on_chain.add(target)
                    instance = graph.instances[target]
                    chain.clocks.add(graph.source(instance.bits.get("CLK", "unconnected"), memo))
                    chain.length += 1
                    chain.own += 1
                    chain.parity ^= 1
                    bit = instance.bits.get("QN")
                    if bit is None:
                        raise CheckError(f"flop {target} has no QN net")
                    continue
                owner, pin = target
                if target in shard_used:
                    raise CheckError(f"enters {owner}.{pin} a second time")
                shard_used.add(target)
                inner = shard_chains[int(pin[len("scan_in["):-1])]
                chain.shards.append((owner, inner.index))
                if inner.error:
                    raise CheckError(f"passes through {owner}, whose chain {inner.index} is broken")
                instance = graph.instances[owner]
                chain.clocks.add(graph.source(instance.bits.get("clk", "unconnected"), memo))
                chain.length += inner.length
                chain.parity ^= inner.parity
                chain.inverters += inner.inverters
                bit = instance.bits.get(f"scan_out[{inner.index}]")
                if bit is None:
                    raise CheckError(f"{owner}.scan_out[{inner.index}] is unconnected")
        except CheckError as error:
            chain.error = str(error)
    return chains, on_chain, shard_used, faults


def trace(netlists, pins):
    shard = netlists["flow_shard"]
    shard_graph = Graph(shard, pins)
    say(f"tracing flow_shard: {len(shard.instances)} instances")
    shard_chains, shard_on_chain, _, faults = trace_module(shard, shard_graph)
    shard_flops = [item for item in shard.instances if SEQUENTIAL.match(item.master)]
    shard_scan = [item for item in shard_flops if SCAN_FLOP.match(item.master)]
    if len(shard_flops) != len(shard_scan):
        faults.append(f"flow_shard has {len(shard_flops) - len(shard_scan)} flops or latches without scan")
    if "flow_engine" not in netlists:
        return shard, shard_chains, len(shard_scan), len(shard_on_chain), faults

    top = netlists["flow_engine"]
    say(f"tracing flow_engine: {len(top.instances)} instances")
    top_graph = Graph(top, pins)
    chains, on_chain, shard_used, top_faults = trace_module(top, top_graph, shard_chains)
    faults += top_faults
    top_flops = [item for item in top.instances if SEQUENTIAL.match(item.master)]
    top_scan = [item for item in top_flops if SCAN_FLOP.match(item.master)]
    if len(top_flops) != len(top_scan):
        faults.append(f"flow_engine has {len(top_flops) - len(top_scan)} flops or latches without scan")
    shards = [item for item in top.instances if item.master == "flow_shard"]
    if len(shards) != SHARDS:
        faults.append(f"flow_engine has {len(shards)} shard instances, not {SHARDS}")
    total = len(top_scan) + len(shards) * len(shard_scan)
    chained = len(on_chain)
    for owner, pin in shard_used:
        chain = shard_chains[int(pin[len("scan_in["):-1])]
        chained += 0 if chain.error else chain.length
    return top, chains, total, chained, faults


# Stimulus and bench

# Walking one, walking zero, then a sequence seeded by the chain
def pattern(chain, length):
    bits = [0] * 24 + [1] + [0] * 23 + [1] * 24 + [0] + [1] * 23
    state = 0x5A5A5A5A ^ (chain * 0x9E3779B1 & 0xFFFFFFFF) or 1
    while len(bits) < length:
        feedback = ((state >> 31) ^ (state >> 21) ^ (state >> 1) ^ state) & 1
        state = ((state << 1) | feedback) & 0xFFFFFFFF
        bits.append(state & 1)
    return bits[:length]


def write_bench(work, module, domains, cycles):
    lines = ["// Generated by scripts/scan_shift.py", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for port in module.ports:
        bounds = module.ranges.get(port)
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        if port in CLOCK_PORTS:
            lines.append(f"  logic {port} = 1'b0;")
            connections.append(f".{port}({port})")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif module.directions[port] == "input":
            lines.append(f"  wire {width}{port};")
            connections.append(f".{port}({port})")
            if port != "scan_in":
                lines.append(f"  assign {port} = '0;")
        else:
            lines.append(f"  wire {width}{port};")
            connections.append(f".{port}({port})")
    lines.append("")
    for clock, chains in domains.items():
        width = len(chains)
        lines.append(f"  logic [{width - 1}:0] {clock}_pattern [0:{cycles[clock] - 1}];")
        lines.append(f"  logic [{width - 1}:0] {clock}_in = '0;")
        lines.append(f"  logic {clock}_done = 1'b0;")
        for position, chain in enumerate(chains):
            lines.append(f"  assign scan_in[{chain}] = {clock}_in[{position}];")
        lines.append("")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    for clock, chains in domains.items():
        half = HALF_PERIOD[clock]
        sample = ", ".join(f"scan_out[{chain}]" for chain in reversed(chains))
        lines += [
            "",
            f"  // Shift on {clock}",
            "  initial begin",
            "    int file;",
            f"    $readmemb(\"{clock}.pattern\", {clock}_pattern);",
            f"    file = $fopen(\"{clock}.result\", \"w\");",
            f"    for (int cycle = 0; cycle < {cycles[clock]}; cycle++) begin",
            f"      #{half / 2};",
            f"      $fwrite(file, \"%b\\n\", {{{sample}}});",
            f"      {clock}_in = {clock}_pattern[cycle];",
            f"      #{half / 2} {clock} = 1'b1;",
            f"      #{half} {clock} = 1'b0;",
            "      if (cycle % 1000 == 999) begin",
            f"        $display(\"bench: {clock} cycle %0d\", cycle + 1);",
            "      end",
            "    end",
            "    $fclose(file);",
            f"    {clock}_done = 1'b1;",
            "  end",
        ]
    done = " && ".join(f"{clock}_done" for clock in domains)
    lines += ["", "  // Stop when every clock has shifted its pattern", "  initial begin",
              f"    wait ({done});", "    $display(\"bench: done\");", "    $finish;", "  end", "",
              "endmodule", ""]
    bench = work / "scan_shift_tb.sv"
    bench.write_text("\n".join(lines))
    return bench


# Running tools

def run(command, name, timeout, cwd=None, log=None):
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{name} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name} ran past its time limit of {timeout} s")
    if log:
        Path(log).write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-20:])
        raise CheckError(f"{name} failed with exit code {result.returncode}\n{tail}")
    return result.stdout


def simulate(work, sources, threads, timeout, seed):
    started = time.time()
    say(f"building the simulation with Verilator ({threads} jobs)")

    # Keep the shard as one model for its eight instances
    config = work / "shard.vlt"
    config.write_text("`verilator_config\nno_inline -module \"flow_shard\"\n")

    # Skip the dataflow optimizer and compile the C++ unoptimized.
    # On the whole top both add minutes to a shift that runs in a second.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb",
               "--x-initial", "unique", "--x-assign", "unique", "-fno-dfg", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-LATCH", "-Wno-COMBDLY", "--build-jobs", str(threads),
               "-CFLAGS", "-O0", "-Mdir", str(work / "obj"), str(config)] + [str(source) for source in sources]
    run(command, "verilator", timeout, cwd=work, log=work / "build.log")
    say(f"built in {time.time() - started:.0f} s")
    started = time.time()
    say(f"shifting, seed {seed}, every flop starts at random")
    output = run([str(work / "obj" / "Vscan_shift_tb"), f"+verilator+seed+{seed}", "+verilator+rand+reset+2"],
                 "simulation", timeout, cwd=work, log=work / "run.log")
    for line in output.splitlines():
        if line.startswith("bench:"):
            print(f"  {line}", flush=True)
    if "bench: done" not in output:
        raise CheckError("simulation ended before the bench finished")
    say(f"simulated in {time.time() - started:.0f} s")


# Length and inversion that explain an output sequence
def lag_of(inputs, outputs):
    sent = "".join(map(str, inputs))
    flipped = sent.translate(str.maketrans("01", "10"))
    for lag in range(len(outputs) - MIN_OVERLAP + 1):
        window = outputs[lag:]
        if window == sent[:len(window)]:
            return lag, 0
        if window == flipped[:len(window)]:
            return lag, 1
    return None


# Bad input

# Move one scan input onto another chain's link, in a copy
def apply_break(case, netlists, work):
    module = netlists[case["module"]]
    graph = Graph(module, case["pins"])
    links = []
    for index, link in ((case["chain"], case["link"]), (case["onto_chain"], case["onto_link"])):
        bit = f"scan_in[{index}]"
        for position in range(link + 1):
            ends = [end for end in graph.forward(bit) if end[0] == "flop"]
            if len(ends) != 1:
                raise CheckError(f"cannot follow chain {index} to link {link} to apply the break")
            flop = graph.instances[ends[0][1]]
            bit = flop.bits["QN"]
        links.append(flop)
    victim, donor = links
    parser = case["parser"]
    start, end = victim.spans["SI"]
    donor_start, donor_end = donor.spans["SI"]
    text = parser.text[:start] + parser.text[donor_start:donor_end] + parser.text[end:]
    copy = work / f"broken_{Path(parser.path).name}"
    copy.write_text(text)
    say(f"break: {victim.name}.SI (chain {case['chain']}, link {case['link']}) now shares the scan input net "
        f"of {donor.name} (chain {case['onto_chain']}, link {case['onto_link']}), in {copy}")
    return copy


# Main check

def check(arguments):
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    kit = Path(arguments.kit)
    paths = {"flow_shard": Path(arguments.shard).resolve()}
    if arguments.level == "top":
        paths["flow_engine"] = Path(arguments.top).resolve()
    for name, path in paths.items():
        if not path.is_file():
            raise CheckError(f"{name} netlist {path} is missing")

    # Read the netlists
    parsers = {}
    netlists = {}
    for name, path in paths.items():
        say(f"reading {path}")
        parsers[name] = Parser(path)
        modules = parsers[name].parse()
        if name not in modules:
            raise CheckError(f"{path} holds no module {name}")
        netlists[name] = modules[name]

    # Prepare the cell models
    models = build_models(kit, work, arguments.timeout)
    pins = model_pins(models)
    for source in OWN_MODELS:
        pins.update(model_pins(ROOT / source))
    shard = netlists["flow_shard"]
    pins["flow_shard"] = {port: (shard.directions[port], shard.ranges.get(port)) for port in shard.ports}
    masters = set()
    for module in netlists.values():
        masters.update(instance.master for instance in module.instances)
    physical = sorted(master for master in masters if master not in pins and PHYSICAL.match(master))
    missing = sorted(master for master in masters if master not in pins and not PHYSICAL.match(master))
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing)}")
    empty = work / "physical_cells.v"
    empty.write_text("// Generated by scripts/scan_shift.py\n"
                     + "".join(f"module {master} ();\nendmodule\n" for master in physical))

    # Break one link for the bad input
    sources = {name: path for name, path in paths.items()}
    if arguments.case:
        case = json.loads(Path(arguments.case).read_text())
        case.update(pins=pins, parser=parsers[case["module"]])
        sources[case["module"]] = apply_break(case, netlists, work)
        parsers[case["module"]] = Parser(sources[case["module"]])
        netlists[case["module"]] = parsers[case["module"]].parse()[case["module"]]

    # Trace the chains
    top, chains, total, chained, faults = trace(netlists, pins)
    print(f"  {'chain':>5}  {'flops':>6}  {'inverters':>9}  {'output':>8}  {'clock':>8}  through", flush=True)
    for chain in chains:
        if chain.error:
            print(f"  {chain.index:>5}  broken: {chain.error}", flush=True)
            faults.append(f"chain {chain.index} is broken")
            continue
        sense = "inverted" if chain.parity else "true"
        clocks = ", ".join(sorted(chain.clocks))
        through = ", ".join(f"{owner} chain {inner}" for owner, inner in chain.shards) or "-"
        print(f"  {chain.index:>5}  {chain.length:>6}  {chain.inverters:>9}  {sense:>8}  {clocks:>8}  {through}",
              flush=True)
        expected = "host_clk" if chain.index in HOST_CHAINS[top.name] else "clk"
        if chain.clocks != {expected}:
            faults.append(f"chain {chain.index} is clocked by {clocks}, not {expected} alone")

        # Check that each shard chain has its own top-level pins
        if top.name == "flow_engine":
            owners = []
            if chain.index >= TOP_CHAINS:
                shard, inner = divmod(chain.index - TOP_CHAINS, SHARD_CHAINS)
                owners = [(f"u_shard{shard}", inner)]
            if chain.shards != owners or (owners and chain.own):
                wanted = f"{owners[0][0]} chain {owners[0][1]} alone" if owners else "top flops alone"
                faults.append(f"chain {chain.index} runs through {chain.own} top flops and {through}, "
                              f"not {wanted}")
        if chain.length == 0:
            faults.append(f"chain {chain.index} has no flop")
    say(f"{total} scan flops, {chained} on chains, {total - chained} on no chain")
    if chained != total:
        faults.append(f"{total - chained} scan flops are on no chain")

    # Simulate every chain with its own clock
    domains = {}
    for chain in chains:
        clock = "host_clk" if chain.index in HOST_CHAINS[top.name] else "clk"
        domains.setdefault(clock, []).append(chain.index)
    longest = max([chain.length for chain in chains if not chain.error] + [0])
    cycles = {}
    for clock, members in domains.items():
        lengths = [chains[index].length for index in members if not chains[index].error]
        cycles[clock] = max(lengths + [longest if not lengths else 0]) + MIN_OVERLAP + MARGIN
        stimulus = [pattern(index, cycles[clock]) for index in members]
        rows = ["".join(str(stimulus[position][cycle]) for position in reversed(range(len(members))))
                for cycle in range(cycles[clock])]
        (work / f"{clock}.pattern").write_text("\n".join(rows) + "\n")
        say(f"{clock}: {len(members)} chains, {cycles[clock]} shift cycles")
    bench = write_bench(work, top, domains, cycles)
    files = [models, empty] + [ROOT / source for source in OWN_MODELS] + list(sources.values()) + [bench]
    simulate(work, files, arguments.threads, arguments.timeout, arguments.seed)

    # Compare every scan_out with its scan_in
    for clock, members in domains.items():
        result = work / f"{clock}.result"
        rows = result.read_text().split() if result.exists() else []
        if len(rows) != cycles[clock] or any(len(row) != len(members) for row in rows):
            raise CheckError(f"{result} holds {len(rows)} samples, expected {cycles[clock]}")
        for position, index in enumerate(members):
            column = "".join(row[len(members) - 1 - position] for row in rows)
            found = lag_of(pattern(index, cycles[clock]), column)
            chain = chains[index]
            if found is None:
                seen = "no length or inversion explains scan_out"
            else:
                seen = f"{found[0]} flops, {'inverted' if found[1] else 'true'}"
            agrees = found is not None and not chain.error and found == (chain.length, chain.parity)
            print(f"  chain {index:>2} simulated: {seen}{'' if agrees else '  MISMATCH'}", flush=True)
            if not agrees:
                faults.append(f"chain {index} simulation disagrees with the trace ({seen})")
    return faults, chains


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--level", choices=("shard", "top"), default="top")
    parser.add_argument("--shard", default=os.environ.get("SCAN_SHARD_NETLIST", BUILD / "flow_shard" / "final.v"))
    parser.add_argument("--top", default=os.environ.get("SCAN_TOP_NETLIST", BUILD / "flow_engine" / "final.v"))
    parser.add_argument("--kit", default=os.environ.get("KIT_DIR", BUILD / "kit" / "asap7"))
    parser.add_argument("--work", default=None)
    parser.add_argument("--case", default=None, help="bad input that breaks one link and must fail")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.work is None:
        name = arguments.level + ("_" + Path(arguments.case).stem if arguments.case else "")
        arguments.work = BUILD / "scan_shift" / name
    arguments.threads = max(1, min(arguments.threads, 4))

    started = time.time()
    try:
        faults, chains = check(arguments)
    except CheckError as error:
        faults, chains = [str(error)], []
    for fault in faults:
        say(f"FAIL: {fault}")
    say(f"finished in {time.time() - started:.0f} s")
    verdict = not faults
    print("SCAN SHIFT PASS" if verdict else "SCAN SHIFT FAIL", flush=True)

    # A bad input passes only when its broken chain fails both the trace and the simulation
    if arguments.case:
        case = json.loads(Path(arguments.case).read_text())
        index = case["chain"]
        traced = any(chain.index == index and chain.error for chain in chains)
        simulated = any(fault.startswith(f"chain {index} simulation") for fault in faults)
        if not verdict and traced and simulated:
            say(f"bad input {arguments.case} failed as it must (chain {index} broken in trace and simulation)")
            return 0
        say(f"bad input {arguments.case} was not caught as it must be")
        return 1
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Scan shift simulation of a stitched netlist

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

CLOCKS = ("clk", "axi_clk")
HELD_HIGH = ("rst_n", "axi_rst_n", "scan_en", "scan_mode")
BUFFER_CELL = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER_CELL = re.compile(r"^sg13g2_inv_\d+$")
TIE_CELL = re.compile(r"^sg13g2_tie(lo|hi)$")
LATCH_CELL = re.compile(r"^sg13g2_dl[hl]r?q?_\d+$")
STITCH_LINE = re.compile(r"scan chain (\d+) on (\S+): (\d+) flops from scan_in\[(\d+)\] to scan_out\[(\d+)\]")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")

# Partition chain i of u_fiber<f> is chain 4 + 4f + i at the top
PARTITION_CHAINS = {"fbg_top": {"first": 4, "per_instance": 4, "instance": "u_fiber{}"}}

misses = []


def miss(message):
    print(f"MISS: {message}", flush=True)
    misses.append(message)


def note(message):
    print(message, flush=True)


# Read a structural netlist: ports, wires, assigns and instances
class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.pos = 0
        self.name = None
        self.ports = {}
        self.order = []
        self.widths = {}
        self.assigns = []
        self.instances = []
        self.parse()

    def peek(self):
        return self.tokens[self.pos] if self.pos < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ValueError(f"netlist: expected {expected!r}, found {token!r} at token {self.pos}")
        self.pos += 1
        return token

    def parse(self):
        while self.peek() is not None and self.peek() != "module":
            self.pos += 1
        self.take("module")
        self.name = self.take()
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self.declaration()
            elif token == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                self.assigns.append((left, right))
            else:
                self.instance()

    def declaration(self):
        kind = self.take()
        msb = lsb = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
        while True:
            name = self.take()
            if msb is not None:
                self.widths[name] = (msb, lsb)
            if kind != "wire":
                self.ports[name] = (kind, msb, lsb)
                self.order.append(name)
            if self.take() == ";":
                return

    def bits_of(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    # Bits of an expression, most significant first
    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if "'" in token:
            self.take()
            size, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base]) if not re.search("[xXzZ]", digits) else 0
            width = int(size) if size else 32
            return [f"const{(number >> i) & 1}" for i in range(width - 1, -1, -1)]
        name = self.take()
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{i}]" for i in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return self.bits_of(name)

    def instance(self):
        cell = self.take()
        if self.peek() == "#":
            self.take()
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins))


# Pin directions of the cell and macro models
def read_directions(paths):
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", " ", Path(path).read_text())
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
            pins = {}
            for kind, names in re.findall(r"\b(input|output|inout)\b(?:\s+(?:wire|reg|logic))?\s*(?:\[[^\]]*\])?\s*([^;]*);", body):
                for pin in names.split(","):
                    pin = pin.strip()
                    if re.fullmatch(r"\w+", pin):
                        pins[pin] = kind
            directions[module] = pins
    return directions


class Design:
    def __init__(self, netlist, directions, blocks):
        self.netlist = netlist
        self.directions = directions
        self.blocks = blocks
        self.parent = {}
        for left, right in netlist.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.loads = defaultdict(list)
        self.driver = {}
        self.scan_flops = []
        self.by_name = {}
        unknown = set()
        for cell, name, pins in netlist.instances:
            self.by_name[name] = (cell, pins)
            model = directions.get(cell)
            if model is None:
                unknown.add(cell)
                continue
            if "SCD" in model and "SCE" in model:
                self.scan_flops.append(name)
            for pin, bits in pins.items():
                for index, bit in enumerate(reversed(bits)):
                    net = self.find(bit)
                    if model.get(pin) == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin, index))
        for port, (kind, _, _) in netlist.ports.items():
            for bit in netlist.bits_of(port):
                if kind == "output":
                    self.loads[self.find(bit)].append((None, bit, 0))
                else:
                    self.driver[self.find(bit)] = (None, bit)
        self.scan_flop_set = set(self.scan_flops)
        self.partition_chains = {}
        if unknown:
            miss(f"no model for cells {', '.join(sorted(unknown))}")

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[bit] = root
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def pin_net(self, instance, pin, index=0):
        bits = self.by_name[instance][1].get(pin, [])
        if index >= len(bits):
            return None
        return self.find(list(reversed(bits))[index])

    def tied(self, net):
        if net is None:
            return False
        if net.startswith("const"):
            return True
        source = self.driver.get(net)
        return source is not None and source[0] is not None and TIE_CELL.match(self.by_name[source[0]][0]) is not None

    # Scan inputs, scan outputs and partition pins reached through buffers,
    # inverters and lockup latches
    def reach(self, nets):
        found = []
        stack = [(net, parity, ()) for net, parity in nets]
        seen = set()
        while stack:
            current, parity, latches = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin, index in self.loads.get(current, []):
                if instance is None:
                    found.append(("port", pin, parity, latches))
                    continue
                cell = self.by_name[instance][0]
                if BUFFER_CELL.match(cell) and pin == "A":
                    stack.append((self.pin_net(instance, "X"), parity, latches))
                elif INVERTER_CELL.match(cell) and pin == "A":
                    stack.append((self.pin_net(instance, "Y"), parity ^ 1, latches))
                elif LATCH_CELL.match(cell) and pin == "D":
                    for output, step in (("Q", 0), ("Q_N", 1)):
                        stack.append((self.pin_net(instance, output), parity ^ step, latches + (instance,)))
                elif pin == "SCD" and instance in self.scan_flop_set:
                    found.append(("scd", instance, parity, latches))
                elif cell in self.blocks:
                    found.append(("block", (instance, pin, index), parity, latches))
        return found

    # Nets that carry a flop's state, with their polarity
    def outputs_of(self, flop):
        return [(self.pin_net(flop, "Q"), 0), (self.pin_net(flop, "Q_N"), 1)]


# Follow one chain from its scan input to a scan output, through the chains
# of any partition on the way
def trace_chain(design, level, chain):
    result = {"chain": chain, "flops": [], "length": 0, "parity": 0, "latches": [], "partitions": [],
              "end": None, "ok": False}
    nets = [(design.find(f"scan_in[{chain}]"), 0)]
    members = set()
    while True:
        reached = design.reach(nets)
        scan_inputs = [entry for entry in reached if entry[0] == "scd"]
        scan_outputs = [entry for entry in reached if entry[0] == "port" and entry[1].startswith("scan_out[")]
        partitions = [entry for entry in reached if entry[0] == "block" and entry[1][1] == "scan_in"]
        if result["length"]:
            last = result["flops"][-1] if result["flops"] else result["partitions"][-1]
            here = f"after {result['length']} flops ({last})"
        else:
            here = "at scan_in"
        if len(scan_inputs) + len(scan_outputs) + len(partitions) > 1:
            names = [str(entry[1]) for entry in scan_inputs + scan_outputs + partitions]
            miss(f"chain {chain} forks {here} into {', '.join(names[:4])}")
            return result
        if scan_inputs:
            _, flop, step, latches = scan_inputs[0]
            if flop in members:
                miss(f"chain {chain} loops back to {flop} {here}")
                return result
            members.add(flop)
            result["flops"].append(flop)
            result["length"] += 1
            result["parity"] ^= step
            result["latches"] += latches
            nets = [(net, polarity) for net, polarity in design.outputs_of(flop) if net is not None]
            if not nets:
                miss(f"chain {chain} stops at {flop}, whose Q and Q_N are unconnected")
                return result
            continue
        if partitions:
            _, (instance, pin, index), step, latches = partitions[0]
            segment = enter_partition(design, level, chain, instance, index, members)
            if segment is None:
                return result
            result["partitions"].append(f"{instance} chain {index}")
            result["length"] += segment["length"]
            result["parity"] ^= step ^ segment["parity"]
            result["latches"] += list(latches) + [f"{instance}/{latch}" for latch in segment["latches"]]
            nets = [(design.pin_net(instance, "scan_out", index), 0)]
            continue
        if scan_outputs:
            _, port, step, latches = scan_outputs[0]
            result["parity"] ^= step
            result["latches"] += latches
            result["end"] = port
            if port != f"scan_out[{chain}]":
                miss(f"chain {chain} ends at {port} {here}")
            elif not result["length"]:
                miss(f"chain {chain} has no flop: scan_in[{chain}] reaches {port} directly")
            else:
                result["ok"] = True
            return result
        if result["length"]:
            miss(f"chain {chain} is broken {here}: it reaches no SCD pin, partition or scan_out")
        else:
            miss(f"chain {chain} does not exist: scan_in[{chain}] reaches no SCD pin, partition or scan_out")
        return result


# Check a partition chain's place in the top and take its traced length
def enter_partition(design, level, chain, instance, index, members):
    rule = PARTITION_CHAINS.get(level)
    if rule is None or chain < rule["first"]:
        miss(f"chain {chain} enters partition pin {instance}/scan_in[{index}]")
        return None
    offset = chain - rule["first"]
    expected = (rule["instance"].format(offset // rule["per_instance"]), offset % rule["per_instance"])
    if (instance, index) != expected:
        miss(f"chain {chain} enters {instance}/scan_in[{index}], expected {expected[0]}/scan_in[{expected[1]}]")
        return None
    if (instance, index) in members:
        miss(f"chain {chain} loops back into {instance}/scan_in[{index}]")
        return None
    members.add((instance, index))
    segment = design.partition_chains.get(index)
    if segment is None or not segment["ok"]:
        miss(f"chain {chain} enters {instance}/scan_in[{index}], but the partition's chain {index} was not traced")
        return None
    return segment


# Stitched chain lengths from the placement log
def read_stitch_log(path):
    lengths = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        miss(f"stitch log not read: {error}")
        return lengths
    for line in lines:
        match = STITCH_LINE.search(line)
        if not match:
            continue
        chain, clock, length, first, last = match.groups()
        chain = int(chain)
        if int(first) != chain or int(last) != chain:
            miss(f"stitch log line names scan_in[{first}] and scan_out[{last}] for chain {chain}: {line.strip()}")
        if chain in lengths:
            miss(f"chain {chain} is stitched twice in {path}")
        lengths[chain] = {"length": int(length), "clock": clock}
    if not lengths:
        miss(f"no stitched chain in {path}")
    return lengths


def scan_width(netlist, port):
    if port not in netlist.ports:
        return 0
    _, msb, lsb = netlist.ports[port]
    return 1 if msb is None else abs(msb - lsb) + 1


def kit_paths():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise SystemExit("scan_shift: PDK_ROOT is not set")
    return Path(root) / "ihp-sg13g2" / "libs.ref"


# Give every flop and latch output a delay. Without it, Icarus can let a flop
# behind a clock gate see its neighbour's new Q on the same edge, and the
# chain then loses bits.
def delayed_cell_models(kit, work):
    source = (kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v").read_text()
    patched, count = re.subn(r"^(\s*)buf \((Q|Q_N), ", r"\1buf #(0.1) (\2, ", source, flags=re.M)
    if count == 0:
        raise SystemExit("scan_shift: no flop output found to delay in the cell models")
    path = work / "sg13g2_stdcell_qdelay.v"
    path.write_text(patched)
    note(f"cell models: {count} flop and latch outputs given 0.1 ns")
    return path


def write_blackbox(blackbox, work):
    lines = [f"module {blackbox.name} ({', '.join(blackbox.order)});"]
    for port in blackbox.order:
        kind, msb, lsb = blackbox.ports[port]
        width = "" if msb is None else f" [{msb}:{lsb}]"
        lines.append(f"    {kind}{width} {port};")
    lines.append("endmodule")
    path = work / f"{blackbox.name}_blackbox.v"
    path.write_text("\n".join(lines) + "\n")
    return blackbox.name, path


def write_bench(netlist, width, cycles, work):
    connections = []
    for port in netlist.order:
        kind, msb, lsb = netlist.ports[port]
        size = 1 if msb is None else abs(msb - lsb) + 1
        if port == "scan_in":
            connections.append(f"        .{port}(scan_in_drive)")
        elif port == "scan_out":
            connections.append(f"        .{port}(scan_out_seen)")
        elif kind == "output":
            connections.append(f"        .{port}()")
        elif port in CLOCKS:
            connections.append(f"        .{port}(clk)")
        elif port in HELD_HIGH:
            connections.append(f"        .{port}(1'b1)")
        else:
            connections.append(f"        .{port}({size}'d0)")
    bench = f"""`timescale 1ns/10ps
module scan_shift_tb;
    reg clk = 1'b0;
    reg [{width - 1}:0] stimulus [0:{cycles - 1}];
    reg [{width - 1}:0] scan_in_drive;
    wire [{width - 1}:0] scan_out_seen;
    integer n;

    {netlist.name} dut (
{(','+chr(10)).join(connections)}
    );

    always #25 clk = ~clk;

    initial begin
        $readmemb("stimulus.txt", stimulus);
        for (n = 0; n < {cycles}; n = n + 1) begin
            scan_in_drive = stimulus[n];
            @(posedge clk);
            #5;
            $display("OUT %0d %b", n, scan_out_seen);
            @(negedge clk);
        end
        $display("DONE");
        $finish;
    end
endmodule
"""
    path = work / "scan_shift_tb.v"
    path.write_text(bench)
    return path


def make_patterns(chains, longest, seed):
    generator = random.Random(seed)
    cycles = 5 * longest
    patterns = {}
    for chain in chains:
        bits = [0] * longest + [1] * longest + [i % 2 for i in range(longest)]
        bits += [generator.randint(0, 1) for _ in range(cycles - len(bits))]
        patterns[chain] = bits
    return patterns, cycles


def run_simulation(netlist, netlist_path, level, chains, partition, work, seed, timeout):
    kit = kit_paths()
    width = scan_width(netlist, "scan_in")
    longest = max(chain["stitched"] for chain in chains.values())
    patterns, cycles = make_patterns(chains, longest, seed)
    with open(work / "stimulus.txt", "w") as stimulus:
        for n in range(cycles):
            stimulus.write("".join(str(patterns[k][n]) if k in patterns else "0" for k in range(width - 1, -1, -1)) + "\n")

    sources = [write_bench(netlist, width, cycles, work), netlist_path]
    instances = list(netlist.instances)
    if partition:
        sources.append(partition[0])
        instances += partition[1].instances
    sources += [delayed_cell_models(kit, work), kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"]
    macros = sorted({cell for cell, _, _ in instances if cell.startswith("RM_IHPSG13_")})
    for macro in macros:
        sources.append(kit / "sg13g2_sram" / "verilog" / f"{macro}.v")
    if macros:
        sources.append(kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")

    # Compile with Icarus
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            miss(f"{tool} is not installed")
            return None
    note(f"compiling {level} with Icarus: {len(instances)} instances, {len(macros)} SRAM models")
    compile_log = work / "compile.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(work / "sim.vvp")] + [str(path) for path in sources]
    with open(compile_log, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work).returncode
    if status != 0:
        print(compile_log.read_text()[-3000:])
        miss(f"iverilog exited {status}, see {compile_log}")
        return None

    # Shift
    note(f"shifting {cycles} cycles: {longest} zeros, ones and alternating bits, then random bits (seed {seed})")
    sim_log = work / "sim.log"
    try:
        with open(sim_log, "w") as log:
            status = subprocess.run(["vvp", "-n", str(work / "sim.vvp")], stdout=log, stderr=subprocess.STDOUT,
                                    cwd=work, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        miss(f"simulation did not finish in {timeout} s")
        return None
    text = sim_log.read_text()
    if status != 0 or "DONE" not in text:
        print(text[-3000:])
        miss(f"simulation exited {status} without finishing, see {sim_log}")
        return None
    outputs = {}
    for line in text.splitlines():
        match = re.fullmatch(r"OUT (\d+) ([01xz]+)", line.strip())
        if match:
            outputs[int(match.group(1))] = match.group(2)
    if sorted(outputs) != list(range(cycles)) or any(len(value) != width for value in outputs.values()):
        miss(f"simulation printed {len(outputs)} of {cycles} output cycles, see {sim_log}")
        return None
    return patterns, [outputs[n] for n in range(cycles)], width


# Compare each chain's output with its input delayed by the stitched length,
# in the polarity that the trace found
def judge(chains, patterns, outputs, width):
    cycles = len(outputs)
    for k, chain in sorted(chains.items()):
        length = chain["stitched"]
        seen = [outputs[n][width - 1 - k] for n in range(cycles)]

        def wanted(n, delay, parity):
            return str(patterns[k][n - delay + 1] ^ parity)

        def fits(delay, parity):
            return all(seen[n] == wanted(n, delay, parity) for n in range(delay - 1, cycles))

        unknown = [n for n in range(length - 1, cycles) if seen[n] not in "01"]
        wrong = [n for n in range(length - 1, cycles) if seen[n] != wanted(n, length, chain["parity"])]
        polarity = "inverted" if chain["parity"] else "true"
        if not wrong:
            note(f"chain {k}: scan_out[{k}] repeats scan_in[{k}] {polarity} after {length} cycles, "
                 f"its stitched length, in all {cycles - length + 1} bits")
            continue
        if unknown:
            miss(f"chain {k}: scan_out[{k}] is X or Z in {len(unknown)} of {cycles - length + 1} bits after "
                 f"the chain has filled, first in cycle {unknown[0]}")
        first = wrong[0]
        found = [f"{delay} cycles{', inverted' if parity else ''}"
                 for delay in range(1, cycles // 2) for parity in (0, 1) if fits(delay, parity)]
        found = f"scan_out follows scan_in after {found[0]}" if found else "no delay fits the output"
        miss(f"chain {k}: {len(wrong)} of {cycles - length + 1} bits differ from scan_in delayed by its "
             f"stitched {length} cycles ({polarity}), first in cycle {first} "
             f"({seen[first]} for {wanted(first, length, chain['parity'])}); {found}")


# Swap, cut, reroute or tie scan pins in a copy of the netlist
def break_netlist(design, level, case_path, netlist_path, out_path):
    case = json.loads(Path(case_path).read_text())
    if case.get("level") != level:
        raise SystemExit(f"scan_shift: {case_path} is for {case.get('level')}, not {level}")
    text = Path(netlist_path).read_text()
    chains = {}

    def flop_at(chain, position):
        if chain not in chains:
            chains[chain] = trace_chain(design, level, chain)
        flops = chains[chain]["flops"]
        if not 1 <= position <= len(flops):
            raise SystemExit(f"scan_shift: chain {chain} has no flop {position}")
        return flops[position - 1]

    def pin_span(flop, pin):
        match = re.search(r"(?<!\S)" + re.escape(flop) + r"\s*\(", text)
        if match is None:
            raise SystemExit(f"scan_shift: {flop} not found in {netlist_path}")
        end = text.index(";", match.end())
        found = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, match.end(), end)
        if found is None:
            raise SystemExit(f"scan_shift: {flop} has no {pin} pin")
        return found.start(1), found.end(1)

    for edit in case["edits"]:
        if "swap" in edit:
            first, second = (flop_at(*place) for place in edit["swap"])
            (a0, a1), (b0, b1) = sorted([pin_span(first, "SCD"), pin_span(second, "SCD")])
            text = text[:a0] + text[b0:b1] + text[a1:b0] + text[a0:a1] + text[b1:]
            note(f"swapped the SCD connections of {first} and {second}")
        elif "cut" in edit:
            flop = flop_at(*edit["cut"])
            start, end = pin_span(flop, "SCD")
            text = text[:start] + text[end:]
            note(f"cut the SCD connection of {flop}")
        elif "bypass" in edit:
            chain, position = edit["bypass"]
            skipped, after = flop_at(chain, position), flop_at(chain, position + 1)
            (a0, a1), (b0, b1) = pin_span(skipped, "SCD"), pin_span(after, "SCD")
            source = text[a0:a1]
            edits = sorted([(a0, a1, "1'b0"), (b0, b1, source)], reverse=True)
            for begin, finish, value in edits:
                text = text[:begin] + value + text[finish:]
            note(f"fed {after} from the scan input of {skipped}, and tied the SCD of {skipped} low")
        elif "tie_low" in edit:
            chain, position, pin = edit["tie_low"]
            flop = flop_at(chain, position)
            start, end = pin_span(flop, pin)
            text = text[:start] + "1'b0" + text[end:]
            note(f"tied {pin} of {flop} low")
        else:
            raise SystemExit(f"scan_shift: unknown edit {edit}")
    Path(out_path).parent.mkdir(parents=True, exist_ok=True)
    Path(out_path).write_text(text)
    note(f"wrote {out_path}")


def summary(chains):
    groups = []
    for k in sorted(chains):
        length = chains[k]["stitched"]
        if groups and groups[-1][2] == length and groups[-1][1] == k - 1:
            groups[-1][1] = k
        else:
            groups.append([k, k, length])
    parts = [f"chain {first}: {length}" if first == last else f"chains {first} to {last}: {length} each"
             for first, last, length in groups]
    return f"{len(chains)} chains shifted ({'; '.join(parts)})"


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch-log", help="placement log with the level's stitched chains")
    parser.add_argument("--partition", help="netlist of the partition that the level instantiates")
    parser.add_argument("--partition-stitch-log", help="placement log with the partition's stitched chains")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--break-case", help="JSON case whose edits are written into a copy of the netlist: "
                        "swap [[chain, position], [chain, position]], cut [chain, position], "
                        "bypass [chain, position] or tie_low [chain, position, pin], with positions "
                        "counted from scan_in from 1")
    parser.add_argument("--out", help="netlist written by --break-case")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    note(f"scan_shift {args.level}: reading {args.netlist}")
    try:
        netlist = Netlist(args.netlist)
        partition = Netlist(args.partition) if args.partition else None
    except (OSError, ValueError) as error:
        print(f"MISS: {error}")
        print(f"scan_shift {args.level}: FAIL, netlist not read")
        return 1
    if netlist.name != args.level:
        miss(f"netlist module is {netlist.name}, not {args.level}")

    # Models for pin directions
    kit = kit_paths()
    models = [kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"]
    models += sorted((kit / "sg13g2_sram" / "verilog").glob("RM_IHPSG13_1P_*_bm_bist.v"))
    cell_directions = read_directions(models)
    directions = dict(cell_directions)
    blocks = set()
    if partition:
        directions.update(read_directions([write_blackbox(partition, work)[1]]))
        blocks.add(partition.name)
    design = Design(netlist, directions, blocks)

    if args.break_case:
        break_netlist(design, args.level, args.break_case, args.netlist, args.out)
        return 0

    # Stitched lengths, the partition's chains as the top enters them
    if not args.stitch_log:
        miss("no stitch log given")
    stitched = read_stitch_log(args.stitch_log) if args.stitch_log else {}
    partition_stitched = {}
    if partition:
        note(f"tracing the chains of partition {partition.name} in {args.partition}")
        inner = Design(partition, cell_directions, set())
        width = scan_width(partition, "scan_in")
        for i in range(width):
            design.partition_chains[i] = trace_chain(inner, partition.name, i)
            segment = design.partition_chains[i]
            if segment["ok"]:
                note(f"partition chain {i}: {segment['length']} flops, {len(segment['latches'])} lockup latches"
                     f"{', inverted' if segment['parity'] else ''}")
        if not args.partition_stitch_log:
            miss("no stitch log given for the partition")
        else:
            partition_stitched = read_stitch_log(args.partition_stitch_log)
        if sorted(partition_stitched) != list(range(width)):
            miss(f"partition stitch log lists chains {sorted(partition_stitched)}, the partition declares {width}")

    # Trace every declared chain
    width = scan_width(netlist, "scan_in")
    if width == 0 or scan_width(netlist, "scan_out") != width:
        miss("scan_in and scan_out are missing or differ in width")
        print(f"scan_shift {args.level}: FAIL, {len(misses)} misses")
        return 1
    note(f"{len(design.scan_flops)} scan flops, {width} declared chains, {len(stitched)} stitched in this level")
    for k in sorted(stitched):
        if k >= width:
            miss(f"chain {k} is stitched but scan_in has {width} bits")
    chains = {}
    traced = set()
    rule = PARTITION_CHAINS.get(args.level)
    for k in range(width):
        result = trace_chain(design, args.level, k)
        traced.update(result["flops"])
        if k in stitched:
            result["stitched"] = stitched[k]["length"]
            origin = f"stitched on {stitched[k]['clock']}"
        elif rule and k >= rule["first"] and (k - rule["first"]) % rule["per_instance"] in partition_stitched:
            result["stitched"] = partition_stitched[(k - rule["first"]) % rule["per_instance"]]["length"]
            origin = "stitched in the partition"
        else:
            miss(f"chain {k} has no stitched length")
            continue
        if not result["ok"]:
            continue
        route = f" through {', '.join(result['partitions'])}" if result["partitions"] else ""
        extras = f", {len(result['latches'])} lockup latches" if result["latches"] else ""
        extras += ", inverted" if result["parity"] else ""
        note(f"chain {k}: {result['length']} flops from scan_in[{k}]{route} to {result['end']}{extras}; "
             f"{result['stitched']} {origin}")
        if result["length"] != result["stitched"]:
            miss(f"chain {k} has {result['length']} flops, {'fewer' if result['length'] < result['stitched'] else 'more'} "
                 f"than the {result['stitched']} {origin}")
        chains[k] = result

    # Flops that no scan input reaches, spares with a tied SCD aside
    spares = [flop for flop in design.scan_flops if design.tied(design.pin_net(flop, "SCD"))]
    lost = [flop for flop in design.scan_flops if flop not in traced and flop not in spares]
    note(f"{len(traced)} of the level's own flops reached from the scan inputs, {len(spares)} with SCD tied (spares)")
    if lost:
        miss(f"{len(lost)} scan flops are reached from no scan input and have no tied SCD, such as {', '.join(lost[:3])}")

    # Shift through every chain that reaches its scan output
    if chains:
        result = run_simulation(netlist, Path(args.netlist).resolve(), args.level, chains,
                                (Path(args.partition).resolve(), partition) if partition else None, work,
                                args.seed, args.timeout)
        if result:
            judge(chains, *result)
    else:
        miss("no chain to simulate")

    if misses:
        print(f"scan_shift {args.level}: FAIL, {len(misses)} misses")
        return 1
    print(f"scan_shift {args.level}: PASS, {summary(chains)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

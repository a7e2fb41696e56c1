#!/usr/bin/env python3
"""Scan shift simulation of the placed netlist, one line per chain."""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
CELL_MODELS = [KIT / "sg13g2_stdcell" / "verilog" / name for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]

CORE_CHAINS = 7
CHAIN_CLOCKS = ["clk"] * CORE_CHAINS + ["apb_clk"]
SHIFT_PERIOD_NS = 40
PATTERN_MARGIN = 64


class CheckError(Exception):
    pass


# Liberty reading

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        if token[0] == '"':
            token = token[1:-1].replace("\\\n", "")
        yield token


def parse_group(tokens):
    """Attributes and subgroups of one Liberty group, as nested dicts."""
    group = {"attributes": {}, "groups": []}
    pending = []
    for token in tokens:
        if token == "}":
            return group
        if token == "{":
            kind = pending[0]
            arguments = [item for item in pending[2:-1] if item != ","]
            child = parse_group(tokens)
            child["kind"] = kind
            child["arguments"] = arguments
            child["name"] = arguments[0] if arguments else ""
            group["groups"].append(child)
            pending = []
        elif token == ";":
            if len(pending) >= 3 and pending[1] == ":":
                group["attributes"][pending[0]] = " ".join(pending[2:])
            pending = []
        else:
            pending.append(token)
    return group


def find_block(text, start):
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group(0) == "{" else -1
        if depth == 0:
            return text[start:start + match.end()]
    raise CheckError("unbalanced Liberty group")


def read_liberty(path, names):
    text = Path(path).read_text()
    cells = {}
    for name in names:
        match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), text)
        if not match:
            continue
        block = find_block(text, match.start())
        tree = parse_group(liberty_tokens(block[block.index("{") + 1:]))
        cells[name] = tree
    return cells


def subgroups(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


class Cell:
    def __init__(self, name, tree):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.flop = None
        self.latch = None
        self.gating = tree["attributes"].get("clock_gating_integrated_cell")
        self.scan_data = None
        self.gate_pins = []
        self.gate_clock = None
        for pin in subgroups(tree, "pin") + subgroups(tree, "bus"):
            attributes = pin["attributes"]
            direction = attributes.get("direction", "")
            if direction == "internal":
                continue
            self.pins[pin["name"]] = direction
            if "function" in attributes:
                self.functions[pin["name"]] = attributes["function"]
            elif "state_function" in attributes:
                self.functions[pin["name"]] = attributes["state_function"]
            if attributes.get("clock_gate_clock_pin") == "true":
                self.gate_clock = pin["name"]
            if attributes.get("clock_gate_enable_pin") == "true" or attributes.get("clock_gate_test_pin") == "true":
                self.gate_pins.append(pin["name"])
        for ff in subgroups(tree, "ff"):
            self.flop = ff
        for latch in subgroups(tree, "latch"):
            self.latch = latch
        for test in subgroups(tree, "test_cell"):
            for pin in subgroups(test, "pin"):
                if pin["attributes"].get("signal_type") == "test_scan_in":
                    self.scan_data = pin["name"]

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def follow_through(self):
        """Input pin and inversion for a buffer or inverter, else None."""
        if self.flop or self.latch or self.gating or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        pin = self.inputs[0]
        function = self.functions.get(self.outputs[0], "").replace(" ", "")
        if function in (pin, "(%s)" % pin):
            return pin, 0
        if function in ("!%s" % pin, "!(%s)" % pin, "%s'" % pin):
            return pin, 1
        return None


# Liberty expressions to Verilog

def verilog_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!*+^&|()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return "~(%s)" % primary()
        if token == "(":
            inner = expression()
            if take() != ")":
                raise CheckError("bad Liberty function %r" % text)
            result = "(%s)" % inner
        elif token in ("0", "1"):
            result = "1'b" + token
        else:
            result = token
        while peek() == "'":
            take()
            result = "~(%s)" % result
        return result

    # Liberty binds XOR tighter than AND
    def exclusive():
        terms = [primary()]
        while peek() == "^":
            take()
            terms.append(primary())
        return "(%s)" % " ^ ".join(terms) if len(terms) > 1 else terms[0]

    def product():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return " & ".join(terms)

    def expression():
        terms = [product()]
        while peek() in ("+", "|"):
            take()
            terms.append(product())
        return " | ".join("(%s)" % term for term in terms) if len(terms) > 1 else terms[0]

    result = expression()
    if position != len(tokens):
        raise CheckError("bad Liberty function %r" % text)
    return result


def cell_model(cell):
    ports = cell.outputs + cell.inputs
    lines = ["module %s (%s);" % (cell.name, ", ".join(ports))]
    for pin in cell.outputs:
        lines.append("  output %s;" % pin)
    for pin in cell.inputs:
        lines.append("  input %s;" % pin)

    if cell.flop or cell.latch:
        group = cell.flop or cell.latch
        state, inverse = group["arguments"]
        attributes = group["attributes"]
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (inverse, state))
        clear = attributes.get("clear")
        preset = attributes.get("preset")
        lines.append("  wire clear = %s;" % (verilog_expression(clear) if clear else "1'b0"))
        lines.append("  wire preset = %s;" % (verilog_expression(preset) if preset else "1'b0"))
        if cell.flop:
            lines.append("  wire clocked = %s;" % verilog_expression(attributes["clocked_on"]))
            lines.append("  always @(posedge clocked or posedge clear or posedge preset)")
            lines.append("    if (clear) %s <= 1'b0;" % state)
            lines.append("    else if (preset) %s <= 1'b1;" % state)
            lines.append("    else %s <= %s;" % (state, verilog_expression(attributes["next_state"])))
        else:
            lines.append("  always @*")
            lines.append("    if (clear) %s = 1'b0;" % state)
            lines.append("    else if (preset) %s = 1'b1;" % state)
            lines.append("    else if (%s) %s = %s;" % (verilog_expression(attributes["enable"]), state,
                                                       verilog_expression(attributes["data_in"])))
    elif cell.gating:
        if not cell.gating.startswith("latch_posedge") or not cell.gate_clock or not cell.gate_pins:
            raise CheckError("no model for clock gate %s (%s)" % (cell.name, cell.gating))
        lines.append("  reg int_GATE;")
        lines.append("  always @* if (!%s) int_GATE = %s;" % (cell.gate_clock, " | ".join(cell.gate_pins)))

    for pin in cell.outputs:
        if pin not in cell.functions:
            raise CheckError("no function for %s/%s" % (cell.name, pin))
        lines.append("  assign %s = %s;" % (pin, verilog_expression(cell.functions[pin])))
    lines.append("endmodule")
    return "\n".join(lines)


# Netlist reading

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def connections(body):
    pins = {}
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            return pins
        open_paren = body.index("(", start)
        pin = body[start + 1:open_paren].strip()
        cursor = open_paren + 1
        while body[cursor].isspace():
            cursor += 1
        if body[cursor] == "\\":
            end = cursor
            while not body[end].isspace():
                end += 1
            close = body.index(")", end)
        elif body[cursor] == "{":
            close = body.index(")", body.index("}", cursor))
        else:
            close = body.index(")", cursor)
        value = body[cursor:close].strip()
        pins[pin] = None if value.startswith("{") or not value else net_name(value)
        position = close + 1


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, re.S)
        if not header:
            raise CheckError("%s holds no module" % path)
        self.top = header.group(1)
        self.ports = {}
        self.instances = {}
        alias = {}
        for statement in text[header.end():].split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                width = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                for name in width.group(5).split(","):
                    self.ports[name.strip()] = (words[0], (int(width.group(3)), int(width.group(4))) if width.group(2) else None)
            elif words[0] == "wire":
                continue
            elif words[0] == "assign":
                left, right = words[1].split("=", 1)
                alias[net_name(left)] = net_name(right)
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise CheckError("cannot read netlist statement: %s" % statement[:80])
                self.instances[net_name(match.group(2))] = (match.group(1), connections(match.group(3)))

        # One name per electrical net
        parent = {}

        def find(name):
            while parent.get(name, name) != name:
                name = parent[name]
            return name

        for left, right in alias.items():
            a, b = find(left), find(right)
            if a != b:
                parent[a] = b
        self.canonical = find
        self.port_bits = {}
        for port, (direction, width) in self.ports.items():
            bits = [port] if width is None else ["%s[%d]" % (port, bit) for bit in range(min(width), max(width) + 1)]
            for bit in bits:
                self.port_bits.setdefault(find(bit), []).append((bit, direction))

    def index(self, cells):
        self.loads = {}
        self.drivers = {}
        for instance, (cell_name, pins) in self.instances.items():
            cell = cells.get(cell_name)
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.canonical(net)
                direction = cell.pins.get(pin) if cell else None
                if direction == "output":
                    self.drivers.setdefault(net, []).append((instance, pin))
                elif direction == "input":
                    self.loads.setdefault(net, []).append((instance, pin))


# Chain tracing

def next_stops(netlist, cells, net):
    """Scan data pins and scan outputs reached from a net through buffers and inverters."""
    stops = []
    stack = [(netlist.canonical(net), 0)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for bit, direction in netlist.port_bits.get(net, []):
            if direction == "output" and bit.startswith("scan_out["):
                stops.append(("port", bit, parity))
        for instance, pin in netlist.loads.get(net, []):
            cell = cells.get(netlist.instances[instance][0])
            if cell is None:
                continue
            if cell.scan_data == pin:
                stops.append(("flop", instance, parity))
                continue
            through = cell.follow_through()
            if through and through[0] == pin:
                output = netlist.instances[instance][1].get(cell.outputs[0])
                if output:
                    stack.append((netlist.canonical(output), parity ^ through[1]))
    return stops


def trace_chain(netlist, cells, chain):
    flops = []
    parity = 0
    seen = set()
    net = "scan_in[%d]" % chain
    while True:
        stops = next_stops(netlist, cells, net)
        where = "scan_in[%d]" % chain if not flops else flops[-1]
        if not stops:
            raise CheckError("chain is cut after %s" % where)
        if len(stops) > 1:
            raise CheckError("chain forks after %s to %s" % (where, ", ".join(stop[1] for stop in stops[:4])))
        kind, name, step_parity = stops[0]
        parity ^= step_parity
        if kind == "port":
            if name != "scan_out[%d]" % chain:
                raise CheckError("chain ends on %s" % name)
            if not flops:
                raise CheckError("chain holds no flop")
            return flops, parity
        if name in seen:
            raise CheckError("chain loops at %s" % name)
        seen.add(name)
        flops.append(name)
        cell = cells[netlist.instances[name][0]]
        output = [pin for pin in cell.outputs if cell.functions.get(pin, "").strip() == cell.flop["name"]]
        if not output:
            raise CheckError("no true output on %s" % name)
        net = netlist.instances[name][1].get(output[0])
        if net is None:
            raise CheckError("output of %s is unconnected" % name)


def clock_source(netlist, cells, instance, pin, cache):
    """The port behind a clock pin, through clock gates, buffers and inverters."""
    path = []
    net = netlist.instances[instance][1].get(pin)
    source = None
    for _ in range(64):
        if net is None:
            break
        net = netlist.canonical(net)
        if net in cache:
            source = cache[net]
            break
        path.append(net)
        ports = [bit for bit, direction in netlist.port_bits.get(net, []) if direction == "input"]
        if ports:
            source = ports[0]
            break
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            break
        driver = drivers[0]
        cell = cells[netlist.instances[driver[0]][0]]
        if cell.gating:
            follow = cell.gate_clock
        else:
            through = cell.follow_through()
            follow = through[0] if through else None
        if follow is None:
            break
        net = netlist.instances[driver[0]][1].get(follow)
    for step in path:
        cache[step] = source
    return source


# Simulation

def write_testbench(netlist, path, pattern_file, output_file, cycles):
    half = SHIFT_PERIOD_NS // 2
    held = {"test_mode": "1'b1", "scan_en": "1'b1", "rst_n": "1'b1", "apb_rst_n": "1'b1"}
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for port, (direction, width) in netlist.ports.items():
        range_text = "[%d:%d] " % width if width else ""
        if direction == "output":
            lines.append("  wire %s%s;" % (range_text, port))
        elif port in ("clk", "apb_clk", "scan_in"):
            lines.append("  reg %s%s = 0;" % (range_text, port))
        else:
            lines.append("  wire %s%s = %s;" % (range_text, port, held.get(port, "0")))
        connections.append("    .%s(%s)" % (port, port))
    lines += [
        "  reg [7:0] pattern [0:%d];" % (cycles - 1),
        "  integer cycle;",
        "  integer out;",
        "",
        "  %s dut (" % netlist.top,
        ",\n".join(connections),
        "  );",
        "",
        "  always #%d clk = ~clk;" % half,
        "  always #%d apb_clk = ~apb_clk;" % half,
        "",
        "  initial begin",
        '    $readmemb("%s", pattern);' % pattern_file,
        '    out = $fopen("%s", "w");' % output_file,
        "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
        "      scan_in = pattern[cycle];",
        "      #%d;" % (half // 2),
        '      $fdisplay(out, "%b", scan_out);',
        "      #%d;" % (SHIFT_PERIOD_NS - half // 2),
        "    end",
        "    $fclose(out);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def observed_delay(samples, pattern, parity):
    expected = "".join(str(bit ^ parity) for bit in pattern)
    found = samples.find(expected)
    return found if found >= 0 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", default="build/leie_demod/place/leie_demod.odb")
    parser.add_argument("--netlist", help="read this netlist instead of writing one from the database")
    parser.add_argument("--work", default="build/scansim")
    parser.add_argument("--balance", type=int, default=8, help="largest spread of chains 0 to 6, in flops")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--models", choices=["liberty", "kit"], default="liberty",
                        help="cell models generated from the Liberty, or the kit's own Verilog models")
    args = parser.parse_args()

    os.chdir(ROOT)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # Netlist from the placed database
    if args.netlist:
        netlist_file = Path(args.netlist)
    else:
        if not Path(args.db).exists():
            raise CheckError("no database %s, run make place first" % args.db)
        netlist_file = work / "leie_demod.v"
        script = work / "write_netlist.tcl"
        script.write_text("read_db %s\nwrite_verilog %s\n" % (Path(args.db).resolve(), netlist_file.resolve()))
        subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4", str(script)],
                       check=True, stdout=subprocess.DEVNULL)
    netlist = Netlist(netlist_file)

    # Verilog gives nets and instances one name space, so a net named like an
    # instance makes the netlist illegal. iverilog would refuse it with an
    # error per name, so the names are reported here once.
    nets = {net for _, pins in netlist.instances.values() for net in pins.values() if net}
    clashes = sorted(set(netlist.instances) & nets)
    if clashes:
        raise CheckError("%d names are both an instance and a net in %s, first %s"
                         % (len(clashes), netlist_file, ", ".join(clashes[:3])))

    # Cell functions from the kit's Liberty
    used = sorted({cell for cell, _ in netlist.instances.values()})
    trees = read_liberty(CELL_LIBERTY, used)
    cells = {name: Cell(name, tree) for name, tree in trees.items()}
    macros = [name for name in used if name not in cells]
    for name in macros:
        if not (SRAM_MODELS / ("%s.v" % name)).exists():
            raise CheckError("cell %s is neither in the Liberty nor a kit SRAM" % name)
    netlist.index(cells)
    print("netlist %s: %d instances, %d cell types, macros %s, %s cell models" % (
        netlist_file, len(netlist.instances), len(used), " ".join(macros) or "none", args.models))

    failures = []
    contended = [net for net, drivers in netlist.drivers.items() if len(drivers) > 1]
    if contended:
        failures.append("%d nets have several drivers, first %s" % (len(contended), contended[0]))

    # Chains by tracing scan_in through the scan data pins
    chains = {}
    for chain in range(len(CHAIN_CLOCKS)):
        try:
            chains[chain] = trace_chain(netlist, cells, chain)
        except CheckError as error:
            chains[chain] = None
            failures.append("chain %d: %s" % (chain, error))

    # Chain rules
    cache = {}
    flops = sorted(name for name, (cell, _) in netlist.instances.items()
                   if cells.get(cell) and (cells[cell].flop or cells[cell].latch))
    owner = {}
    notes = {chain: [] for chain in chains}
    for chain, traced in chains.items():
        if traced is None:
            continue
        for flop in traced[0]:
            owner.setdefault(flop, []).append(chain)
            cell = cells[netlist.instances[flop][0]]
            clock_pin = cell.flop["attributes"]["clocked_on"].strip("!() ")
            source = clock_source(netlist, cells, flop, clock_pin, cache)
            if source != CHAIN_CLOCKS[chain]:
                notes[chain].append("%s is clocked from %s" % (flop, source))
        drivers = netlist.drivers.get(netlist.canonical("scan_out[%d]" % chain), [])
        if len(drivers) > 1:
            notes[chain].append("scan_out[%d] has %d drivers (%s)" % (chain, len(drivers),
                                                                     ", ".join(driver[0] for driver in drivers)))
        if "first_stage" in traced[0][-1]:
            notes[chain].append("ends on synchronizer first stage %s" % traced[0][-1])
    unchained = [flop for flop in flops if flop not in owner]
    spares = {name for name, (cell, _) in netlist.instances.items() if name.startswith("spare_") and cell.startswith("sg13g2_sdf")}
    stray_spares = sorted(flop for flop in spares if flop not in owner)
    shared = [flop for flop, owners in owner.items() if len(owners) > 1]
    for chain, found in notes.items():
        for note in found[:3]:
            failures.append("chain %d: %s" % (chain, note))
        if len(found) > 3:
            failures.append("chain %d: %d more rule failures" % (chain, len(found) - 3))

    # Shift simulation
    traced = {chain: found for chain, found in chains.items() if found}
    longest = max([len(found[0]) for found in traced.values()] or [0])
    pattern_length = longest + PATTERN_MARGIN
    cycles = longest + pattern_length + 2
    generator = random.Random(args.seed)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in CHAIN_CLOCKS]
    (work / "pattern.mem").write_text("".join(
        "".join(str(patterns[chain][cycle]) for chain in reversed(range(len(CHAIN_CLOCKS)))) + "\n"
        for cycle in range(cycles)))

    # The kit's flops are UDPs that switch in the active region, so a flop behind a clock
    # gate can catch its neighbour's new value in a zero-delay run. The generated flops
    # update with nonblocking assignments, which keeps every shift edge race-free.
    if args.models == "kit":
        model_files = [str(path) for path in CELL_MODELS]
    else:
        models = work / "cell_models.v"
        models.write_text("// Generated by scripts/scan_shift.py from %s\n`timescale 1ns/1ps\n\n" % CELL_LIBERTY.name
                          + "\n\n".join(cell_model(cells[name]) for name in used if name in cells) + "\n")
        model_files = [str(models)]
    bench = work / "scan_shift_tb.v"
    write_testbench(netlist, bench, (work / "pattern.mem").resolve(), (work / "scan_out.txt").resolve(), cycles)
    (work / "scan_out.txt").unlink(missing_ok=True)

    sram_files = [str(SRAM_MODELS / ("%s.v" % name)) for name in macros]
    if macros:
        sram_files.append(str(SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(work / "scan_shift.vvp"),
                       str(bench), str(netlist_file)] + model_files + sram_files
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode:
        sys.stdout.write(result.stdout + result.stderr)
        raise CheckError("iverilog failed")
    result = subprocess.run(["vvp", "-n", str(work / "scan_shift.vvp")], capture_output=True, text=True)
    output_file = work / "scan_out.txt"
    if result.returncode or not output_file.exists():
        sys.stdout.write(result.stdout + result.stderr)
        raise CheckError("vvp failed")
    lines = output_file.read_text().split()
    if len(lines) != cycles:
        raise CheckError("simulation wrote %d of %d cycles" % (len(lines), cycles))

    # Results by chain
    lengths = {}
    for chain, clock in enumerate(CHAIN_CLOCKS):
        if chains[chain] is None:
            print("chain %d  %-7s  untraced                 FAIL" % (chain, clock))
            continue
        members, parity = chains[chain]
        length = len(members)
        lengths[chain] = length
        samples = "".join(line[len(CHAIN_CLOCKS) - 1 - chain] for line in lines)
        pattern = patterns[chain][:pattern_length]
        delay = observed_delay(samples, pattern, parity)
        ok = delay == length and not notes[chain]
        shown = "none" if delay is None else str(delay)
        spare_count = sum(1 for flop in members if flop in spares)
        print("chain %d  %-7s  %4d flops  %3d spare  delay %4s  %s"
              % (chain, clock, length, spare_count, shown, "PASS" if ok else "FAIL"))
        if delay is None:
            window = samples[length:length + pattern_length]
            wrong = sum(1 for sample, bit in zip(window, pattern) if sample != str(bit ^ parity))
            failures.append("chain %d: scan_out[%d] never shows the pattern, %d of %d bits differ after %d cycles (%d unknown)"
                            % (chain, chain, wrong, pattern_length, length, window.count("x")))
        elif delay != length:
            failures.append("chain %d: scan_out[%d] shows the pattern after %d cycles, the netlist has %d flops"
                            % (chain, chain, delay, length))
        if parity:
            print("         scan_out[%d] is inverted by the chain" % chain)

    core = [lengths[chain] for chain in range(CORE_CHAINS) if chain in lengths]
    if len(core) == CORE_CHAINS:
        spread = max(core) - min(core)
        print("balance  chains 0 to 6 hold %d to %d flops, spread %d, limit %d  %s"
              % (min(core), max(core), spread, args.balance, "PASS" if spread <= args.balance else "FAIL"))
        if spread > args.balance:
            failures.append("chains 0 to 6 differ by %d flops" % spread)
    print("coverage %d flops, %d on one chain, %d on none, %d on several  %s"
          % (len(flops), len(owner) - len(shared), len(unchained), len(shared),
             "PASS" if not unchained and not shared else "FAIL"))
    if unchained:
        failures.append("%d flops on no chain, first %s" % (len(unchained), unchained[0]))
    if shared:
        failures.append("%d flops on several chains, first %s" % (len(shared), shared[0]))
    print("spares   %d spare flops, %d on a chain, %d on none  %s"
          % (len(spares), len(spares) - len(stray_spares), len(stray_spares), "FAIL" if stray_spares else "PASS"))
    if stray_spares:
        failures.append("%d spare flops on no chain: %s" % (len(stray_spares), ", ".join(stray_spares[:4])))

    for failure in failures:
        print("  " + failure)
    print("scan shift %s (%.0f s)" % ("FAIL" if failures else "PASS", time.time() - start))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, subprocess.CalledProcessError, OSError) as error:
        print("scan shift FAIL: %s" % error)
        sys.exit(1)

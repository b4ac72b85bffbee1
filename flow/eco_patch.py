#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : fringe-order patch on the base's final netlist
# ============================================================================
"""Map the ECO's fringe-order logic, bind it to the base's final netlist and
check the result against the resynthesized ECO netlist. The patch is written
as a Tcl data file for flow/eco_edit.tcl."""

import argparse
import collections
import os
import platform
import re
import subprocess
import sys
import tempfile
import zlib

import numpy


def fail(message):
    print(f"ECO PATCH FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def python_function(text):
    """A Liberty function as a Python expression on integers"""
    text = text.replace("'", "")
    expression = []
    for token in re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()]", text):
        if token == "!":
            expression.append("~")
        elif token in ("*", "&"):
            expression.append("&")
        elif token in ("+", "|"):
            expression.append("|")
        elif token == "0":
            expression.append("0")
        elif token == "1":
            expression.append("ONES")
        elif token in ("^", "(", ")"):
            expression.append(token)
        else:
            expression.append(f"PINS[{token!r}]")
    return compile(" ".join(expression), text, "eval")


class Library:
    def __init__(self):
        self.outputs = {}
        self.functions = {}
        self.sequential = set()

    def read(self, path):
        cell = None
        depth = 0
        cell_depth = 0
        pin = None
        pin_depth = 0
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match and cell is None:
                    cell = match.group(1)
                    cell_depth = depth
                    self.outputs.setdefault(cell, set())
                elif cell is not None:
                    match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                    if match and pin is None:
                        pin = match.group(2)
                        pin_depth = depth
                    elif re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                        self.sequential.add(cell)
                    match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                    if match and pin is not None and match.group(1) == "output":
                        self.outputs[cell].add(pin)
                    match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                    if match and pin is not None and depth == pin_depth + 1:
                        self.functions[(cell, pin)] = python_function(match.group(1))
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|\S", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.buses = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.read(path)

    def read(self, path):
        with open(path) as netlist:
            tokens = [t for t in TOKEN.findall(netlist.read()) if not t.startswith("/*")]
        position = 0

        def take(expected=None):
            nonlocal position
            token = tokens[position]
            if expected is not None and token != expected:
                fail(f"{path}: expected '{expected}' at token {position}, found '{token}'")
            position += 1
            return token

        def bits(text):
            size, value = text.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(size)))]

        def expression():
            token = take()
            if token == "{":
                parts = []
                while True:
                    parts += expression()
                    if take() == "}":
                        return parts
            if "'" in token:
                return bits(token)
            name = plain(token)
            if position < len(tokens) and tokens[position] == "[":
                take("[")
                high = int(take())
                low = high
                if tokens[position] == ":":
                    take(":")
                    low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            if name in self.buses:
                high, low = self.buses[name]
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            return [name]

        take("module")
        while take() != ";":
            pass
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = None
                if tokens[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                names = [plain(take())]
                while take() == ",":
                    names.append(plain(take()))
                for name in names:
                    if width is not None:
                        self.buses[name] = width
                    if token in ("input", "output"):
                        target = self.inputs if token == "input" else self.outputs
                        if width is None:
                            target.append(name)
                        else:
                            high, low = width
                            step = -1 if high >= low else 1
                            target += [f"{name}[{i}]" for i in range(high, low + step, step)]
                continue
            if token == "assign":
                fail(f"{path}: assign statements are not expected after synthesis")
            kind = token
            name = plain(take())
            take("(")
            pins = {}
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                if tokens[position] == ")":
                    take(")")
                else:
                    pins[pin] = expression()
                    take(")")
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            if kind not in self.library.outputs:
                fail(f"{path}: cell type {kind} of {name} is in no Liberty file")
            connections = {}
            for pin, nets in pins.items():
                if len(nets) == 1:
                    connections[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        connections[f"{pin}[{len(nets) - 1 - index}]"] = net
            self.cells[name] = (kind, connections)
        self.index()

    def index(self):
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for port in self.inputs:
            self.drivers[port] = ("port", port)
        for name, (kind, connections) in self.cells.items():
            outputs = self.library.outputs[kind]
            for pin, net in connections.items():
                if pin.split("[")[0] in outputs:
                    if net in self.drivers:
                        fail(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        return self.cells[name][0]

    def is_sequential(self, name):
        return self.kind(name) in self.library.sequential or self.kind(name).startswith("RM_")

    def is_buffer(self, name):
        return self.kind(name).startswith("sg13g2_buf_")

    def sinks(self):
        """Input pins of registers and macros, and output ports"""
        found = {}
        for name, (kind, connections) in self.cells.items():
            if not self.is_sequential(name):
                continue
            for pin, net in connections.items():
                if pin.split("[")[0] not in self.library.outputs[kind]:
                    found[("pin", register_key(name), pin)] = net
        for port in self.outputs:
            found[("port", port, "")] = port
        return found


def register_key(name):
    """A flip-flop is named after its register, with Yosys's cell type appended."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Every net of both netlists is simulated on the same patterns, and a net's
# signature is its value on all of them. Registers, macro outputs and input
# ports take values a bus at a time, with small and near-zero values mixed
# in: a constant compare on a sum (S > 0x1199A, say) then sees both outcomes,
# which uniform bits would almost never give. The first patterns of a bus
# can be given, to place a sum exactly on a limit.
PATTERNS = 16384


def bus_of(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


class Stimulus:
    def __init__(self, seed, directed=None):
        self.seed = seed
        self.ones = (1 << PATTERNS) - 1
        self.cache = {}
        self.directed = directed or {}

    def bus_values(self, bus):
        generator = numpy.random.default_rng([self.seed, zlib.crc32(bus.encode())])
        choice = generator.integers(0, 4, PATTERNS)
        uniform = generator.integers(0, 2**63, PATTERNS, dtype=numpy.uint64) * 2 + generator.integers(0, 2, PATTERNS, dtype=numpy.uint64)
        magnitude = generator.integers(0, 41, PATTERNS)
        small = uniform >> numpy.minimum(64 - magnitude, 63).astype(numpy.uint64)
        small = numpy.where(magnitude == 0, numpy.uint64(0), small)
        negative = generator.integers(0, 2, PATTERNS).astype(bool)
        small = numpy.where(negative, ~small + numpy.uint64(1), small)
        mask = numpy.zeros(PATTERNS, dtype=numpy.uint64)
        for _ in range(3):
            mask |= generator.integers(0, 2**63, PATTERNS, dtype=numpy.uint64) * 2
        sparse = uniform & ~mask
        dense = ~sparse
        values = numpy.select([choice == 0, choice == 1, choice == 2], [uniform, small, sparse], dense)
        given = self.directed.get(bus, [])
        values[:len(given)] = numpy.array([v % 2**64 for v in given], dtype=numpy.uint64)
        return values

    def bit(self, name):
        """Pattern word of one leaf bit, buses above 64 bits wrapping"""
        bus, index = bus_of(name)
        values = self.cache.get(bus)
        if values is None:
            values = self.cache[bus] = self.bus_values(bus)
        bits = ((values >> numpy.uint64(index % 64)) & numpy.uint64(1)).astype(numpy.uint8)
        return int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")


def simulate(netlist, stimulus, overrides=None):
    overrides = overrides or {}
    ones = stimulus.ones
    library = netlist.library
    result = {}
    for start in netlist.drivers.keys() | set(netlist.loads):
        if start in result:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in result:
                stack.pop()
                continue
            if net.startswith("1'b"):
                result[net] = ones if net[-1] == "1" else 0
                stack.pop()
                continue
            driver = netlist.drivers.get(net)
            if driver is None:
                fail(f"net {net} has no driver")
            name, pin = driver
            if name == "port":
                result[net] = stimulus.bit(pin)
                stack.pop()
                continue
            kind, connections = netlist.cells[name]
            if netlist.is_sequential(name):
                key = register_key(name)
                if pin in ("Q", "Q_N") and not kind.startswith("RM_"):
                    value = stimulus.bit(key)
                    result[net] = value ^ ones if pin == "Q_N" else value
                else:
                    result[net] = stimulus.bit(f"{key}.{pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in connections.items() if p not in library.outputs[kind]}
            missing = [n for n in inputs.values() if n not in result]
            if missing:
                stack.extend(missing)
                continue
            function = library.functions.get((kind, pin))
            if function is None:
                fail(f"{kind}/{pin} has no Liberty function")
            pins = {p: overrides.get((name, p), result[n]) for p, n in inputs.items()}
            result[net] = eval(function, {"PINS": pins, "ONES": ones}) & ones
            stack.pop()
    return result




# ----------------------------------------------------------------------------
# Binding to the base
# ----------------------------------------------------------------------------
# Inputs of the order logic. S is found by name; a loop net that a repair
# renamed is the input of the buffer that carries its n copy (n = S[31:16]).
INPUTS = [
    ("S",                 32, lambda k: ("sum", k)),
    ("predecessor_upper",  6, lambda k: ("register", f"u_tracker.predecessor[{26 + k}]")),
    ("offset_upper",       6, lambda k: ("register", f"u_tracker.loop_offset[{26 + k}]")),
    ("unwrap_integer",    16, lambda k: ("register", f"u_tracker.loop_unwrap[{16 + k}]")),
    ("present",            1, lambda k: ("register", "u_tracker.loop_present")),
    ("valid",              1, lambda k: ("register", "u_tracker.loop_valid")),
    ("direct",             1, lambda k: ("register", "u_tracker.in_direct")),
    ("history",           16, lambda k: ("register", f"u_tracker.hw_position[{16 + k}]")),
    ("record",            16, lambda k: ("register", f"u_tracker.record_fields[{46 + k}]")),
    ("record_correction",  1, lambda k: ("register", "u_tracker.record_fields[0]")),
    ("write_correction",   1, lambda k: ("register", "u_tracker.write_correction")),
    ("record_jump",        1, lambda k: ("new", "u_tracker.record_jump")),
]

OUTPUTS = [
    ("position_integer",       16),
    ("position_integer_n",     16),
    ("correction",              1),
    ("predecessor_next",       16),
    ("history_next",           16),
    ("record_next",            16),
    ("record_correction_next",  1),
    ("write_correction_next",   1),
    ("record_jump_next",        1),
]

# Registers whose input changes, and the output that feeds it
SINKS = [
    (r"u_tracker\.predecessor\[(1[6-9]|2\d|3[01])\]", "predecessor_next", 16),
    (r"u_tracker\.hw_position\[(1[6-9]|2\d|3[01])\]", "history_next", 16),
    (r"u_tracker\.record_fields\[(4[6-9]|5\d|6[01])\]", "record_next", 46),
    (r"u_tracker\.record_fields\[0\]", "record_correction_next", None),
    (r"u_tracker\.write_correction", "write_correction_next", None),
    (r"u_tracker\.record_jump", "record_jump_next", None),
]
NEW_REGISTER_NEIGHBOUR = "u_tracker.record_present"
NEW_REGISTER_PORT = "rec_data[1]"

# The chains are stitched after synthesis, so the base's scan outputs carry
# chain data where the ECO netlist's are tied low.
UNCOMPARED_PORTS = r"scan_out\[\d+\]"

# Sums on each limit of the rule and one LSB either side, with the integer
# part of U at the ends of its carry and borrow chains
LIMITS = [0x1199A, -0x199A, 0x20000, -0x10000]
UNWRAP = [0x0000_8000, 0xFFFF_8000, 0x7FFF_0000, 0x8000_0000, 0x00FF_1234, 0xFF00_4321]


def directed_patterns():
    sums = [limit + step for limit in LIMITS for step in (-1, 0, 1)]
    offsets = [value for _ in UNWRAP for value in sums]
    unwraps = [unwrap for unwrap in UNWRAP for _ in sums]
    count = len(offsets)
    return {
        "u_tracker.predecessor":  [0] * count,
        "u_tracker.loop_offset":  offsets,
        "u_tracker.loop_unwrap":  unwraps,
        "u_tracker.loop_present": [1] * count,
        "u_tracker.loop_valid":   [1] * count,
        "u_tracker.in_direct":    [0] * count,
    }


def port_bits(name, width):
    return [f"{name}[{k}]" for k in range(width)] if width > 1 else [name]


def output_of(register):
    for pattern, output, offset in SINKS:
        match = re.fullmatch(pattern, register)
        if match:
            return output if offset is None else f"{output}[{int(match.group(1)) - offset}]"
    return None


def is_inverter(netlist, name):
    return netlist.kind(name).startswith("sg13g2_inv_")


class Base:
    """The base's final netlist, looked up by register and loop net"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.registers = {register_key(n): n for n in netlist.cells if netlist.is_sequential(n)}

    def register(self, key):
        if key not in self.registers:
            fail(f"no register {key} in the base netlist")
        return self.registers[key]

    def register_output(self, key):
        net = self.netlist.cells[self.register(key)][1].get("Q")
        if net is None:
            fail(f"register {key} has no Q output")
        return net

    def loop_sum(self, k):
        netlist = self.netlist
        named = f"u_tracker.S[{k}]"
        if named in netlist.drivers:
            return named
        copy = f"u_tracker.n[{k - 16}]"
        driver = netlist.drivers.get(copy) if k >= 16 else None
        if driver is None or driver[0] == "port" or not netlist.is_buffer(driver[0]):
            fail(f"loop net S[{k}] is in the base netlist neither by name nor behind a buffer of n[{k - 16}]")
        return netlist.cells[driver[0]][1]["A"]

    def chain(self, net):
        """Drivers of a net, nearest first, through its buffers"""
        found = []
        while True:
            name, pin = self.netlist.drivers[net]
            found.append(("port", pin) if name == "port" else (name, pin))
            if name == "port" or not self.netlist.is_buffer(name):
                return found
            net = self.netlist.cells[name][1]["A"]

    def clock_root(self, key):
        """Clock net of a register above its buffers and inverters"""
        netlist = self.netlist
        net = netlist.cells[self.register(key)][1]["CLK"]
        while True:
            name, _ = netlist.drivers[net]
            if name == "port" or not (netlist.is_buffer(name) or is_inverter(netlist, name)):
                return net
            net = netlist.cells[name][1]["A"]


# ----------------------------------------------------------------------------
# Order logic
# ----------------------------------------------------------------------------
def port_name(bit):
    return bit.replace("[", "_").replace("]", "")


def synthesize(module, outputs, cell_liberty, dont_use, delay, work):
    """Maps the order module with only the given output bits left"""
    wrapper = os.path.join(work, "order_patch.sv")
    mapped = os.path.join(work, "order_patch.v")
    ports = [f"    input  logic {f'[{width - 1}:0] ' if width > 1 else ''}{name}" for name, width, _ in INPUTS]
    ports += [f"    output logic {port_name(bit)}" for bit in outputs]
    lines = ["module order_patch (", ",\n".join(ports), ");"]
    lines += [f"    logic {f'[{width - 1}:0] ' if width > 1 else ''}{name}_bits;" for name, width in OUTPUTS]
    connections = [f"        .{name}({name})" for name, _, _ in INPUTS]
    connections += [f"        .{name}({name}_bits)" for name, _ in OUTPUTS]
    lines += ["    tracker_order u_order (", ",\n".join(connections), "    );"]
    for bit in outputs:
        name, index = bus_of(bit)
        select = f"[{index}]" if "[" in bit else ""
        lines.append(f"    assign {port_name(bit)} = {name}_bits{select};")
    lines.append("endmodule")
    with open(wrapper, "w") as output:
        output.write("\n".join(lines) + "\n")

    script = [f"read_liberty -lib {cell_liberty}",
              f"read_verilog -sv {module} {wrapper}",
              "synth -top order_patch -flatten",
              f"abc -liberty {cell_liberty} -D {delay} " + " ".join(f"-dont_use {cell}" for cell in dont_use),
              "opt_clean -purge",
              "insbuf -buf sg13g2_buf_1 A X",
              f"write_verilog -noattr -noexpr {mapped}"]
    # Address-space randomisation off, as for every Yosys run of the flow
    result = subprocess.run(["setarch", platform.machine(), "-R", "yosys", "-q", "-p", "; ".join(script)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys on the order logic: {(result.stderr or result.stdout).strip()}")
    return mapped


# Buffers that insbuf put on the kept nets are bridged, and gates that no
# output needs are dropped.
def prune(module):
    outputs = set(module.outputs)
    alias = {}
    for name, (kind, connections) in list(module.cells.items()):
        if module.is_buffer(name) and connections["X"] not in outputs:
            alias[connections["X"]] = connections["A"]
            del module.cells[name]

    def source(net):
        while net in alias:
            net = alias[net]
        return net

    for name, (kind, connections) in module.cells.items():
        for pin in connections:
            connections[pin] = source(connections[pin])
    while True:
        read = outputs | {net for kind, connections in module.cells.values()
                          for pin, net in connections.items() if pin not in module.library.outputs[kind]}
        unread = [name for name, (kind, connections) in module.cells.items()
                  if not any(net in read for pin, net in connections.items() if pin in module.library.outputs[kind])]
        if not unread:
            break
        for name in unread:
            del module.cells[name]
    module.index()
    return module


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
class Patch:
    def __init__(self, base, eco, library, synthesis, seed):
        self.base = Base(base)
        self.eco = eco
        self.library = library
        self.synthesis = synthesis
        self.stimulus = Stimulus(seed, directed_patterns())
        self.base_signatures = simulate(base, self.stimulus)
        self.eco_signatures = simulate(eco, self.stimulus)

    def changed_sinks(self):
        """Sinks whose value differs between the base and the ECO netlist"""
        base_sinks = self.base.netlist.sinks()
        eco_sinks = {key: net for key, net in self.eco.sinks().items()
                     if not (key[0] == "port" and re.fullmatch(UNCOMPARED_PORTS, key[1]))}
        base_registers = {key[1] for key in base_sinks if key[0] == "pin"}
        eco_registers = {key[1] for key in eco_sinks if key[0] == "pin"}
        self.new_registers = sorted(eco_registers - base_registers)
        if self.new_registers != ["u_tracker.record_jump"]:
            fail(f"new registers {self.new_registers}, expected u_tracker.record_jump alone")
        changed = []
        for key, net in sorted(eco_sinks.items()):
            if key[0] == "pin" and key[1] in self.new_registers:
                continue
            if key not in base_sinks:
                fail(f"sink {key[1]} {key[2]} of the ECO netlist is not in the base netlist")
            if self.eco_signatures[net] != self.base_signatures[base_sinks[key]]:
                changed.append(key)
        self.eco_sinks = eco_sinks
        return changed

    def bind_inputs(self):
        self.input_nets = {}
        for name, width, source in INPUTS:
            for k, bit in enumerate(port_bits(name, width)):
                kind, what = source(k)
                if kind == "sum":
                    self.input_nets[bit] = self.base.loop_sum(what)
                elif kind == "register":
                    self.input_nets[bit] = self.base.register_output(what)
                else:
                    self.input_nets[bit] = f"q:{what}:Q"

    def find_cuts(self):
        """Base nets that carry the old integer part of P, either polarity,
        above any buffer or inverter that copies them"""
        netlist = self.base.netlist
        ones = self.stimulus.ones
        wanted = {}
        carry = 0
        for k in range(16):
            unwrap = self.base_signatures[self.input_nets[f"unwrap_integer[{k}]"]]
            loop_sum = self.base_signatures[self.input_nets[f"S[{16 + k}]"]]
            position = unwrap ^ loop_sum ^ carry
            carry = (unwrap & loop_sum) | (carry & (unwrap ^ loop_sum))
            wanted[position] = f"position_integer[{k}]"
            wanted[position ^ ones] = f"position_integer_n[{k}]"
        matches = {}
        for net, value in self.base_signatures.items():
            driver = netlist.drivers.get(net)
            if value in wanted and driver and driver[0] != "port" and not netlist.is_sequential(driver[0]):
                matches[net] = wanted[value]
        cuts = {}
        for net, output in sorted(matches.items()):
            name, _ = netlist.drivers[net]
            if (netlist.is_buffer(name) or is_inverter(netlist, name)) and netlist.cells[name][1]["A"] in matches:
                continue
            cuts[net] = output
        return cuts

    def patched(self, module, cuts, rewires):
        """The base netlist with the order logic, the new register, the cut
        nets' readers and the rewired pins"""
        base = self.base.netlist
        result = Netlist.__new__(Netlist)
        result.library = self.library
        result.buses = {}
        result.inputs = list(base.inputs)
        result.outputs = list(base.outputs)
        result.cells = {name: (kind, dict(connections)) for name, (kind, connections) in base.cells.items()}

        self.signal = dict(self.input_nets)
        self.cells = []
        for index, (name, (kind, connections)) in enumerate(sorted(module.cells.items())):
            pins = {}
            for pin, net in connections.items():
                if net.startswith("1'b"):
                    pins[pin] = net
                elif net in self.input_nets:
                    pins[pin] = self.input_nets[net]
                else:
                    pins[pin] = f"eco:{net}"
            result.cells[f"eco_{index}"] = (kind, pins)
            self.cells.append((f"eco_{index}", kind, connections))
        for port in module.outputs:
            self.signal[port] = f"eco:{port}"

        register = self.new_registers[0]
        kind, connections = base.cells[self.base.register(NEW_REGISTER_NEIGHBOUR)]
        result.cells[f"{register}$_DFFE_PN0P_"] = (kind, {
            "CLK": connections["CLK"], "RESET_B": connections["RESET_B"], "SCD": "1'b0", "SCE": "1'b0",
            "D": self.signal.get(port_name(output_of(register)), "1'b0"), "Q": f"q:{register}:Q"})

        for net, output in cuts.items():
            for cell, pin in base.loads.get(net, []):
                result.cells[cell][1][pin] = self.signal.get(port_name(output), net)
        for owner, output in rewires.items():
            name = self.base.register(owner)
            result.cells[name][1]["D"] = self.signal.get(port_name(output), result.cells[name][1]["D"])
        driver, pin = base.drivers[NEW_REGISTER_PORT]
        result.cells[driver][1][pin] = "eco_unused"
        result.cells["eco_port"] = ("sg13g2_buf_1", {"A": f"q:{register}:Q", "X": NEW_REGISTER_PORT})
        result.index()
        return result

    def mismatches(self, netlist):
        values = simulate(netlist, self.stimulus)
        sinks = netlist.sinks()
        return [key for key, net in sorted(self.eco_sinks.items())
                if key not in sinks or values[sinks[key]] != self.eco_signatures[net]]

    def build(self):
        changed = self.changed_sinks()
        for kind, owner, pin in changed:
            if kind == "port" and owner != NEW_REGISTER_PORT:
                fail(f"output port {owner} changes")
            if kind == "pin" and (pin != "D" or output_of(owner) is None):
                fail(f"changed sink {owner} {pin} is not an input of the order logic")
        self.changed = changed
        self.bind_inputs()
        self.cuts = self.find_cuts()

        # The first mapping has every output. A changed register that the
        # cuts leave wrong takes its input from the order logic directly.
        everything = [bit for name, width in OUTPUTS for bit in port_bits(name, width)]
        module = prune(Netlist(synthesize(self.synthesis["module"], everything, *self.synthesis["args"]), self.library))
        left = self.mismatches(self.patched(module, self.cuts, {}))
        self.rewires = {}
        for kind, owner, pin in left:
            if kind != "pin" or output_of(owner) is None or owner in self.new_registers:
                fail(f"sink {owner} {pin} differs from the ECO netlist after the cuts")
            self.rewires[owner] = output_of(owner)

        # The second mapping keeps the outputs in use.
        used = sorted(set(self.cuts.values()) | set(self.rewires.values())
                      | {output_of(register) for register in self.new_registers})
        module = prune(Netlist(synthesize(self.synthesis["module"], used, *self.synthesis["args"]), self.library))
        result = self.patched(module, self.cuts, self.rewires)
        left = self.mismatches(result)
        if left:
            fail(f"{len(left)} sinks differ from the ECO netlist after the patch, first {left[0][1]} {left[0][2]}")
        self.module = module
        self.dead = self.dead_cells(result)

    def dead_cells(self, netlist):
        """Base cells that no register, macro or port reads any more"""
        return sorted(self.live_cells(self.base.netlist) - self.live_cells(netlist))

    def live_cells(self, netlist):
        """Cells in the fan-in of a register, macro or port"""
        live = set()
        stack = [net for net in netlist.sinks().values()]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = netlist.drivers.get(net)
            if driver is None or driver[0] == "port" or driver[0] in live:
                continue
            live.add(driver[0])
            kind, connections = netlist.cells[driver[0]]
            stack += [n for p, n in connections.items() if p not in self.library.outputs[kind]]
        return live

    # ------------------------------------------------------------------------
    # Tcl data for the edit
    # ------------------------------------------------------------------------
    def write(self, path, sources):
        existing = {}
        idents = {}

        def base_ident(net):
            if net not in idents:
                idents[net] = f"e{len(idents)}"
                existing[idents[net]] = (net, self.base.chain(net))
            return idents[net]

        def ident(net):
            if net.startswith("1'b"):
                return f"const{net[-1]}"
            if net in self.input_nets:
                if self.input_nets[net].startswith("q:"):
                    return self.input_nets[net]
                return base_ident(self.input_nets[net])
            return f"n:{net}"

        cells = []
        for name, kind, connections in self.cells:
            inputs = []
            output = None
            for pin, net in sorted(connections.items()):
                if pin in self.library.outputs[kind]:
                    output = (pin, ident(net))
                else:
                    inputs.append(f"{pin} {ident(net)}")
            cells.append(f"    {{{name} {kind} {{{' '.join(inputs)}}} {output[0]} {output[1]}}}")

        register = self.new_registers[0]
        neighbour = self.base.register(NEW_REGISTER_NEIGHBOUR)
        base = self.base.netlist
        pins = [f"D {ident(port_name(output_of(register)))}",
                f"RESET_B {base_ident(base.cells[neighbour][1]['RESET_B'])}",
                f"CLK {base_ident(self.base.clock_root(NEW_REGISTER_NEIGHBOUR))}"]
        rewires = [f"    {{port {tcl_word(NEW_REGISTER_PORT)} {{}} q:{register}:Q}}"]
        for net, output in sorted(self.cuts.items()):
            rewires.append(f"    {{net {tcl_word(net)} {{}} {ident(port_name(output))}}}")
        for owner, output in sorted(self.rewires.items()):
            rewires.append(f"    {{pin {tcl_word(self.base.register(owner))} D {ident(port_name(output))}}}")

        lines = [
            "# " + "=" * 76,
            f"# {os.path.basename(path)} : written by flow/eco_patch.py",
            "# " + "=" * 76,
            f"# base {sources[0]}",
            f"# eco  {sources[1]}",
            "",
            "# existing signals: id, base net, drivers nearest first",
            "set eco_existing {",
        ]
        for key, (net, drivers) in sorted(existing.items(), key=lambda item: int(item[0][1:])):
            words = " ".join(tcl_word(f"{name} {pin}") for name, pin in drivers)
            lines.append(f"    {key} {{{tcl_word(net)} {{{words}}}}}")
        lines += ["}", "", "# new cells: name, master, inputs, output pin and signal", "set eco_cells {"]
        lines += cells
        lines += ["}", "", "# new registers: name, inputs, neighbour whose master and leaf it takes",
                  "set eco_registers {",
                  f"    {{{tcl_word(register + '$_DFFE_PN0P_')} {{{' '.join(pins)}}} {tcl_word(neighbour)}}}",
                  "}", "", "# changes: kind (pin, port or net), target, pin, new signal", "set eco_rewires {"]
        lines += rewires
        lines += ["}", ""]
        with open(path, "w") as output:
            output.write("\n".join(lines))


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="final netlist of the base revision")
    parser.add_argument("eco", help="synthesized netlist of the patched RTL")
    parser.add_argument("output")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell library first, then the macros")
    parser.add_argument("--module", required=True, help="order logic, module tracker_order")
    parser.add_argument("--dont-use", nargs="*", default=[])
    parser.add_argument("--delay", type=int, default=3000, help="ABC delay target of the order logic, ps")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    library = Library()
    for path in args.liberty:
        library.read(path)
    base = Netlist(args.base, library)
    eco = Netlist(args.eco, library)
    with tempfile.TemporaryDirectory() as work:
        synthesis = {"module": args.module, "args": (args.liberty[0], args.dont_use, args.delay, work)}
        patch = Patch(base, eco, library, synthesis, args.seed)
        patch.build()
    patch.write(args.output, (args.base, args.eco))

    kinds = collections.Counter(kind for _, kind, _ in patch.cells)
    print(f"base {len(base.cells)} cells, eco {len(eco.cells)} cells")
    print(f"changed sinks {len(patch.changed)}, new register {patch.new_registers[0]}")
    print(f"cut nets {len(patch.cuts)}: " + " ".join(f"{net}>{output}" for net, output in sorted(patch.cuts.items())))
    print(f"register inputs from the order logic {len(patch.rewires)}: " + " ".join(sorted(patch.rewires)))
    print(f"order logic {len(patch.cells)} cells, base cells left unread {len(patch.dead)}")
    for kind, count in sorted(kinds.items()):
        print(f"  {kind:24s} {count}")
    print("every sink equals the ECO netlist on "
          f"{PATTERNS} patterns, {len(directed_patterns()['u_tracker.loop_offset'])} of them on the limits")


if __name__ == "__main__":
    main()

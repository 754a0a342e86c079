#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py : scan chain tracing, shift bench and shift check
# ---------------------------------------------------------------------------

import argparse
import json
import random
import re
import sys


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

PORT_LINE = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire\b|reg\b)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$")
ASSIGN_LINE = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(.+?)\s*;\s*$")
CLOCKED_LINE = re.compile(r"^\s*always\s*@\(posedge\s+(\w+)\)\s*$")
UPDATE_LINE = re.compile(r"^\s*(\w+)\s*<=\s*(.+?)\s*;\s*$")
LATCH_START = re.compile(r"^\s*always\s*@\*\s*$")
LATCH_LINE = re.compile(r"^\s*if\s*\((\w+)\)\s*(\w+)\s*=\s*(.+?)\s*;\s*$")
EXPRESSION_TOKEN = re.compile(r"\s*(1'h[01]|[A-Za-z_]\w*|[~&|()])")


def bus_bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Model:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.assigns = {}
        self.clocked = {}
        self.latched = {}
        self.kind = "logic"
        self.inverting = False
        self.chains = None

    def add_port(self, direction, msb, lsb, name):
        self.ports[name] = (direction, msb, lsb)
        self.order.append(name)

    def pin_bits(self, pin):
        direction, msb, lsb = self.ports[pin]
        return bus_bits(pin, msb, lsb)

    def direction(self, pin):
        return self.ports[pin][0]


def read_models(path, models):
    current = None
    clock_pending = None
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0]
            header = re.match(r"^\s*module\s+(\w+)", line)
            if header:
                current = Model(header.group(1))
                models[current.name] = current
                continue
            if current is None:
                continue
            if re.match(r"^\s*endmodule", line):
                current = None
                continue
            port = PORT_LINE.match(line)
            if port:
                direction, msb, lsb, names = port.groups()
                msb = None if msb is None else int(msb)
                lsb = None if lsb is None else int(lsb)
                for name in re.split(r"[,;)\s]+", names):
                    if name:
                        current.add_port(direction, msb, lsb, name)
                continue
            assign = ASSIGN_LINE.match(line)
            if assign:
                current.assigns[assign.group(1)] = assign.group(2)
                continue
            clocked = CLOCKED_LINE.match(line)
            if clocked:
                clock_pending = clocked.group(1)
                continue
            if LATCH_START.match(line):
                clock_pending = "*"
                continue
            latch = LATCH_LINE.match(line)
            if latch and clock_pending == "*":
                current.latched[latch.group(2)] = (latch.group(1), latch.group(3))
                clock_pending = None
                continue
            update = UPDATE_LINE.match(line)
            if update and clock_pending and clock_pending != "*":
                current.clocked[update.group(1)] = (clock_pending, update.group(2))
            clock_pending = None


def evaluate(model, name, values):
    if name not in values:
        if name not in model.assigns:
            raise NetlistError(f"model {model.name}: {name} has no function")
        values[name] = evaluate_expression(model, model.assigns[name], values)
    return values[name]


def evaluate_expression(model, expression, values):
    tokens = EXPRESSION_TOKEN.findall(expression)
    if "".join(tokens).replace(" ", "") != expression.replace(" ", ""):
        raise NetlistError(f"model {model.name}: unsupported expression {expression}")
    text = []
    for token in tokens:
        if token in ("1'h0", "1'h1"):
            text.append(token[-1])
        elif token == "~":
            text.append(" not ")
        elif token == "&":
            text.append(" and ")
        elif token == "|":
            text.append(" or ")
        elif token in "()":
            text.append(token)
        else:
            text.append(str(evaluate(model, token, values)))
    return int(bool(eval("".join(text), {"__builtins__": {}})))


# Buffers, inverters and lockup latches carry a chain. A scan flop is a
# cell with an SI input whose single output follows SI, or its inverse,
# once clocked.
def classify(model):
    inputs = [pin for pin in model.order if model.direction(pin) == "input"]
    outputs = [pin for pin in model.order if model.direction(pin) == "output"]
    if "SI" in inputs and "SE" in inputs and len(outputs) == 1 and model.clocked:
        responses = []
        for scan_value in (0, 1):
            values = {pin: 0 for pin in inputs}
            values["SI"] = scan_value
            values["SE"] = 1
            state = {register: evaluate_expression(model, expression, dict(values))
                     for register, (clock, expression) in model.clocked.items()}
            values.update(state)
            responses.append(evaluate(model, outputs[0], values))
        if responses not in ([0, 1], [1, 0]):
            raise NetlistError(f"model {model.name}: output does not follow SI in shift")
        model.kind = "scan_flop"
        model.inverting = responses == [1, 0]
        model.scan_output = outputs[0]
        return
    # A lockup latch passes one data input to its output, or its inverse,
    # while open; the trace goes through it as through a buffer, and the
    # simulation checks that the chain still shifts one bit a clock.
    if len(inputs) == 2 and len(outputs) == 1 and model.latched and not model.clocked:
        for data in inputs:
            enable = [pin for pin in inputs if pin != data][0]
            for enable_value in (0, 1):
                responses = []
                for data_value in (0, 1):
                    values = {data: data_value, enable: enable_value}
                    opened = {}
                    for register, (condition, expression) in model.latched.items():
                        if evaluate(model, condition, dict(values)):
                            opened[register] = evaluate_expression(model, expression, dict(values))
                    if len(opened) != len(model.latched):
                        break
                    values.update(opened)
                    responses.append(evaluate(model, outputs[0], values))
                if responses in ([0, 1], [1, 0]):
                    model.kind = "lockup"
                    model.data_pin = data
                    model.inverting = responses == [1, 0]
                    return
        return
    if len(inputs) == 1 and len(outputs) == 1 and not model.clocked and model.ports[inputs[0]][1] is None:
        try:
            responses = [evaluate(model, outputs[0], {inputs[0]: value}) for value in (0, 1)]
        except NetlistError:
            return
        if responses == [0, 1]:
            model.kind = "buffer"
        elif responses == [1, 0]:
            model.kind = "buffer"
            model.inverting = True


# ---------------------------------------------------------------------------
# Netlist parser
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
""", re.S | re.X)


class Instance:
    def __init__(self, master, name, position):
        self.master = master
        self.name = name
        self.position = position
        self.pins = {}


class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.nets = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = []
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                break
            position = match.end()
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            self.tokens.append((kind, value, match.start()))
        if position != len(self.text):
            self.fail(position, "unreadable text")
        self.index = 0

    def fail(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        text = self.text.splitlines()[line - 1].strip() if self.text else ""
        raise NetlistError(f"{self.path}:{line}: {message}: {text[:100]}")

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index]
        return ("end", "", len(self.text))

    def take(self, expected=None, kind=None):
        token = self.peek()
        if token[0] == "end":
            self.fail(len(self.text) - 1, "unexpected end of file")
        if expected is not None and token[1] != expected:
            self.fail(token[2], f"expected '{expected}'")
        if kind is not None and token[0] != kind:
            self.fail(token[2], f"expected a {kind}")
        self.index += 1
        return token

    def number(self):
        return int(self.take(kind="number")[1])

    def parse(self):
        netlists = {}
        while self.peek()[0] != "end":
            self.take("module")
            netlist = self.module()
            netlists[netlist.name] = netlist
        return netlists

    def module(self):
        netlist = Netlist(self.take(kind="name")[1])
        self.take("(")
        while self.peek()[1] != ")":
            self.take(kind="name")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()
            if keyword[1] == "endmodule" and keyword[0] == "name":
                self.take()
                return netlist
            if keyword[1] in ("input", "output", "inout", "wire") and keyword[0] == "name":
                self.declaration(netlist)
            elif keyword[1] == "assign" and keyword[0] == "name":
                self.take()
                target = self.expression(netlist)
                self.take("=")
                source = self.expression(netlist)
                self.take(";")
                if len(target) != len(source):
                    self.fail(keyword[2], "assign of unequal widths")
                netlist.assigns.extend(zip(target, source))
            elif keyword[0] == "name":
                self.instance(netlist)
            else:
                self.fail(keyword[2], "unexpected statement")

    def declaration(self, netlist):
        kind = self.take()[1]
        msb = lsb = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
        while True:
            name = self.take(kind="name")[1]
            netlist.nets[name] = (msb, lsb)
            if kind != "wire":
                netlist.ports.append((name, kind, msb, lsb))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self, netlist):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(netlist))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if token[0] == "number":
            self.take()
            match = re.match(r"^(\d+)'[bB]([01]+)$", token[1])
            if not match or int(match.group(1)) != len(match.group(2)):
                self.fail(token[2], "unsupported constant")
            return [f"1'b{bit}" for bit in match.group(2)]
        name = self.take(kind="name")[1]
        if name not in netlist.nets:
            self.fail(token[2], f"undeclared net {name}")
        msb, lsb = netlist.nets[name]
        if self.peek()[1] == "[":
            self.take("[")
            high = low = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            if msb is None or not min(msb, lsb) <= high <= max(msb, lsb) or not min(msb, lsb) <= low <= max(msb, lsb):
                self.fail(token[2], f"select outside {name}")
        elif msb is None:
            return [name]
        else:
            high, low = msb, lsb
        return bus_bits(name, high, low)

    def instance(self, netlist):
        master = self.take(kind="name")
        instance = Instance(master[1], self.take(kind="name")[1], master[2])
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")[1]
            self.take("(")
            instance.pins[pin] = [] if self.peek()[1] == ")" else self.expression(netlist)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        netlist.instances.append(instance)


# ---------------------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, models, parser):
        self.netlist = netlist
        self.models = models
        self.loads = {}
        self.drivers = {}
        self.outputs = {}
        for name, kind, msb, lsb in netlist.ports:
            for bit in bus_bits(name, msb, lsb):
                if kind == "input":
                    self.drive(bit, ("port", bit), netlist)
                elif name == "scan_out":
                    self.outputs.setdefault(bit, []).append(bit)
        for instance in netlist.instances:
            model = models.get(instance.master)
            if model is None:
                parser.fail(instance.position, f"no model for {instance.master}")
            for pin, bits in instance.pins.items():
                if pin not in model.ports:
                    parser.fail(instance.position, f"{instance.master} has no pin {pin}")
                pin_bits = model.pin_bits(pin)
                if bits and len(bits) != len(pin_bits):
                    parser.fail(instance.position, f"width of {instance.name}.{pin}")
                for pin_bit, net in zip(pin_bits, bits):
                    if model.direction(pin) == "output":
                        self.drive(net, (instance, pin_bit), netlist)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin_bit))
        for target, source in netlist.assigns:
            self.drive(target, ("assign", source), netlist)
            self.loads.setdefault(source, []).append(("assign", target))
        self.pins = {}
        for instance in netlist.instances:
            model = models[instance.master]
            for pin, bits in instance.pins.items():
                for pin_bit, net in zip(model.pin_bits(pin), bits):
                    self.pins[(instance.name, pin_bit)] = net

    def drive(self, net, driver, netlist):
        if net in self.drivers:
            raise NetlistError(f"{netlist.name}: net {net} has two drivers")
        self.drivers[net] = driver

    # Scan endpoints reached from a net through buffers, inverters and
    # assigns, each with the inversion picked up on the way
    def endpoints(self, start):
        found = []
        queue = [(start, False)]
        seen = {start}
        while queue:
            net, inverted = queue.pop()
            for port in self.outputs.get(net, []):
                found.append(("port", port, inverted))
            for instance, pin in self.loads.get(net, []):
                if instance == "assign":
                    if pin not in seen:
                        seen.add(pin)
                        queue.append((pin, inverted))
                    continue
                model = self.models[instance.master]
                if model.kind == "scan_flop" and pin == "SI":
                    found.append(("flop", instance, inverted))
                elif model.chains is not None and pin in model.chains:
                    found.append(("chain", (instance, pin), inverted))
                elif model.kind == "buffer" or (model.kind == "lockup" and pin == model.data_pin):
                    output = [name for name in model.order if model.direction(name) == "output"][0]
                    following = self.pins.get((instance.name, output))
                    if following is not None and following not in seen:
                        seen.add(following)
                        queue.append((following, inverted ^ model.inverting))
        return found

    def trace(self, head, tail):
        length = 0
        inverted = False
        net = head
        while True:
            found = self.endpoints(net)
            if not found:
                return None, None, f"ends at net {net} after {length} flops"
            if len(found) > 1:
                names = ", ".join(describe(item) for item in found[:4])
                return None, None, f"forks at net {net} into {names}"
            kind, item, path_inverted = found[0]
            inverted ^= path_inverted
            if kind == "port":
                if item != tail:
                    return None, None, f"reaches {item} instead of {tail}"
                return length, inverted, None
            if kind == "flop":
                model = self.models[item.master]
                key = item.name
                length += 1
                inverted ^= model.inverting
                output = model.scan_output
                pin_name = item.name
            else:
                instance, pin = item
                model = self.models[instance.master]
                key = (instance.name, pin)
                chain_tail, chain_length, chain_inverted = model.chains[pin]
                length += chain_length
                inverted ^= chain_inverted
                output = chain_tail
                pin_name = instance.name
            if key in self.claimed:
                return None, None, f"visits {describe(found[0])} twice"
            self.claimed.add(key)
            net = self.pins.get((pin_name, output))
            if net is None:
                return None, None, f"{pin_name}.{output} is unconnected"

    def trace_all(self, chains):
        self.claimed = set()
        results = []
        errors = []
        for chain in range(chains):
            head = f"scan_in[{chain}]"
            tail = f"scan_out[{chain}]"
            length, inverted, error = self.trace(head, tail)
            if error is None and length == 0:
                error = "holds no flop"
            results.append({"chain": chain, "length": length, "inverted": inverted, "error": error})
            if error:
                errors.append(f"{self.netlist.name} chain {chain} {error}")
        flops = []
        segments = []
        for instance in self.netlist.instances:
            model = self.models[instance.master]
            if model.kind == "scan_flop" and instance.name not in self.claimed:
                flops.append(instance.name)
            if model.chains is not None:
                for pin in model.chains:
                    if (instance.name, pin) not in self.claimed:
                        segments.append(f"{instance.name}.{pin}")
        if flops:
            errors.append(f"{self.netlist.name}: {len(flops)} scan flops on no chain, first {flops[0]}")
        if segments:
            errors.append(f"{self.netlist.name}: {len(segments)} block chains on no chain, first {segments[0]}")
        return results, errors


def describe(item):
    kind, value, inverted = item
    if kind == "port":
        return f"port {value}"
    if kind == "flop":
        return f"flop {value.name}"
    return f"{value[0].name}.{value[1]}"


def scan_width(netlist):
    for name, kind, msb, lsb in netlist.ports:
        if name == "scan_in" and kind == "input" and msb is not None:
            return abs(msb - lsb) + 1
    raise NetlistError(f"{netlist.name} has no scan_in bus")


# ---------------------------------------------------------------------------
# Bench
# ---------------------------------------------------------------------------

def write_bench(path, netlist, clocks, holds, cycles):
    ports = {name: (kind, msb, lsb) for name, kind, msb, lsb in netlist.ports}
    for name in clocks + list(holds) + ["scan_in", "scan_out"]:
        if name not in ports:
            raise NetlistError(f"{netlist.name} has no port {name}")
    width = scan_width(netlist)
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_bench;",
        "",
    ]
    for clock in clocks:
        lines.append(f"    reg clock_{clock} = 1'b0;")
    lines += [
        f"    reg  [{width - 1}:0] scan_in = {width}'d0;",
        f"    wire [{width - 1}:0] scan_out;",
        f"    reg  [{width - 1}:0] pattern [0:{cycles - 1}];",
        "    integer cycle;",
        "    integer log;",
        "",
        f"    {netlist.name} dut (",
    ]
    connections = []
    for name, kind, msb, lsb in netlist.ports:
        bits = 1 if msb is None else abs(msb - lsb) + 1
        if name in clocks:
            connections.append(f"        .{name}(clock_{name})")
        elif name in ("scan_in", "scan_out"):
            connections.append(f"        .{name}({name})")
        elif name in holds:
            connections.append(f"        .{name}({bits}'d{holds[name]})")
        elif kind == "input":
            connections.append(f"        .{name}({bits}'d0)")
        else:
            connections.append(f"        .{name}()")
    lines.append(",\n".join(connections))
    lines += [
        "    );",
        "",
        "    initial begin",
        '        $readmemh("pattern.hex", pattern);',
        '        log = $fopen("shift.out", "w");',
        f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "            scan_in = pattern[cycle];",
        "            #2.5;",
    ]
    lines += [f"            clock_{clock} = 1'b1;" for clock in clocks]
    lines += [
        "            #2.0;",
        '            $fwrite(log, "%h\\n", scan_out);',
        "            #0.5;",
    ]
    lines += [f"            clock_{clock} = 1'b0;" for clock in clocks]
    lines += [
        "        end",
        "        $fclose(log);",
        "        $finish;",
        "    end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------

def prepare(arguments):
    models = {}
    for path in arguments.models:
        read_models(path, models)
    for model in models.values():
        classify(model)

    # Lower levels first, so that a top sees each block's traced chains
    netlists = []
    for path in arguments.netlists:
        parser = Parser(path)
        for netlist in parser.parse().values():
            netlists.append((netlist, parser))
    report = {"chains": [], "errors": []}
    top = None
    for netlist, parser in netlists:
        model = Model(netlist.name)
        for name, kind, msb, lsb in netlist.ports:
            model.add_port(kind, msb, lsb, name)
        design = Design(netlist, models, parser)
        width = scan_width(netlist)
        results, errors = design.trace_all(width)
        report["errors"] += errors
        model.chains = {}
        for result in results:
            if result["error"] is None:
                chain = result["chain"]
                model.chains[f"scan_in[{chain}]"] = (f"scan_out[{chain}]", result["length"], result["inverted"])
        models[netlist.name] = model
        if netlist.name == arguments.top:
            top = (netlist, results)
        else:
            for result in results:
                print(format_block_chain(netlist.name, result))
    if top is None:
        raise NetlistError(f"no module {arguments.top} in the netlists")
    netlist, results = top
    report["chains"] = results

    # Pattern longer than the longest chain, then as many cycles again to
    # shift it out
    longest = max([result["length"] or 0 for result in results] + [1])
    cycles = 2 * longest + 64
    generator = random.Random(arguments.seed)
    width = scan_width(netlist)
    digits = (width + 3) // 4
    with open(arguments.pattern, "w") as handle:
        for cycle in range(cycles):
            handle.write(f"{generator.getrandbits(width):0{digits}x}\n")
    report["cycles"] = cycles
    report["width"] = width

    holds = dict(item.split("=") for item in arguments.hold)
    write_bench(arguments.bench, netlist, arguments.clock, holds, cycles)
    with open(arguments.report, "w") as handle:
        json.dump(report, handle, indent=1)


def format_block_chain(name, result):
    if result["error"]:
        return f"  {name} chain {result['chain']:2d}  trace failed"
    polarity = "inverted" if result["inverted"] else "direct"
    return f"  {name} chain {result['chain']:2d}  length {result['length']:5d}  {polarity}"


def read_hex(path):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not re.match(r"^[0-9a-fA-F]+$", text):
                raise NetlistError(f"{path}:{number}: unreadable value {text[:40]}")
            values.append(int(text, 16))
    return values


# One chain's bits over all cycles as one integer, cycle 0 in bit 0
def chain_bits(values, chain):
    bits = 0
    for cycle, value in enumerate(values):
        bits |= ((value >> chain) & 1) << cycle
    return bits


# Every sample from the chain's length on is the input of that many cycles
# before, inverted when the chain inverts.
def mismatches(inputs, outputs, cycles, length, inverted):
    compared = cycles - length + 1
    mask = (1 << compared) - 1
    difference = ((outputs >> (length - 1)) ^ inputs ^ (mask if inverted else 0)) & mask
    if difference == 0:
        return 0, None
    first = (difference & -difference).bit_length() - 1 + length - 1
    return bin(difference).count("1"), first


def observed(inputs, outputs, cycles):
    for length in range(1, cycles - 64):
        for inverted in (False, True):
            if mismatches(inputs, outputs, cycles, length, inverted)[0] == 0:
                polarity = "inverted" if inverted else "direct"
                return f"shifts as length {length}, {polarity}"
    return "no shift seen"


def check(arguments):
    with open(arguments.report) as handle:
        report = json.load(handle)
    cycles = report["cycles"]
    inputs = read_hex(arguments.pattern)
    outputs = read_hex(arguments.samples)
    if len(inputs) != cycles or len(outputs) != cycles:
        raise NetlistError(f"{len(inputs)} inputs and {len(outputs)} samples for {cycles} cycles")
    failed = bool(report["errors"])
    for result in report["chains"]:
        chain = result["chain"]
        chain_in = chain_bits(inputs, chain)
        chain_out = chain_bits(outputs, chain)
        if result["error"]:
            failed = True
            print(f"chain {chain:2d}  trace failed, {observed(chain_in, chain_out, cycles)}  FAIL")
            continue
        length = result["length"]
        polarity = "inverted" if result["inverted"] else "direct"
        count, first = mismatches(chain_in, chain_out, cycles, length, result["inverted"])
        if count == 0:
            print(f"chain {chain:2d}  length {length:5d}  {polarity:8s}  PASS")
            continue
        failed = True
        print(f"chain {chain:2d}  length {length:5d}  {polarity:8s}  FAIL  {count} mismatches from cycle {first}, "
              f"{observed(chain_in, chain_out, cycles)}")
    for error in report["errors"]:
        print(f"trace: {error}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    prepare_command = commands.add_parser("prepare")
    prepare_command.add_argument("--top", required=True)
    prepare_command.add_argument("--models", nargs="+", required=True)
    prepare_command.add_argument("--netlists", nargs="+", required=True)
    prepare_command.add_argument("--clock", action="append", default=[])
    prepare_command.add_argument("--hold", action="append", default=[])
    prepare_command.add_argument("--seed", type=int, default=1)
    prepare_command.add_argument("--bench", required=True)
    prepare_command.add_argument("--pattern", required=True)
    prepare_command.add_argument("--report", required=True)

    check_command = commands.add_parser("check")
    check_command.add_argument("--report", required=True)
    check_command.add_argument("--pattern", required=True)
    check_command.add_argument("--samples", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            prepare(arguments)
            return 0
        return check(arguments)
    except (NetlistError, OSError) as error:
        print(f"scan_shift: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

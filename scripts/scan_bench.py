#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write a shift testbench for them."""

import argparse
import random
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDF")
OTHER_SEQUENTIAL = re.compile(r"^(DFF|ASYNC_DFF|DHL|DLL)")
# Spare flops stand free of the chains until an ECO uses them
SPARE = re.compile(r"^\\?spare_\d+_\d+_")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.range:
            return [name]
        msb, lsb = self.range[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Netlist reading

def parse_expression(tokens, position, module):
    """Nets of one connection, most significant first, and the next position."""
    token = tokens[position]
    if token == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position, module)
            nets += part
        return nets, position + 1
    if "'" in token:
        size, value = token.split("'")
        digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
        digits = digits.zfill(int(size))[-int(size):]
        return [f"constant{digit}" for digit in digits], position + 1
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if not token.startswith("\\") and position < len(tokens) and tokens[position] == "[":
        msb = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            lsb = int(tokens[position + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], position + 5
        return [f"{name}[{msb}]"], position + 3
    return module.bits(name), position


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as file:
            tokens = TOKEN.findall(file.read())
        position = 0
        module = None
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = Module(tokens[position + 1])
                modules[module.name] = module
                position = tokens.index(";", position) + 1
            elif token == "endmodule":
                module = None
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                words = tokens[position + 1:end]
                bus = None
                if words and words[0] == "[":
                    bus = (int(words[1]), int(words[3]))
                    words = words[5:]
                for word in words:
                    if word == ",":
                        continue
                    name = word.lstrip("\\")
                    if bus:
                        module.range[name] = bus
                    if token != "wire":
                        module.ports.append(name)
                        module.direction[name] = token
                position = end + 1
            elif token == "assign":
                target, position = parse_expression(tokens, position + 1, module)
                source, position = parse_expression(tokens, position + 1, module)
                module.assigns += zip(target, source)
                position += 1
            elif module is not None:
                master = token
                name = tokens[position + 1].lstrip("\\")
                position += 3
                pins = {}
                while tokens[position] == ".":
                    pin = tokens[position + 1]
                    nets = []
                    if tokens[position + 3] != ")":
                        nets, position = parse_expression(tokens, position + 3, module)
                        position += 1
                    else:
                        position += 4
                    pins[pin] = nets
                    if tokens[position] == ",":
                        position += 1
                position += 2
                module.instances[name] = (master, pins)
            else:
                position += 1
    return modules


# Chain trace

class Trace:
    def __init__(self, modules):
        self.modules = modules
        self.chains = {}

    def pin_nets(self, master, pins):
        """Nets of each pin bit of an instance, as name -> net."""
        nets = {}
        block = self.modules.get(master)
        for pin, connection in pins.items():
            if block is not None:
                for bit, net in zip(block.bits(pin), connection):
                    nets[bit] = net
            elif connection:
                nets[pin] = connection[0]
        return nets

    def loads(self, module):
        loads = {}
        for name, (master, pins) in module.instances.items():
            block = self.modules.get(master)
            for pin, net in self.pin_nets(master, pins).items():
                port = pin.split("[")[0]
                if block is not None:
                    if block.direction.get(port) == "input":
                        loads.setdefault(net, []).append((name, pin))
                elif pin == "SI" and SCAN_FLOP.match(master) or pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    loads.setdefault(net, []).append((name, pin))
        for target, source in module.assigns:
            loads.setdefault(source, []).append((None, target))
        return loads

    def next_stops(self, module, loads, net, outputs):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                stops.append(("port", net, inverted))
            for name, pin in loads.get(net, []):
                if name is None:
                    pending.append((pin, inverted))
                    continue
                master, pins = module.instances[name]
                if master in self.modules:
                    if pin.startswith("scan_in"):
                        stops.append(("block", (name, pin), inverted))
                elif pin == "SI":
                    stops.append(("flop", name, inverted))
                else:
                    output = pins.get("Y", [])
                    if output:
                        pending.append((output[0], inverted ^ bool(INVERTER.match(master))))
        return stops

    def trace(self, module_name):
        """Chains of a module: scan input -> (flops, inverted, scan output, blocks)."""
        if module_name in self.chains:
            return self.chains[module_name]
        module = self.modules[module_name]
        loads = self.loads(module)
        scan_inputs = module.bits("scan_in")
        outputs = set(module.bits("scan_out"))
        pin_nets = {name: self.pin_nets(*instance) for name, instance in module.instances.items()}
        on_chain = set()
        chains = {}

        for scan_in in scan_inputs:
            net = scan_in
            flops = 0
            inverted = 0
            blocks = []
            while True:
                stops = self.next_stops(module, loads, net, outputs)
                if len(stops) != 1:
                    where = f"{module_name} {scan_in} after {flops} flops, at net {net}"
                    if not stops:
                        raise TraceError(f"chain stops: {where} reaches no scan input or scan output")
                    raise TraceError(f"chain forks: {where} reaches {', '.join(str(stop[1]) for stop in stops)}")
                kind, stop, parity = stops[0]
                inverted ^= parity
                if kind == "port":
                    break
                if stop in on_chain:
                    raise TraceError(f"{module_name} {scan_in} comes back to {stop} after {flops} flops")
                on_chain.add(stop)
                if kind == "flop":
                    master, pins = module.instances[stop]
                    output = "QN" if "QN" in pins else "Q"
                    inverted ^= output == "QN"
                    net = pin_nets[stop].get(output)
                    if net is None:
                        raise TraceError(f"{module_name}: {stop} has no {output} net")
                    flops += 1
                else:
                    name, pin = stop
                    master = module.instances[name][0]
                    inner = self.trace(master)[pin]
                    flops += inner["flops"]
                    inverted ^= inner["inverted"]
                    blocks.append(f"{name}/{pin}")
                    net = pin_nets[name][inner["scan_out"]]
            expected = scan_in.replace("scan_in", "scan_out")
            if stop != expected:
                raise TraceError(f"{module_name} {scan_in} ends at {stop}, not {expected}")
            chains[scan_in] = {"flops": flops, "inverted": inverted, "scan_out": stop, "blocks": blocks}

        # every flop and every block chain on exactly one chain
        for name, (master, pins) in module.instances.items():
            if SCAN_FLOP.match(master) and name not in on_chain and not SPARE.match(name):
                raise TraceError(f"{module_name}: flop {name} is on no chain")
            if OTHER_SEQUENTIAL.match(master):
                raise TraceError(f"{module_name}: {name} ({master}) is not a scan flop")
            if master in self.modules:
                for bit in self.modules[master].bits("scan_in"):
                    if (name, bit) not in on_chain:
                        raise TraceError(f"{module_name}: {name}/{bit} is on no chain")
        self.chains[module_name] = chains
        return chains


# Testbench

def write_bench(path, module, chains, clocks, constants, pattern_bits, seed):
    generator = random.Random(seed)
    names = sorted(chains, key=lambda name: int(name.split("[")[1].rstrip("]")))
    lengths = [chains[name]["flops"] for name in names]
    inverted = [chains[name]["inverted"] for name in names]
    patterns = [generator.getrandbits(pattern_bits) for _ in names]
    cycles = max(lengths) + pattern_bits

    declarations = []
    connections = []
    for port in module.ports:
        width = module.range.get(port)
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        if module.direction[port] == "input" and port in clocks:
            connections.append(f".{port}(shift_clock)")
            continue
        kind = "logic" if module.direction[port] == "input" else "wire"
        value = f" = {constants[port]}" if port in constants else (" = '0" if kind == "logic" else "")
        declarations.append(f"  {kind} {vector}{port}{value};")
        connections.append(f".{port}({port})")

    def table(values, width):
        return "'{" + ", ".join(f"{width}'d{value}" if width else str(value) for value in values) + "}"

    lines = [
        "`timescale 1ns/1ps",
        "// Generated by scripts/scan_bench.py",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {len(names)};",
        f"  localparam int PATTERN_BITS = {pattern_bits};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = {table(lengths, 0)};",
        f"  localparam bit INVERTED [CHAINS] = {table(inverted, 0)};",
        f"  localparam logic [PATTERN_BITS-1:0] PATTERN [CHAINS] = "
        + "'{" + ", ".join(f"{pattern_bits}'h{pattern:x}" for pattern in patterns) + "};",
        "",
        "  logic shift_clock = 0;",
        *declarations,
        "",
        f"  {module.name} dut (",
        ",\n".join(f"    {connection}" for connection in connections),
        "  );",
        "",
        "  always #5 shift_clock = ~shift_clock;",
        "",
        "  int errors = 0;",
        "",
        "  initial begin",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        scan_in[chain] = cycle < PATTERN_BITS ? PATTERN[chain][cycle] : 1'b0;",
        "      end",
        "      @(posedge shift_clock);",
        "      #4;",
        "",
        "      // unknown until the first bit has passed every flop, then the pattern",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        automatic int bit_index = cycle + 1 - LENGTH[chain];",
        "        logic expected;",
        "        expected = bit_index < 0 ? 1'bx : PATTERN[chain][bit_index] ^ INVERTED[chain];",
        "        if (bit_index < PATTERN_BITS && scan_out[chain] !== expected) begin",
        "          if (errors < 10) begin",
        "            $display(\"chain %0d: after %0d shifts scan_out is %b, expected %b\","
        " chain, cycle + 1, scan_out[chain], expected);",
        "          end",
        "          errors++;",
        "        end",
        "      end",
        "    end",
        "",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"chain %0d: %0d flops, %s\", chain, LENGTH[chain], INVERTED[chain] ? \"inverted\" : \"not inverted\");",
        "    end",
        "    if (errors) begin",
        "      $error(\"scan shift: %0d mismatches\", errors);",
        "    end else begin",
        "      $display(\"scan shift: every chain passed\");",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    with open(path, "w") as file:
        file.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports, all driven by the shift clock")
    parser.add_argument("--set", nargs="*", default=[], metavar="PORT=VALUE", help="inputs held at a value, others at 0")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--pattern-bits", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = read_netlists(arguments.netlists)
    if arguments.top not in modules:
        sys.exit(f"scan_bench: no module {arguments.top}")
    try:
        chains = Trace(modules).trace(arguments.top)
    except TraceError as error:
        sys.exit(f"scan_bench: {error}")

    for name, chain in sorted(chains.items(), key=lambda item: int(item[0].split("[")[1].rstrip("]"))):
        through = f", through {' '.join(chain['blocks'])}" if chain["blocks"] else ""
        polarity = "inverted" if chain["inverted"] else "not inverted"
        print(f"{name} -> {chain['scan_out']}: {chain['flops']} flops, {polarity}{through}")
    constants = dict(item.split("=", 1) for item in arguments.set)
    top = modules[arguments.top]
    for port in [*constants, *arguments.clocks]:
        if top.direction.get(port) != "input":
            sys.exit(f"scan_bench: {arguments.top} has no input {port}")
    write_bench(arguments.bench, top, chains, set(arguments.clocks), constants,
                arguments.pattern_bits, arguments.seed)


if __name__ == "__main__":
    main()

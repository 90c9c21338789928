#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.X)

# attributes, but not the star of always @(*)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*[^)].*?\*\)", re.S)

# the scan path may pass buffers and inverters that repair adds
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")

FUNCTIONAL_CLOCKS = ["core_clk", "cfg_clk", "smp_w", "smp_d"]


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []
        self._drivers = None

    def bits(self, name):
        if name in self.width:
            msb, lsb = self.width[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def drivers(self, library):
        if self._drivers is None:
            drivers = {}
            for port in self.ports:
                if self.direction[port] == "input":
                    for bit in self.bits(port):
                        drivers[bit] = ("port", port, bit)
            for left, right in self.assigns:
                for target, source in zip(left, right):
                    drivers[target] = ("assign", source)
            for instance in self.instances:
                cell, name, connections = instance
                for pin, keys in connections.items():
                    if library.direction(cell, pin) != "output":
                        continue
                    pin_bits = library.pin_bits(cell, pin, len(keys))
                    for key, pin_bit in zip(keys, pin_bits):
                        if key.startswith("'"):
                            continue
                        drivers[key] = ("cell", instance, pin, pin_bit)
            self._drivers = drivers
        return self._drivers


class Parser:
    def __init__(self, text, source):
        self.tokens = [(match.lastgroup, match.group()) for match in TOKEN.finditer(COMMENT.sub(" ", text))]
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.source}: unexpected end of file")
        kind, value = self.tokens[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.source}: expected '{expected}' near token {self.position}, found '{value}'")
        self.position += 1
        return value

    def identifier(self):
        value = self.take()
        if value.startswith("\\"):
            return value
        if not re.match(r"[A-Za-z_]", value):
            raise NetlistError(f"{self.source}: expected a name, found '{value}'")
        return value

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def skip_statement(self):
        while self.take() != ";":
            pass

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word != "module":
                raise NetlistError(f"{self.source}: expected 'module', found '{word}'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.identifier())
        if self.peek() == "#":
            raise NetlistError(f"{self.source}: parameters in module {module.name} are not a netlist")
        self.take("(")
        while self.peek() != ")":
            word = self.take()
            if word in ("input", "output", "inout"):
                raise NetlistError(f"{self.source}: ANSI ports in module {module.name}")
            if word != ",":
                module.ports.append(word)
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.source}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.append((left, right))
            elif word in ("specify", "initial", "always", "reg", "parameter", "localparam", "defparam"):
                raise NetlistError(f"{self.source}: '{word}' in module {module.name} is not a netlist")
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        width = None
        if self.peek() == "[":
            width = self.range()
        while True:
            name = self.identifier()
            if width is not None:
                module.width[name] = width
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            word = self.take()
            if word == ";":
                return
            if word != ",":
                raise NetlistError(f"{self.source}: bad declaration of {name} in {module.name}")

    def instance(self, module):
        cell = self.identifier()
        if self.peek() == "#":
            raise NetlistError(f"{self.source}: parameterized instance of {cell} in {module.name}")
        name = self.identifier()
        connections = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.identifier()
            self.take("(")
            keys = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            connections[pin] = keys
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    def expression(self, module):
        if self.peek() == "{":
            self.take()
            keys = []
            while True:
                keys += self.expression(module)
                word = self.take()
                if word == "}":
                    return keys
                if word != ",":
                    raise NetlistError(f"{self.source}: bad concatenation in {module.name}")
        word = self.take()
        if re.match(r"\d", word):
            return constant_bits(word)
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{word}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{word}[{first}]"]
        return module.bits(word)


def constant_bits(text):
    if "'" not in text:
        return [f"'{bit}" for bit in format(int(text), "032b")]
    size, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "s":
        base = value[1].lower()
        digits = value[2:].replace("_", "")
    width = int(size) if size else 32
    if re.search(r"[xXzZ?]", digits):
        return ["'x"] * width
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [f"'{bit}" for bit in format(number, f"0{width}b")[-width:]]


# pin directions of the leaf cells, from their simulation models
class Library:

    def __init__(self, paths, modules):
        self.pins = {}
        self.modules = modules
        port = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*?)\s*(?=[;)]|$)",
                          re.M)
        for path in paths:
            with open(path) as handle:
                text = COMMENT.sub(" ", handle.read())
            for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
                pins = {}
                for declaration in port.finditer(match.group(2)):
                    direction, width = declaration.group(1), declaration.group(2)
                    for name in re.findall(r"[A-Za-z_]\w*", declaration.group(5)):
                        if name in ("input", "output", "inout", "wire", "reg"):
                            continue
                        if width:
                            pins[name] = (direction, int(declaration.group(3)), int(declaration.group(4)))
                        else:
                            pins[name] = (direction, 0, 0)
                self.pins[match.group(1)] = pins

    def known(self, cell):
        return cell in self.modules or cell in self.pins

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin)
        entry = self.pins.get(cell, {}).get(pin)
        return entry[0] if entry else None

    def pin_bits(self, cell, pin, count):
        if cell in self.modules:
            return self.modules[cell].bits(pin)
        entry = self.pins.get(cell, {}).get(pin)
        if entry is None or count == 1:
            return [pin]
        msb, lsb = entry[1], entry[2]
        step = -1 if msb >= lsb else 1
        return [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]


class Design:
    def __init__(self, modules, library, top):
        self.modules = modules
        self.library = library
        self.top = top
        self.instance_maps = {}

    def module_at(self, path):
        module = self.modules[self.top]
        for name in path:
            module = self.modules[self.instances(module)[name][0]]
        return module

    def instances(self, module):
        if module.name not in self.instance_maps:
            self.instance_maps[module.name] = {instance[1]: instance for instance in module.instances}
        return self.instance_maps[module.name]

    # back through assigns, buffers, inverters and hierarchy to the first other driver
    def source(self, path, key):
        inverted = 0
        seen = set()
        while True:
            if (path, key) in seen:
                raise NetlistError(f"loop through {show(path, key)}")
            seen.add((path, key))
            if key.startswith("'"):
                return ("constant", key[1:]), path, key, inverted
            module = self.module_at(path)
            driver = module.drivers(self.library).get(key)
            if driver is None:
                return ("undriven",), path, key, inverted
            if driver[0] == "assign":
                key = driver[1]
                continue
            if driver[0] == "port":
                if not path:
                    return ("port", key), path, key, inverted
                parent = self.module_at(path[:-1])
                cell, name, connections = self.instances(parent)[path[-1]]
                keys = connections.get(driver[1])
                if not keys:
                    return ("undriven",), path, key, inverted
                index = module.bits(driver[1]).index(key)
                path, key = path[:-1], keys[index]
                continue
            _, instance, pin, pin_bit = driver
            cell, name, connections = instance
            if cell in self.modules:
                path, key = path + (name,), pin_bit
                continue
            if BUFFER.match(cell) or INVERTER.match(cell):
                inverted ^= 1 if INVERTER.match(cell) else 0
                keys = connections.get("A")
                if not keys:
                    return ("undriven",), path, key, inverted
                key = keys[0]
                continue
            return ("cell", instance, pin), path, key, inverted

    def scan_flops(self, path=()):
        for instance in self.module_at(path).instances:
            cell, name, connections = instance
            if cell in self.modules:
                yield from self.scan_flops(path + (name,))
            elif SCAN_FLOP.match(cell):
                yield path, instance

    def trace(self, chain):
        links = []
        visited = set()
        lockups = 0
        parity = 0
        path, key = (), f"scan_out[{chain}]"
        while True:
            driver, path, key, inverted = self.source(path, key)
            parity ^= inverted
            if driver[0] == "port":
                if driver[1] != f"scan_in[{chain}]":
                    raise NetlistError(f"reaches port {driver[1]} after {len(links)} flops")
                return list(reversed(links)), lockups, parity
            if driver[0] != "cell":
                raise NetlistError(f"{show(path, key)} is {'tied to ' + driver[1] if driver[0] == 'constant' else 'undriven'}"
                                   f" after {len(links)} flops")
            instance, pin = driver[1], driver[2]
            cell, name, connections = instance
            if SCAN_FLOP.match(cell) and pin == "QN":
                if (path, name) in visited:
                    raise NetlistError(f"loops back to {show(path, name)} after {len(links)} flops")
                visited.add((path, name))
                links.append((path, name))
                parity ^= 1
                key = (connections.get("SI") or ["'x"])[0]
            elif LATCH.match(cell) and pin == "Q":
                lockups += 1
                key = (connections.get("D") or ["'x"])[0]
            else:
                raise NetlistError(f"runs into pin {pin} of {cell} {show(path, name)} after {len(links)} flops")

    def scan_enable_faults(self):
        faults = []
        for path, instance in self.scan_flops():
            cell, name, connections = instance
            key = (connections.get("SE") or ["'x"])[0]
            driver, _, _, inverted = self.source(path, key)
            if driver != ("port", "scan_en") or inverted:
                faults.append(show(path, name))
        return faults


def show(path, name):
    return "/".join(list(path) + [name.lstrip("\\")])


def chain_count(module):
    if "scan_in" not in module.width or "scan_out" not in module.width:
        raise NetlistError(f"module {module.name} has no scan_in and scan_out buses")
    msb, lsb = module.width["scan_out"]
    if lsb != 0 or module.width["scan_in"] != (msb, lsb):
        raise NetlistError(f"module {module.name} has scan buses of unlike width")
    return msb + 1


# test_mode and scan_en are constants, so that the compiler drops the logic that feeds only D pins. A
# flop whose SE does not come from scan_en keeps its D logic and fails the shift.
def write_wrapper(path, module, chains):
    noise = []
    lines = []
    for port in module.ports:
        direction = module.direction.get(port)
        bits = module.bits(port)
        if port == "scan_out":
            net = "scan_out"
        elif port in ("scan_in", "scan_clk"):
            net = port
        elif port in ("test_mode", "scan_en"):
            net = "1'b1"
        elif port.endswith("_rst_n"):
            net = "reset_n"
        elif port in FUNCTIONAL_CLOCKS or port == "smp_sel":
            net = "1'b0"
        elif direction == "input":
            net = f"noise[{len(noise) + len(bits) - 1}:{len(noise)}]" if len(bits) > 1 else f"noise[{len(noise)}]"
            noise += bits
        else:
            net = ""
        lines.append(f"    .{port}({net})")
    with open(path, "w") as handle:
        handle.write("// generated by tb/scan/scan_trace.py\n")
        handle.write("module scan_dut (\n  input scan_clk,\n  input reset_n,\n")
        handle.write(f"  input [{chains - 1}:0] scan_in,\n  output [{chains - 1}:0] scan_out,\n")
        handle.write(f"  input [{max(len(noise), 1) - 1}:0] noise\n);\n\n")
        handle.write(f"  {module.name} u_design (\n" + ",\n".join(lines) + "\n  );\n\nendmodule\n")
    return len(noise)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--pattern", type=int, default=384)
    arguments = parser.parse_args()

    faults = []
    try:
        modules = {}
        for path in arguments.netlist:
            with open(path) as handle:
                text = handle.read()
            for name, module in Parser(text, path).modules().items():
                if name in modules:
                    raise NetlistError(f"module {name} is defined twice")
                modules[name] = module
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
        library = Library(arguments.model, modules)
        design = Design(modules, library, arguments.top)
        top = modules[arguments.top]
        chains = chain_count(top)

        # cells with pins need a model; spacers without pins get an empty one
        stubs = set()
        for module in modules.values():
            for cell, name, connections in module.instances:
                if library.known(cell):
                    continue
                if connections:
                    raise NetlistError(f"no model for cell {cell} ({name} in {module.name})")
                stubs.add(cell)
    except (NetlistError, OSError) as error:
        print(f"scan_trace: FAIL {error}")
        return 2

    # trace every chain from its scan_out back to its scan_in
    traced = {}
    for chain in range(chains):
        try:
            traced[chain] = design.trace(chain)
        except NetlistError as error:
            faults.append(f"chain {chain}: {error}")

    # every scan flop sits in exactly one chain
    everyone = {(path, instance[1]) for path, instance in design.scan_flops()}
    seen = {}
    for chain, (links, lockups, parity) in traced.items():
        for link in links:
            if link in seen:
                faults.append(f"chain {chain}: {show(*link)} is also in chain {seen[link]}")
            seen[link] = chain
    missing = everyone - set(seen)
    if missing:
        sample = ", ".join(sorted(show(*link) for link in missing)[:3])
        faults.append(f"{len(missing)} of {len(everyone)} scan flops are in no chain ({sample})")

    # the stitcher cuts the flops of one level into chains of equal length within one flop
    lengths = [len(traced[chain][0]) for chain in traced]
    levels = {}
    for chain, (links, lockups, parity) in traced.items():
        levels.setdefault(frozenset(path for path, name in links), []).append(chain)
    for group in levels.values():
        group_lengths = [len(traced[chain][0]) for chain in group]
        if max(group_lengths) - min(group_lengths) > 1:
            faults.append(f"chains {', '.join(map(str, group))} of one level have lengths {min(group_lengths)} "
                          f"to {max(group_lengths)}, not equal within one flop")

    unreached = design.scan_enable_faults()
    if unreached:
        faults.append(f"{len(unreached)} of {len(everyone)} scan flops take SE from elsewhere than scan_en "
                      f"({unreached[0]})")

    longest = max([len(everyone) // max(chains, 1) + 1] + lengths)
    cycles = longest + arguments.pattern + 64
    noise = write_wrapper(f"{arguments.out}/scan_dut.v", top, chains)
    with open(f"{arguments.out}/stubs.v", "w") as handle:
        handle.write("// generated by tb/scan/scan_trace.py: cells without pins\n")
        for cell in sorted(stubs):
            handle.write(f"module {cell} ();\nendmodule\n")
    with open(f"{arguments.out}/scan_config.vh", "w") as handle:
        handle.write(f"localparam CHAINS = {chains};\nlocalparam CYCLES = {cycles};\n")
        handle.write(f"localparam NOISE_WIDTH = {max(noise, 1)};\nlocalparam PATTERN = {arguments.pattern};\n")
    with open(f"{arguments.out}/scan_expect.hex", "w") as handle:
        for chain in range(chains):
            if chain in traced:
                links, lockups, parity = traced[chain]
                handle.write(f"{lockups:04x}01{parity:02x}{len(links):08x}\n")
            else:
                handle.write("0000000000000000\n")
    with open(f"{arguments.out}/chains.txt", "w") as handle:
        for chain in range(chains):
            if chain in traced:
                links, lockups, parity = traced[chain]
                handle.write(f"chain {chain} length {len(links)} lockups {lockups} parity {parity}\n")
                for link in links:
                    handle.write(f"  {show(*link)}\n")

    print(f"scan_trace: {arguments.top}, {chains} chains, {len(everyone)} scan flops, {len(stubs)} cell types without pins")
    for chain in range(chains):
        if chain in traced:
            links, lockups, parity = traced[chain]
            print(f"scan_trace: chain {chain:2d} scan_in[{chain}] -> scan_out[{chain}] length {len(links)} "
                  f"lockups {lockups} {'inverting' if parity else 'non-inverting'}")
    for fault in faults:
        print(f"scan_trace: FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

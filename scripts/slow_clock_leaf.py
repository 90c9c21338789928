#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = ["LVT", "RVT", "SLVT"]


def stop(message):
    sys.exit("slow_clock_leaf: FAIL: " + message)


def plain(name):
    return name.strip().replace("\\", "")


class Cell:
    def __init__(self):
        self.inputs = set()
        self.outputs = set()
        self.clocks = set()
        self.register = False
        self.sequential = False


def read_liberty(directory):
    cells = {}
    files = sorted(path for path in Path(directory).glob("asap7sc7p5t_*_SS_nldm_*.lib*")
                   if any("_%s_%s_SS_" % (group, flavour) in path.name for group in GROUPS for flavour in FLAVOURS))
    if not files:
        stop("no SS liberty in %s" % directory)
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                line = line.strip()
                found = re.match(r"cell\s*\(\s*\"?([^\s\")]+)", line)
                if found:
                    cell = cells.setdefault(found.group(1), Cell())
                    pin = None
                    continue
                if cell is None:
                    continue
                found = re.match(r"pin\s*\(\s*\"?([^\s\")]+)", line)
                if found:
                    pin = found.group(1)
                elif re.match(r"direction\s*:\s*input", line) and pin:
                    cell.inputs.add(pin)
                elif re.match(r"direction\s*:\s*output", line) and pin:
                    cell.outputs.add(pin)
                elif re.match(r"clock\s*:\s*true", line) and pin:
                    cell.clocks.add(pin)
                elif re.match(r"ff\s*\(", line):
                    cell.register = True
                    cell.sequential = True
                elif re.match(r"latch\s*\(", line):
                    cell.sequential = True
    return cells


def read_netlist(path, design, cells):
    text = Path(path).read_text()
    start = re.search(r"^module\s+%s\b" % re.escape(design), text, re.M)
    if not start:
        stop("%s holds no module %s" % (path, design))
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    drivers = {}
    loads = {}
    pins = {}
    masters = {}
    # nets at the pins of hardened blocks and memories
    blocks = set()
    for match in INSTANCE.finditer(body):
        master, instance, connections = match.groups()
        if master not in cells:
            if master not in ("module", "input", "output", "inout", "wire", "assign"):
                blocks.update(net.strip() for _, net in PIN.findall(connections))
            continue
        instance = instance.strip()
        masters[instance] = master
        pins[instance] = {}
        for pin, net in PIN.findall(connections):
            net = net.strip()
            pins[instance][pin] = net
            if pin in cells[master].outputs:
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    if not masters:
        stop("no cell of the kit in module %s of %s" % (design, path))
    return drivers, loads, pins, masters, blocks


# nets of the tree from the root through buffers, inverters, muxes and clock gates, and the registers
# at its leaves
def trace(root, drivers, loads, pins, masters, cells):
    if root not in loads:
        stop("no net %s with loads in the netlist" % root)
    nets = [root]
    seen = {root}
    clocked = {}
    position = 0
    while position < len(nets):
        net = nets[position]
        position += 1
        for instance, pin in loads.get(net, []):
            cell = cells[masters[instance]]
            if cell.sequential:
                if pin in cell.clocks and cell.register:
                    clocked[instance] = net
                continue
            for output in cell.outputs:
                driven = pins[instance].get(output)
                if driven and driven not in seen:
                    seen.add(driven)
                    nets.append(driven)
    return nets, clocked


# the register that drives a net through at most two single-input cells
def source_register(net, drivers, pins, masters, cells):
    for _ in range(3):
        if net not in drivers:
            return None
        instance, _ = drivers[net]
        cell = cells[masters[instance]]
        if cell.register:
            return instance
        if cell.sequential or len(cell.inputs) != 1:
            return None
        net = pins[instance].get(next(iter(cell.inputs)))
    return None


# the leaf that clocks the most registers whose D input comes from a register on another leaf. Slowed,
# it makes those registers capture late while their launch stays on time, so their short paths miss
# hold.
def choose_leaf(root, drivers, loads, pins, masters, cells, blocks):
    nets, clocked = trace(root, drivers, loads, pins, masters, cells)
    if not clocked:
        stop("%s clocks no register" % root)
    best = None
    for net in nets:
        if net == root or net not in drivers or net in blocks:
            continue
        registers = []
        branches = False
        for instance, pin in loads.get(net, []):
            cell = cells[masters[instance]]
            if clocked.get(instance) == net:
                registers.append(instance)
            elif not cell.sequential and any(loads.get(pins[instance].get(output)) for output in cell.outputs):
                branches = True
        if not registers or branches:
            continue
        short = []
        for instance in registers:
            data = pins[instance].get("D")
            source = source_register(data, drivers, pins, masters, cells) if data else None
            if source and clocked.get(source) not in (None, net):
                short.append(instance)
        key = (len(short), len(registers), net)
        if short and (best is None or key > best[0]):
            best = (key, net, registers, short)
    if best is None:
        stop("no leaf net of %s clocks a register fed from another leaf (%d registers on the tree)" % (root, len(clocked)))
    return best[1:]


def scale_spef(source, target, net, scale):
    wanted = plain(net)
    names = {}
    matched = 0
    values = {"*CAP": 0, "*RES": 0}
    unit = "?"
    total = None
    section = None
    inside = False
    partial = target + ".partial"
    with open(source) as stream, open(partial, "w") as out:
        for line in stream:
            fields = line.split()
            if fields and fields[0] == "*C_UNIT" and len(fields) == 3:
                unit = fields[2]
            if fields and fields[0] in ("*NAME_MAP", "*PORTS", "*D_NET", "*END"):
                section = fields[0]
            if section == "*NAME_MAP" and len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = fields[1]
            if fields and fields[0] == "*D_NET":
                name = names.get(fields[1], fields[1])
                inside = plain(name) == wanted
                if inside:
                    matched += 1
                    total = float(fields[2])
                    line = "*D_NET %s %g\n" % (fields[1], total * scale)
            elif inside and fields and fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
            elif inside and fields and fields[0] == "*END":
                inside = False
            elif inside and section in values and len(fields) >= 3 and fields[0].isdigit():
                fields[-1] = "%g" % (float(fields[-1]) * scale)
                values[section] += 1
                line = " ".join(fields) + "\n"
            out.write(line)
    if matched != 1:
        os.remove(partial)
        stop("net %s found %d times in %s, not once" % (wanted, matched, source))
    if not values["*CAP"] or not values["*RES"]:
        os.remove(partial)
        stop("net %s in %s has %d capacitances and %d resistances" % (wanted, source, values["*CAP"], values["*RES"]))
    os.replace(partial, target)
    return total, unit, values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--design", default="cavally_pim")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--scale", type=float, default=30.0)
    args = parser.parse_args()
    for path in (args.netlist, args.spef):
        if not os.path.isfile(path):
            stop("cannot read %s" % path)

    cells = read_liberty(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM"))
    drivers, loads, pins, masters, blocks = read_netlist(args.netlist, args.design, cells)
    net, registers, short = choose_leaf(args.clock, drivers, loads, pins, masters, cells, blocks)
    total, unit, values = scale_spef(args.spef, args.out, net, args.scale)
    Path(args.registers).write_text("".join(plain(instance) + "\n" for instance in registers))

    driver = drivers[net][0]
    print("slow_clock_leaf: %s leaf %s (driver %s, %s) clocks %d registers, %d of them fed from another leaf"
          % (args.clock, plain(net), plain(driver), masters[driver], len(registers), len(short)))
    print("slow_clock_leaf: %d capacitances and %d resistances scaled by %g, net capacitance %.4g to %.4g %s"
          % (values["*CAP"], values["*RES"], args.scale, total, total * args.scale, unit))
    print("slow_clock_leaf: first register fed from another leaf %s" % plain(short[0]))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Lists the nets of a gate netlist's sample-clock tree, from the mux output to the register clock pins,
as an include file of the mode-switch testbench."""

import argparse
import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT = re.compile(r"\boutput\s+(?:wire\s+|reg\s+)?(\w+)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|fakeregfile|fakeram)")
GATE = re.compile(r"^ICG")
CLOCK_PINS = ("CLK", "clk", "rclk", "wclk")


def cell_outputs(models):
    outputs = {}
    for module in re.split(r"(?=^module )", Path(models).read_text(), flags=re.M):
        name = re.match(r"module\s+(\w+)", module)
        if name:
            outputs[name.group(1)] = set(OUTPUT.findall(module))
    return outputs


def net_name(text):
    return text.strip()


def reference(scope, net):
    # an escaped identifier keeps its terminating space inside a hierarchical name
    if net.startswith("\\"):
        return "%s.%s " % (scope, net)
    return "%s.%s" % (scope, net)


def trace(root, loads, driven_by):
    """Nets and instances from a clock root through buffers, inverters, the test mux and clock gates."""
    nets = [root]
    seen = {root}
    leaves = []
    instances = set()
    position = 0
    while position < len(nets):
        net = nets[position]
        position += 1
        for cell, instance, pin in loads.get(net, []):
            instances.add(instance)
            if SEQUENTIAL.match(cell):
                if pin not in CLOCK_PINS:
                    raise SystemExit("clock_nets: %s reaches pin %s of %s" % (net, pin, instance))
                leaves.append((instance, net))
                continue
            if GATE.match(cell) and pin != "CLK":
                raise SystemExit("clock_nets: %s reaches pin %s of %s" % (net, pin, instance))
            for driven in driven_by.get(instance, []):
                if driven not in seen:
                    seen.add(driven)
                    nets.append(driven)
    return nets, leaves, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--svh", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--legs", nargs="*", default=[])
    parser.add_argument("--unit-netlist")
    parser.add_argument("--unit-roots", nargs="*", default=[])
    parser.add_argument("--unit-prefix", default="")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()
    outputs = cell_outputs(args.models)
    outputs.setdefault("fakeregfile_128x64", {"rd_out"})
    outputs.setdefault("fakeregfile_64x64", {"rd_out"})

    loads = {}
    drivers = {}
    driven_by = {}
    for match in INSTANCE.finditer(text):
        cell, instance, pins = match.groups()
        if cell not in outputs:
            continue
        for pin, net in PIN.findall(pins):
            net = net_name(net)
            if pin in outputs[cell]:
                drivers[net] = (cell, instance, pin)
                driven_by.setdefault(instance, []).append(net)
            else:
                loads.setdefault(net, []).append((cell, instance, pin))

    for net in [args.root] + args.legs + args.unit_roots:
        if net not in drivers and net not in loads:
            raise SystemExit("clock_nets: no net %s in %s" % (net, args.netlist))

    nets, leaves, _ = trace(args.root, loads, driven_by)
    if not leaves:
        raise SystemExit("clock_nets: %s clocks no register" % args.root)
    leaf_nets = sorted({net for _, net in leaves})
    legs = args.legs

    lines = ["localparam integer CLOCK_NETS = %d;" % (len(nets) + len(legs)),
             "localparam integer LEAF_NETS = %d;" % len(leaf_nets),
             "localparam integer LEAF_REGISTERS = %d;" % len(leaves),
             "wire [CLOCK_NETS-1:0] clock_net;"]
    for index, net in enumerate(nets + legs):
        lines.append("assign clock_net[%d] = %s;" % (index, reference(args.scope, net)))
    Path(args.svh).write_text("\n".join(lines) + "\n")

    # the names, for the monitor's messages
    lines = ["function automatic string clock_name(input integer index);",
             "  case (index)"]
    for index, net in enumerate(nets + legs):
        lines.append("    %d: clock_name = \"%s\";" % (index, net.replace("\\", "")))
    lines += ["    default: clock_name = \"none\";", "  endcase", "endfunction"]
    Path(args.svh).with_name("clock_names.svh").write_text("\n".join(lines) + "\n")
    print("clock_nets: %d nets from %s, %d of them at %d register clock pins, plus %d legs" %
          (len(nets), args.root, len(leaf_nets), len(leaves), len(legs)))

    # the same netlist with 1 ps cells on every clock path named and in the mux
    if args.unit_netlist:
        chosen = set()
        for root in args.unit_roots:
            chosen |= trace(root, loads, driven_by)[2]
        prefix = "\\" + args.unit_prefix
        pieces = []
        last = 0
        for match in INSTANCE.finditer(text):
            cell, instance = match.group(1), match.group(2)
            if cell in outputs and (instance in chosen or (args.unit_prefix and instance.startswith(prefix))):
                chosen.add(instance)
                pieces.append(text[last:match.start(1)])
                pieces.append(cell + "_unit")
                last = match.end(1)
        pieces.append(text[last:])
        Path(args.unit_netlist).write_text("".join(pieces))
        print("clock_nets: %d instances on the clock paths take 1 ps delays in %s" % (len(chosen), args.unit_netlist))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys

import scan_trace


# span of one instance statement
def statement(text, name):
    match = re.search(r"(?m)^\s*\S+\s+" + re.escape(name) + r"\s*\(", text)
    if not match:
        sys.exit(f"scan_mutate: no instance {name}")
    return match.start(), text.index(";", match.end()) + 1


def connect(text, name, pin, net):
    start, end = statement(text, name)
    body, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", lambda match: f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"scan_mutate: {name} has no pin {pin}")
    return text[:start] + body + text[end:]


def net_of(text, name, pin):
    start, end = statement(text, name)
    match = re.search(r"\." + pin + r"\(\s*([^()]*?)\s*\)", text[start:end])
    if not match:
        sys.exit(f"scan_mutate: {name} has no pin {pin}")
    return match.group(1) + (" " if match.group(1).startswith("\\") else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("edit", nargs="+")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    modules = scan_trace.Parser(text, arguments.netlist).modules()
    design = scan_trace.Design(modules, scan_trace.Library(arguments.model, modules), arguments.top)

    # flops are named by chain and place, counted from scan_in from 1
    def flop(chain, place):
        links = design.trace(int(chain))[0]
        path, name = links[int(place) - 1]
        if path:
            sys.exit("scan_mutate: edits reach only the netlist's own flops")
        return name

    kind, values = arguments.edit[0], arguments.edit[1:]
    if kind == "short_si":
        # the flop takes the SI of the flop before it, which drops out of the chain
        chain, place = values
        text = connect(text, flop(chain, place), "SI", net_of(text, flop(chain, int(place) - 1), "SI"))
    elif kind == "cross_si":
        # the flop takes its SI from a flop of another chain
        chain, place, other_chain, other_place = values
        text = connect(text, flop(chain, place), "SI", net_of(text, flop(other_chain, other_place), "QN"))
    elif kind == "si_to_d":
        chain, place = values
        name = flop(chain, place)
        text = connect(text, name, "SI", net_of(text, name, "D"))
    elif kind in ("tie_se", "clock"):
        chain, place, net = values
        text = connect(text, flop(chain, place), "SE" if kind == "tie_se" else "CLK", net)
    elif kind == "swap_outputs":
        # every reference to the two port bits, so the drivers of the two chain ends change places
        swap = {f"scan_out[{values[0]}]": f"scan_out[{values[1]}]", f"scan_out[{values[1]}]": f"scan_out[{values[0]}]"}
        text = re.sub(r"(?<![\\\w])scan_out\[\d+\]", lambda match: swap.get(match.group(0), match.group(0)), text)
    elif kind == "rename_pin":
        chain, place, pin, new_pin = values
        start, end = statement(text, flop(chain, place))
        text = text[:start] + text[start:end].replace(f".{pin}(", f".{new_pin}(") + text[end:]
    elif kind == "rename_cell":
        chain, place, cell = values
        start, end = statement(text, flop(chain, place))
        old = text[start:end].split()[0]
        text = text[:start] + text[start:end].replace(old, cell, 1) + text[end:]
    else:
        sys.exit(f"scan_mutate: no edit {kind}")

    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

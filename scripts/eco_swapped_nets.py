"""Nets that an ECO round moved between the pins of a cell that kept its master (a pin swap of the
timing repair), from the pin-net dumps (scripts/eco_pin_nets.tcl) of the round's input and result.

usage: eco_swapped_nets.py BEFORE AFTER  -> the nets' names on stdout, one per line
"""
import sys


def load(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2:
                raise SystemExit(f"{path}: unreadable line {line!r}")
            pins = dict(field.split("=", 1) for field in fields[2:])
            cells[fields[0]] = (fields[1], pins)
    if not cells:
        raise SystemExit(f"{path}: no cells")
    return cells


def main():
    before, after = load(sys.argv[1]), load(sys.argv[2])
    nets = set()
    swapped = 0
    for name, (master, pins) in after.items():
        if name not in before or before[name][0] != master:
            continue
        old = before[name][1]
        if old == pins or sorted(old.values()) != sorted(pins.values()):
            continue
        swapped += 1
        nets.update(net for pin, net in pins.items() if old.get(pin) != net)
    for net in sorted(nets):
        print(net)
    print(f"{swapped} cells with swapped pins, {len(nets)} nets", file=sys.stderr)


if __name__ == "__main__":
    main()

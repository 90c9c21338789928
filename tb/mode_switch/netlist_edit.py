#!/usr/bin/env python3
"""Applies the edits of a bad-input case to a gate netlist."""

import re
import sys
from pathlib import Path


def find_instance(text, name):
    pattern = re.compile(r"^(\s*)([A-Za-z][A-Za-z0-9_]*)\s+(%s)\s*\((.*?)\);" %
                         re.escape("\\" + name + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else name),
                         re.M | re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise SystemExit("netlist_edit: instance %s found %d times" % (name, len(matches)))
    return matches[0]


def pins_of(body):
    return dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body))


def net_text(net):
    if net in ("1'b0", "1'b1") or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net):
        return net
    return "\\" + net.lstrip("\\") + " "


def statement(indent, cell, name, pins):
    body = ",\n    ".join(".%s(%s)" % (pin, net.rstrip() + (" " if net.startswith("\\") else ""))
                          for pin, net in pins.items())
    return "%s%s %s (%s);" % (indent, cell, name, body)


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: netlist_edit.py NETLIST CASE OUT")
    text = Path(sys.argv[1]).read_text()
    edits = 0

    # "connect INSTANCE PIN NET" moves a pin to another net or to 1'b0 or 1'b1, and
    # "replace INSTANCE CELL NEW=OLD ..." makes the instance another cell with the old pins' nets
    for line in Path(sys.argv[2]).read_text().splitlines():
        words = line.split()
        if not words or words[0] not in ("connect", "replace"):
            continue
        match = find_instance(text, words[1])
        indent, cell, name, body = match.groups()
        pins = pins_of(body)
        if words[0] == "connect":
            pin, net = words[2], words[3]
            if pin not in pins:
                raise SystemExit("netlist_edit: %s has no pin %s" % (words[1], pin))
            pins[pin] = net_text(net)
        else:
            cell = words[2]
            mapped = {}
            for pair in words[3:]:
                new_pin, old_pin = pair.split("=")
                if old_pin not in pins:
                    raise SystemExit("netlist_edit: %s has no pin %s" % (words[1], old_pin))
                mapped[new_pin] = pins[old_pin]
            pins = mapped
        text = text[:match.start()] + statement(indent, cell, name, pins) + text[match.end():]
        edits += 1
    if edits == 0:
        raise SystemExit("netlist_edit: %s holds no edit" % sys.argv[2])
    Path(sys.argv[3]).write_text(text)
    print("netlist_edit: %d edits from %s" % (edits, sys.argv[2]))


if __name__ == "__main__":
    main()

"""Escape the brackets of the register names that write_sdc leaves bare in -reference_pin.

The flow's constraints give port budgets relative to a register's clock pin (-reference_pin). When
OpenROAD writes a stage's SDC it names that pin without escaping the brackets of a bit-blasted
register (storage[2][29]), so the next stage finds no pin, drops the reference and times the ports
with no clock latency. Usage: escape_reference_pins.py SDC (rewritten in place when it changes).
"""
import re
import sys

PATTERN = re.compile(r"(-reference_pin \[get_pins \{)([^}]*)(\})")


def escape(match):
    name = re.sub(r"(?<!\\)([\[\]])", r"\\\1", match.group(2))
    return match.group(1) + name + match.group(3)


def main(path):
    with open(path) as handle:
        text = handle.read()
    fixed = PATTERN.sub(escape, text)
    if fixed != text:
        with open(path, "w") as handle:
            handle.write(fixed)
        print(f"{path}: reference pins escaped")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: escape_reference_pins.py SDC")
    main(sys.argv[1])

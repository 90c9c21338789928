#!/usr/bin/env python3
"""Writes the partition testbench vectors of a run with many sample-clock switches, under ROOT/tests/cases."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tests"))

import gen_part_cases as gen  # noqa: E402


def case_switch_many(switches, seed):
    case = gen.Case("switch_many", seed)
    case.plant(1, 6, (0.5, -0.1))
    case.plant(3, 2, (-0.2, 0.4))
    case.strobe()
    index = 12

    # each switch has a real round on the sample after it, so that a lost or repeated beat moves every
    # later capture, and a skipped round that spaces it from the next switch
    for number in range(switches):
        case.fill_to(case.position(index - 9))
        case.add_beat(flags=gen.FLAG_TO_DUAL if number % 2 == 0 else gen.FLAG_TO_WIDE)
        case.round(index, case.basis(12000), restart=int(number == 0))
        case.round(index + case.rng.randint(28, 36), case.basis(12000), skip=1)
        index += case.rng.randint(60, 70)
    case.round(index, case.basis(12000))
    return case, case.evaluate()


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: switch_case.py ROOT SWITCHES SEED")
    gen.ROOT = Path(sys.argv[1])
    case, expected = case_switch_many(int(sys.argv[2]), int(sys.argv[3]))
    case.write(expected)


if __name__ == "__main__":
    main()

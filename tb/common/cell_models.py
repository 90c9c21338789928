#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = ["LVT", "RVT", "SLVT"]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign"}

# every output assign carries this marker; the plain models drop it, the _unit copies turn it into a
# 1 ps delay for the instances on the sample-clock paths
DELAY = "@DELAY@"
UNIT_DELAY = "#0.001"

# Registers and latches of the _unit copies switch 50 ps after their clock, about their clock-to-output
# at SS. With 1 ps, and no delay on the data paths, a register one clock buffer behind the register
# that fed it took the new data on the same edge: 101 TX FIFO storage registers one wire buffer behind
# their write pointers (record 28).
CLOCK_TO_OUTPUT = "@CLOCK_TO_OUTPUT@"
UNIT_CLOCK_TO_OUTPUT = "#0.050"

# the scan flops are written as a plain mux, so that a compiler drops the D logic while SE is held
# at 1, and the clock gates because yosys cannot read their statetable; each must match its Liberty
# group
SCAN_STATE = "(!D * !SE) + (!D * !SI) + (SE * !SI)"
GATE_TABLE = "L L L : - : L , L L H : - : H , L H L : - : H , L H H : - : H , H - - : - : N"

FLOP = """module {name} (QN, D, SE, SI, CLK);
  output QN;
  input D;
  input SE;
  input SI;
  input CLK;
  reg state;

  always @({edge} CLK) begin
    state <= SE ? SI : D;
  end

  assign @CLOCK_TO_OUTPUT@ QN = ~state;
endmodule
"""

LATCH = """module {name} (Q, D, CLK);
  output Q;
  input D;
  input CLK;
  reg state;

  always @(*) begin
    if ({enable}) begin
      state = D;
    end
  end

  assign @CLOCK_TO_OUTPUT@ Q = state;
endmodule
"""

CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable;

  always @(*) begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign @DELAY@ GCLK = CLK & enable;
endmodule
"""

HAND = [
    (re.compile(r"^SDFHx"), FLOP.replace("{edge}", "posedge"), {"clocked_on": "CLK", "next_state": SCAN_STATE}),
    (re.compile(r"^SDFLx"), FLOP.replace("{edge}", "negedge"), {"clocked_on": "!CLK", "next_state": SCAN_STATE}),
    (re.compile(r"^DLLx"), LATCH.replace("{enable}", "!CLK"), {"enable": "!CLK", "data_in": "D"}),
    (re.compile(r"^DHLx"), LATCH.replace("{enable}", "CLK"), {"enable": "CLK", "data_in": "D"}),
    (re.compile(r"^ICGx"), CLOCK_GATE, {"state_function": "CLK & IQ", "table": GATE_TABLE}),
]


def liberty_files(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    if not os.path.isdir(folder):
        sys.exit(f"cell_models: no folder {folder}")
    found = []
    for group in GROUPS:
        for flavour in FLAVOURS:
            pattern = re.compile(rf"asap7sc7p5t_{group}_{flavour}_SS_nldm_\d+\.lib(\.gz)?$")
            names = sorted(name for name in os.listdir(folder) if pattern.match(name))
            if not names:
                sys.exit(f"cell_models: no SS Liberty file for {group} {flavour} in {folder}")
            found.append(os.path.join(folder, names[0]))
    return found


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return Path(path).read_text()


def flat(value):
    return re.sub(r"[\s\\]+", "", value)


def hand_model(name, cell):
    for pattern, model, expected in HAND:
        if not pattern.match(name):
            continue
        for key, value in expected.items():
            found = re.search(rf"\b{key}\s*:\s*\"([^\"]*)\"", cell)
            if not found or flat(found.group(1)) != flat(value):
                sys.exit(f"cell_models: {name} has another {key} than its model")
        return model.replace("{name}", name)
    if "statetable" in cell or "clock_gating_integrated_cell" in cell:
        sys.exit(f"cell_models: no model for the clock gate {name}")
    return None


def liberty_models(platform):
    hand = {}
    with tempfile.TemporaryDirectory() as scratch:
        # yosys reads plain Liberty only
        script = ""
        for number, path in enumerate(liberty_files(platform)):
            text = read_text(path)
            for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
                name = cell.split(")")[0].strip().strip('"')
                model = hand_model(name, cell)
                if model:
                    hand[name] = model
            copy = os.path.join(scratch, f"{number}.lib")
            Path(copy).write_text(text)
            script += f"read_liberty -ignore_miss_func {copy}\n"

        written = os.path.join(scratch, "models.v")
        script += f"write_verilog -noattr {written}\n"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            sys.stderr.write(result.stdout + result.stderr)
            sys.exit("cell_models: yosys failed")
        body = Path(written).read_text()

    built = set(re.findall(r"^module\s+(\w+)", body, re.M))
    for name in ("INVx1_ASAP7_75t_R", "BUFx2_ASAP7_75t_SL", "DFFHQNx1_ASAP7_75t_L"):
        if name not in built:
            sys.exit(f"cell_models: yosys wrote no model of {name}")
    for pattern, _, _ in HAND:
        if not any(pattern.match(name) for name in hand):
            sys.exit(f"cell_models: no Liberty cell matches {pattern.pattern}")

    # a cell whose function yosys could not read keeps no model, so a netlist that uses it fails
    models = dict(hand)
    dropped = []
    for match in re.finditer(r"(?ms)^module\s+(\w+).*?^endmodule\n", body):
        name, text = match.group(1), match.group(0)
        if name in hand:
            continue
        outputs = re.findall(r"^\s*output\s+(\w+);", text, re.M)
        if not all(re.search(rf"assign\s+{output}\s*=", text) for output in outputs):
            dropped.append(name)
            continue
        marker = CLOCK_TO_OUTPUT if re.search(r"always\s*@\(\s*(posedge|negedge)", text) else DELAY
        for output in outputs:
            text, count = re.subn(rf"^(\s*)assign {output} = ", rf"\1assign {marker} {output} = ", text, flags=re.M)
            if count != 1:
                sys.exit(f"cell_models: output {output} of {name} is not driven by one assign")
        models[name] = text
    return models, set(hand), dropped


def netlist_cells(path, skipped):
    text = Path(path).read_text()
    skipped = skipped | set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    cells = {}
    for match in INSTANCE.finditer(text):
        cell, _, pins = match.groups()
        if cell in KEYWORDS or cell in skipped:
            continue
        cells[cell] = cells.get(cell, False) or bool(pins.strip())
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--netlist", help="write only the cells that this netlist uses")
    parser.add_argument("--skip", action="append", default=[], help="a module that comes from RTL")
    parser.add_argument("--unit", action="store_true", help="add CELL_unit copies with 1 ps outputs")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    arguments = parser.parse_args()

    models, hand, dropped = liberty_models(arguments.platform)

    if arguments.netlist:
        # the macros come from the project's own models
        macros = set()
        for path in (Path(__file__).resolve().parent.parent / "models").glob("*.v"):
            macros |= set(re.findall(r"^module\s+(\w+)", path.read_text(), re.M))
        chosen = {}
        for cell, connected in sorted(netlist_cells(arguments.netlist, macros | set(arguments.skip)).items()):
            if cell in models:
                chosen[cell] = models[cell]
            elif PHYSICAL.match(cell) and not connected:
                chosen[cell] = f"module {cell};\nendmodule\n"
            elif PHYSICAL.match(cell):
                sys.exit(f"cell_models: physical cell {cell} has connections")
            else:
                sys.exit(f"cell_models: no model of {cell}")
        models = chosen

    texts = "\n".join(models[name] for name in sorted(models))
    with open(arguments.output, "w") as handle:
        handle.write("// generated by tb/common/cell_models.py from the ASAP7 SS Liberty files, not to be edited\n\n")
        if arguments.unit:
            handle.write("`timescale 1ns/1ps\n\n")
        handle.write(texts.replace(DELAY + " ", "").replace(CLOCK_TO_OUTPUT + " ", ""))
        if arguments.unit:
            unit = re.sub(r"^module (\w+)", r"module \1_unit", texts, flags=re.M)
            handle.write("\n" + unit.replace(DELAY, UNIT_DELAY).replace(CLOCK_TO_OUTPUT, UNIT_CLOCK_TO_OUTPUT))
    written = len(models) - sum(1 for name in models if name not in hand and not PHYSICAL.match(name))
    scope = f"the {len(models)} cells of {arguments.netlist}" if arguments.netlist else f"{len(models)} cells"
    print(f"cell_models: {scope}, {written} of them written here and {len(models) - written} from Liberty"
          + (", with unit-delay copies" if arguments.unit else "")
          + (f", {len(dropped)} kit cells without a function" if dropped else ""))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Functional Verilog models of the ASAP7 cells that a gate netlist uses, made from the kit's Liberty."""

import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)

# every model is written twice: as the cell, with no delay, and as CELL_unit, whose outputs follow
# their inputs after 1 ps, for the instances on the sample-clock paths
DELAY = "@DELAY@"
UNIT_DELAY = "#0.001"


def used_cells(netlist):
    text = Path(netlist).read_text()
    cells = {}
    for match in INSTANCE.finditer(text):
        cell, _, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        cells.setdefault(cell, False)
        if pins.strip():
            cells[cell] = True
    return cells


def liberty_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return Path(path).read_text()


def cell_groups(text):
    groups = {}
    for match in CELL.finditer(text):
        depth = 0
        position = match.end() - 1
        while True:
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        groups[match.group(1)] = text[match.start():position + 1]
    return groups


def kit_libraries(kit):
    paths = []
    for name in sorted(os.listdir(kit)):
        if any(name.startswith("asap7sc7p5t_%s_" % family) for family in FAMILIES) and "_TT_" in name:
            paths.append(os.path.join(kit, name))
    return paths


# cells that read_liberty cannot take, written from their Liberty functions
def hand_model(cell):
    if re.match(r"^ICGx", cell):
        return """module %s (output GCLK, input CLK, input ENA, input SE);
  reg enable_latched;
  always @(*) if (!CLK) enable_latched = ENA | SE;
  assign %s GCLK = CLK & enable_latched;
endmodule
""" % (cell, DELAY)
    if re.match(r"^SDFHx", cell):
        return """module %s (output QN, input CLK, input D, input SE, input SI);
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign %s QN = !state;
endmodule
""" % (cell, DELAY)
    if re.match(r"^SDFLx", cell):
        return """module %s (output QN, input CLK, input D, input SE, input SI);
  reg state;
  always @(negedge CLK) state <= SE ? SI : D;
  assign %s QN = !state;
endmodule
""" % (cell, DELAY)
    if re.match(r"^DLLx", cell):
        return """module %s (output Q, input CLK, input D);
  reg state;
  always @(*) if (!CLK) state = D;
  assign %s Q = state;
endmodule
""" % (cell, DELAY)
    if re.match(r"^DHLx", cell):
        return """module %s (output Q, input CLK, input D);
  reg state;
  always @(*) if (CLK) state = D;
  assign %s Q = state;
endmodule
""" % (cell, DELAY)
    return None


def delayed_outputs(verilog):
    out = []
    for module in re.split(r"(?=^module )", verilog, flags=re.M):
        outputs = re.findall(r"^\s*output\s+(\w+);", module, re.M)
        for name in outputs:
            module, count = re.subn(r"^(\s*)assign %s = " % name, r"\1assign %s %s = " % (DELAY, name),
                                    module, flags=re.M)
            if count != 1 and module.startswith("module "):
                raise SystemExit("cell_models: output %s is not driven by one assign" % name)
        out.append(module)
    return "".join(out)


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: cell_models.py NETLIST OUT.v [MODULE...]")
    netlist, target = sys.argv[1], sys.argv[2]
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    cells = used_cells(netlist)

    # the kit's macros come from the project's own models, and the modules named from RTL
    for module in ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_2048x39"] + sys.argv[3:]:
        cells.pop(module, None)

    models = []
    from_liberty = []
    for cell in sorted(cells):
        model = hand_model(cell)
        if model:
            models.append(model)
        elif PHYSICAL.match(cell):
            if cells[cell]:
                raise SystemExit("cell_models: physical cell %s has connections" % cell)
            models.append("module %s;\nendmodule\n" % cell)
        else:
            from_liberty.append(cell)

    groups = {}
    for path in kit_libraries(kit):
        for name, group in cell_groups(liberty_text(path)).items():
            if name in from_liberty and name not in groups:
                groups[name] = group
    missing = [cell for cell in from_liberty if cell not in groups]
    if missing:
        raise SystemExit("cell_models: no Liberty cell for %s" % " ".join(missing))

    # one library of the needed cells, read by Yosys for its functions
    work = Path(target).with_suffix(".work")
    work.mkdir(parents=True, exist_ok=True)
    library = work / "cells.lib"
    library.write_text("library (needed) {\n" + "\n".join(groups[cell] for cell in from_liberty) + "\n}\n")
    generated = work / "cells.v"
    result = subprocess.run(["yosys", "-q", "-p", "read_liberty %s; write_verilog -noattr %s" % (library, generated)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit("cell_models: yosys failed\n" + result.stdout + result.stderr)
    text = generated.read_text()
    written = set(re.findall(r"^module (\w+)", text, re.M))
    if written != set(from_liberty):
        raise SystemExit("cell_models: yosys left out %s" % " ".join(sorted(set(from_liberty) - written)))
    models.append(delayed_outputs(text))

    zero = "\n".join(models).replace(DELAY + " ", "")
    unit = re.sub(r"^module (\w+)", r"module \1_unit", "\n".join(models), flags=re.M).replace(DELAY, UNIT_DELAY)
    if DELAY in zero or not re.search(r"^module \w+_unit", unit, re.M):
        raise SystemExit("cell_models: delay markers left in the models")
    Path(target).write_text("`timescale 1ns/1ps\n\n" + zero + "\n" + unit)
    print("cell_models: %d cells, %d from Liberty, written to %s" % (len(cells), len(from_liberty), target))


if __name__ == "__main__":
    main()

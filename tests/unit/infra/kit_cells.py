#!/usr/bin/env python3
# =============================================================================
# kit_cells.py           Simulation models of the kit cells in the RTL
# =============================================================================
#
# The combinational cells are copied from the kit's Verilog models, renamed
# for SLVT, which has no models of its own. The flip-flops are written from
# the ff group of the kit's Liberty: the kit's Verilog flip-flops are UDP tables,
# which Verilator evaluates as they change, so that one flip-flop can see the
# new output of another on the same clock edge. The output is a run-time file
# under build/ and is never committed.

import gzip
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms", "asap7")
VERILOG = os.path.join(PLATFORM, "verilog", "stdcell")
LIBERTY = os.path.join(PLATFORM, "lib", "NLDM")

# Combinational cells: (cell in the RTL, kit model file, model in the file)
GATES = [
    ("AO22x2_ASAP7_75t_SL", "asap7sc7p5t_AO_RVT_TT_201020.v", "AO22x2_ASAP7_75t_R"),
    ("INVx1_ASAP7_75t_SL", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "INVx1_ASAP7_75t_R"),
]

# Flip-flops: (cell in the RTL, kit Liberty file)
FLOPS = [
    ("DFFHQNx2_ASAP7_75t_SL", "asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib"),
    ("DFFASRHQNx1_ASAP7_75t_R", "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"),
]


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


def gate_model(cell, file_name, model):
    text = read(os.path.join(VERILOG, file_name))
    match = re.search(r"^module\s+%s\b.*?^endmodule\b" % model, text,
                      re.MULTILINE | re.DOTALL)
    if not match:
        sys.exit("kit_cells.py: %s not found in %s" % (model, file_name))
    body = match.group(0).replace("module " + model, "module " + cell, 1)
    # The timing checks are empty without SDF and only draw warnings
    return re.sub(r"\s*specify\b.*?\bendspecify", "", body, flags=re.DOTALL) + "\n"


def cell_group(text, cell):
    start = text.find("cell (%s)" % cell)
    if start < 0:
        return None
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    return None


def active_low_pin(expression, cell):
    match = re.fullmatch(r'"!(\w+)"', expression.strip())
    if not match:
        sys.exit("kit_cells.py: unsupported expression %s in %s" % (expression, cell))
    return match.group(1)


def flop_model(cell, file_name):
    group = cell_group(read(os.path.join(LIBERTY, file_name)), cell)
    if group is None:
        sys.exit("kit_cells.py: %s not found in %s" % (cell, file_name))

    ff = re.search(r"ff\s*\((\w+),\s*(\w+)\)\s*\{(.*?)\}", group, re.DOTALL)
    attributes = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", ff.group(3)))
    state = ff.group(1)
    pins = []
    for match in re.finditer(r"\bpin\s*\((\w+)\)", group):
        direction = re.search(r"direction\s*:\s*(\w+)", group[match.end():])
        pins.append((match.group(1), direction.group(1)))
    inputs = [name for name, direction in pins if direction == "input"]
    outputs = [name for name, direction in pins if direction == "output"]
    if len(outputs) != 1:
        sys.exit("kit_cells.py: %s has %d outputs" % (cell, len(outputs)))
    output = outputs[0]
    function = re.search(r'pin\s*\(%s\).*?function\s*:\s*"(\w+)"' % output, group,
                         re.DOTALL).group(1)
    if function != state:
        sys.exit("kit_cells.py: %s output %s is not %s" % (cell, function, state))

    clock = attributes["clocked_on"].strip().strip('"')
    next_state = attributes["next_state"].strip().strip('"')
    events = ["posedge %s" % clock]
    branches = []
    # Liberty clear_preset_var1 L: with both asserted the state is 0, so
    # clear goes first
    if "clear" in attributes:
        pin = active_low_pin(attributes["clear"], cell)
        events.append("negedge %s" % pin)
        branches.append(("!%s" % pin, "1'b0"))
    if "preset" in attributes:
        pin = active_low_pin(attributes["preset"], cell)
        events.append("negedge %s" % pin)
        branches.append(("!%s" % pin, "1'b1"))

    lines = ["module %s (%s, %s);" % (cell, output, ", ".join(inputs)),
             "  output reg %s;" % output,
             "  input %s;" % ", ".join(inputs),
             "  always @(%s) begin" % " or ".join(events)]
    keyword = "if"
    for condition, value in branches:
        lines.append("    %s (%s) %s <= %s;" % (keyword, condition, output, value))
        keyword = "else if"
    if branches:
        lines.append("    else %s <= %s;" % (output, next_state))
    else:
        lines.append("    %s <= %s;" % (output, next_state))
    lines += ["  end", "endmodule", ""]
    return "\n".join(lines)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: kit_cells.py OUTPUT")

    parts = ["// Generated by tests/unit/infra/kit_cells.py from the ASAP7 kit views",
             "// verilator lint_off DECLFILENAME\n"]
    parts += [gate_model(*gate) for gate in GATES]
    parts += [flop_model(*flop) for flop in FLOPS]

    with open(sys.argv[1], "w") as output:
        output.write("\n".join(parts))


if __name__ == "__main__":
    main()

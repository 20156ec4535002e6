#!/usr/bin/env python3
"""Behavioural models of the ASAP7 cells that a set of netlists instantiate."""

import argparse
import glob
import gzip
import os
import re

LIBERTY_KINDS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VT_TAGS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.clock_gate = False


def liberty_files():
    library = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    files = []
    for kind in LIBERTY_KINDS:
        for tag in VT_TAGS.values():
            found = sorted(glob.glob(os.path.join(library, f"asap7sc7p5t_{kind}_{tag}_TT_nldm_*.lib*")))
            if not found:
                raise SystemExit(f"asap7_cells: no {kind} {tag} typical Liberty under {library}")
            files.append(found[-1])
    return files


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths, wanted):
    cells = {}
    group_pattern = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute_pattern = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        with open_text(path) as stream:
            stack = []
            cell = None
            pin = None
            for line in stream:
                group = group_pattern.match(line)
                if group:
                    kind, argument = group.group(1), group.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = None
                        if argument in wanted and argument not in cells:
                            cell = Cell(argument)
                            cells[argument] = cell
                    elif cell is not None and len(stack) == 3 and kind == "pin":
                        pin = argument
                    elif cell is not None and len(stack) == 3 and kind in ("ff", "latch"):
                        cell.state = {"kind": kind, "names": [part.strip() for part in argument.split(",")]}
                    if "}" in line:
                        stack.pop()
                    continue
                if "}" in line:
                    for _ in range(line.count("}")):
                        stack.pop()
                    continue
                if cell is None:
                    continue
                attribute = attribute_pattern.match(line)
                if not attribute:
                    continue
                key, value = attribute.group(1), attribute.group(2).strip()
                if len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif len(stack) == 3 and stack[-1] == "pin":
                    if key == "direction" and value == "input":
                        cell.inputs.append(pin)
                    elif key == "direction" and value == "output":
                        cell.outputs.setdefault(pin, None)
                    elif key == "function":
                        cell.outputs[pin] = value
                elif len(stack) == 3 and stack[-1] in ("ff", "latch"):
                    cell.state[key] = value
    return cells


def expression(text, names):
    """Liberty Boolean function to a Verilog expression."""
    tokens = re.findall(r"\s*([A-Za-z_]\w*|[!*+^|&()']|0|1)", text)
    if "".join(tokens).replace(" ", "") != text.replace(" ", ""):
        raise SystemExit(f"asap7_cells: cannot read function '{text}'")
    verilog = []
    for token in tokens:
        if token == "'":
            raise SystemExit(f"asap7_cells: postfix negation in '{text}' is not handled")
        if token[0].isalpha() or token[0] == "_":
            if token not in names:
                raise SystemExit(f"asap7_cells: '{token}' in '{text}' is neither a pin nor a state")
            verilog.append(token)
        else:
            verilog.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
    return " ".join(verilog).replace("( ", "(").replace(" )", ")").replace("~ ", "~")


def is_buffer(cell):
    if len(cell.inputs) != 1 or len(cell.outputs) != 1 or cell.state or cell.clock_gate:
        return None
    function = next(iter(cell.outputs.values())) or ""
    plain = function.replace(" ", "").replace("(", "").replace(")", "")
    if plain == cell.inputs[0]:
        return "buffer"
    if plain == "!" + cell.inputs[0]:
        return "inverter"
    return None


def write_model(cell, stream):
    ports = ", ".join([f"input {name}" for name in cell.inputs] + [f"output {name}" for name in cell.outputs])
    stream.write(f"module {cell.name} ({ports});\n")
    if cell.clock_gate:
        needed = {"CLK", "ENA", "SE", "GCLK"}
        if set(cell.inputs) | set(cell.outputs) != needed:
            raise SystemExit(f"asap7_cells: clock gate {cell.name} has pins other than {sorted(needed)}")
        stream.write("  reg enable_latched;\n")
        stream.write("  always @* if (!CLK) enable_latched = ENA | SE;\n")
        stream.write("  assign GCLK = CLK & enable_latched;\nendmodule\n\n")
        return
    names = set(cell.inputs)
    used = set()
    if cell.state:
        state = cell.state
        names.update(state["names"])
        first = state["names"][0]
        stream.write(f"  reg {first};\n")
        if len(state["names"]) > 1:
            stream.write(f"  wire {state['names'][1]} = ~{first};\n")
        if state["kind"] == "ff":
            clock = state["clocked_on"].replace(" ", "")
            edge = "negedge" if clock.startswith("!") else "posedge"
            clock = clock.lstrip("!")
            level = "1'b0" if edge == "negedge" else "1'b1"
            data = expression(state["next_state"], names)
            used.update([clock] + re.findall(r"\w+", state["next_state"]))
            events = [f"{edge} {clock}"]
            stream.write(f"  wire next_state = {data};\n")
            for key in ("clear", "preset"):
                if key in state:
                    stream.write(f"  wire {key} = {expression(state[key], names)};\n")
                    used.update(re.findall(r"\w+", state[key]))
                    events.append(f"posedge {key}")
            stream.write(f"  always @({' or '.join(events)})\n")
            indent = "    "
            if len(events) > 1:
                clear = "clear" if "clear" in state else "1'b0"
                preset = "preset" if "preset" in state else "1'b0"
                both = "1'b1" if state.get("clear_preset_var1", "L") == "H" else "1'b0"
                # An unknown clear or preset leaves the state unknown.
                stream.write(f"    if ({clear} === 1'b1 && {preset} === 1'b1) {first} <= {both};\n")
                stream.write(f"    else if ({clear} === 1'b1) {first} <= 1'b0;\n")
                stream.write(f"    else if ({preset} === 1'b1) {first} <= 1'b1;\n")
                stream.write(f"    else if ({clear} !== 1'b0 || {preset} !== 1'b0) {first} <= 1'bx;\n")
                stream.write("    else\n")
                indent = "      "
            # A clock edge to or from X keeps the state only where the data agrees.
            stream.write(f"{indent}{first} <= ({clock} === {level}) ? next_state : "
                         f"(({first} === next_state) ? {first} : 1'bx);\n")
        else:
            enable = expression(state["enable"], names)
            data = expression(state["data_in"], names)
            used.update(re.findall(r"\w+", state["enable"] + " " + state["data_in"]))
            stream.write(f"  always @* if ({enable}) {first} = {data};\n")
    for output, function in cell.outputs.items():
        if function is None:
            raise SystemExit(f"asap7_cells: output {output} of {cell.name} has no function")
        used.update(re.findall(r"\w+", function))
        stream.write(f"  assign {output} = {expression(function, names)};\n")
    unused = [name for name in cell.inputs if name not in used]
    if unused:
        raise SystemExit(f"asap7_cells: inputs {unused} of {cell.name} reach no function")
    stream.write("endmodule\n\n")


def netlist_masters(paths):
    """Masters instantiated in flat or hierarchical netlists, and those with no pins at all."""
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*(\)?)", re.M)
    masters = set()
    pinless = set()
    defined = set()
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        defined.update(re.findall(r"^\s*module\s+(\\\S+|\w+)", text, re.M))
        for match in instance.finditer(text):
            master = match.group(1)
            if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                continue
            masters.add(master)
            if match.group(3):
                pinless.add(master)
    return masters - defined, pinless, defined


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", action="append", required=True, help="netlist whose masters need models")
    parser.add_argument("--provided", action="append", default=[], help="Verilog that already models some masters")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    masters, pinless, _ = netlist_masters(arguments.netlist)
    provided = set()
    for path in arguments.provided:
        with open(path) as stream:
            provided.update(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.M))
    wanted = {name for name in masters - provided - pinless if re.search(r"_ASAP7_75t_(R|L|SL)$", name)}
    unknown = masters - provided - pinless - wanted
    if unknown:
        raise SystemExit(f"asap7_cells: no model for {sorted(unknown)}")

    cells = read_liberty(liberty_files(), wanted)
    missing = wanted - set(cells)
    if missing:
        raise SystemExit(f"asap7_cells: not in the Liberty: {sorted(missing)}")

    with open(arguments.output, "w") as stream:
        stream.write(f"// generated by {os.path.relpath(__file__)} from the ASAP7 typical Liberty\n\n")
        for name in sorted(pinless - provided):
            stream.write(f"module {name} ();\nendmodule\n\n")
        for name in sorted(wanted):
            write_model(cells[name], stream)
    print(f"asap7_cells: {len(wanted)} models, {len(pinless - provided)} physical cells, in {arguments.output}")


if __name__ == "__main__":
    main()

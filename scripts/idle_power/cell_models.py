#!/usr/bin/env python3
"""Write zero-delay Verilog models, from Liberty, of the kit cells that netlists use."""
import argparse
import gzip
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "else", "if", "case", "for", "begin",
            "always", "always_ff", "always_comb", "logic", "reg", "function", "task", "return", "while"}
OPERATORS = {"!": "~", "*": "&", "+": "|", "^": "^", "&": "&", "|": "|"}


def fail(text):
    print(f"cell_models: {text}", file=sys.stderr)
    sys.exit(1)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# LIBERTY
# Each cell is read as a tree of groups with their simple attributes.
# Tables and other complex attributes are skipped.
def read_liberty(path, wanted):
    cells = {}
    stack = []
    group_re = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute_re = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;")
    with open_text(path) as handle:
        for line in handle:
            closing = line.count("}")
            match = group_re.match(line)
            if match:
                kind, argument = match.group(1), match.group(2).strip().strip('"')
                node = {"kind": kind, "name": argument, "attributes": {}, "groups": []}
                if stack and kind != "cell":
                    stack[-1]["groups"].append(node)
                stack.append(node)
            else:
                match = attribute_re.match(line)
                if match and stack:
                    stack[-1]["attributes"][match.group(1)] = match.group(2).strip('"')
            for _ in range(closing):
                if not stack:
                    fail(f"{path}: unbalanced braces")
                node = stack.pop()
                if node["kind"] == "cell" and node["name"] in wanted:
                    cells[node["name"]] = node
    return cells


def expression(text, cell):
    tokens = re.findall(r"\w+|[!*+^&|()]|\S", text)
    out = []
    for token in tokens:
        if re.fullmatch(r"\w+", token) or token in "()":
            out.append(token)
        elif token in OPERATORS:
            out.append(OPERATORS[token])
        else:
            fail(f"{cell}: cannot translate '{text}'")
    return " ".join(out).replace("~ ", "~")


def edge(text, cell):
    text = text.strip()
    if re.fullmatch(r"\w+", text):
        return f"posedge {text}"
    match = re.fullmatch(r"!\s*(\w+)", text)
    if match:
        return f"negedge {match.group(1)}"
    fail(f"{cell}: clock '{text}' is not a pin or its inverse")


def model(cell):
    name = cell["name"]
    pins = [group for group in cell["groups"] if group["kind"] == "pin"]
    ports = [pin for pin in pins if pin["attributes"].get("direction") in ("input", "output", "inout")]
    lines = [f"module {name} ({', '.join(pin['name'] for pin in ports)});"]
    for pin in ports:
        lines.append(f"  {pin['attributes']['direction']} {pin['name']};")
    body = []

    for group in cell["groups"]:
        if group["kind"] == "ff":
            state, inverse = [part.strip() for part in group["name"].split(",")]
            attributes = group["attributes"]
            clock = edge(attributes["clocked_on"], name)
            body.append(f"  reg {state};")
            body.append(f"  wire {inverse} = ~{state};")
            clear = attributes.get("clear")
            preset = attributes.get("preset")
            if clear or preset:
                sensitivity = [clock]
                if clear:
                    body.append(f"  wire clear = {expression(clear, name)};")
                    sensitivity.append("posedge clear")
                if preset:
                    body.append(f"  wire preset = {expression(preset, name)};")
                    sensitivity.append("posedge preset")
                both = attributes.get("clear_preset_var1", "L")
                body.append(f"  always @({' or '.join(sensitivity)})")
                if clear and preset:
                    body.append(f"    if (clear && preset) {state} <= 1'b{1 if both == 'H' else 0};")
                    body.append(f"    else if (clear) {state} <= 1'b0;")
                    body.append(f"    else if (preset) {state} <= 1'b1;")
                elif clear:
                    body.append(f"    if (clear) {state} <= 1'b0;")
                else:
                    body.append(f"    if (preset) {state} <= 1'b1;")
                body.append(f"    else {state} <= {expression(attributes['next_state'], name)};")
            else:
                body.append(f"  always @({clock}) {state} <= {expression(attributes['next_state'], name)};")
        elif group["kind"] == "latch":
            state, inverse = [part.strip() for part in group["name"].split(",")]
            attributes = group["attributes"]
            body.append(f"  reg {state};")
            body.append(f"  wire {inverse} = ~{state};")
            body.append(f"  always_latch if ({expression(attributes['enable'], name)}) {state} = "
                        f"{expression(attributes['data_in'], name)};")
        elif group["kind"] == "statetable":
            # The kit's clock gates are described by a state table. The latch
            # is open while the clock is low and holds enable or test enable.
            if cell["attributes"].get("clock_gating_integrated_cell") != "latch_posedge_precontrol":
                fail(f"{name}: state table of an unknown kind")
            body.append("  reg IQ;")
            body.append("  always_latch if (!CLK) IQ = ENA | SE;")

    for pin in ports:
        attributes = pin["attributes"]
        if attributes.get("direction") != "output":
            continue
        function = attributes.get("function") or attributes.get("state_function")
        if function is None:
            fail(f"{name}: output {pin['name']} has no function")
        body.append(f"  assign {pin['name']} = {expression(function, name)};")

    lines += body
    lines.append("endmodule")
    return "\n".join(lines)


# NETLISTS
def used_cells(netlists):
    names = set()
    defined = set()
    instance_re = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    for path in netlists:
        with open(path) as handle:
            for line in handle:
                if line.startswith("module "):
                    defined.add(line.split()[1].split("(")[0])
                    continue
                match = instance_re.match(line)
                if match and match.group(1) not in KEYWORDS:
                    names.add(match.group(1))
    return names - defined


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--external", nargs="*", default=[], help="modules that other files model")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    for path in options.liberty + options.netlist:
        try:
            open(path).close()
        except OSError as error:
            fail(str(error))

    wanted = used_cells(options.netlist) - set(options.external)
    physical = {name for name in wanted if PHYSICAL.match(name)}
    cells = {}
    for path in options.liberty:
        cells.update(read_liberty(path, wanted - physical))
    missing = sorted(wanted - physical - set(cells))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing)}")

    with open(options.out, "w") as handle:
        handle.write("// Generated by scripts/idle_power/cell_models.py from the kit's Liberty.\n")
        for name in sorted(physical):
            handle.write(f"module {name};\nendmodule\n")
        for name in sorted(cells):
            handle.write(model(cells[name]) + "\n")
    print(f"cell_models: {len(cells)} cells and {len(physical)} physical cells to {options.out}")


if __name__ == "__main__":
    main()

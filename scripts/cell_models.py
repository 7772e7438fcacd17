#!/usr/bin/env python3
"""Zero-delay Verilog models of standard cells, from their Liberty functions."""

import argparse
import gzip
import re
import sys

GROUP = re.compile(r'^\s*(cell|pin|ff|latch|statetable|bus|bundle)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_cells(path):
    """Each cell's pins, functions and state elements, by brace depth."""
    cells = {}
    cell = None
    stack = []
    with open_text(path) as text:
        for line in text:
            line = re.sub(r"/\*.*?\*/", "", line)
            match = GROUP.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                if kind == "cell":
                    cell = {"name": name, "pins": {}, "state": [], "unsupported": []}
                    cells[name] = cell
                elif cell is not None and kind == "pin":
                    cell["pins"][name] = {}
                elif cell is not None and kind in ("ff", "latch"):
                    cell["state"].append({"kind": kind, "names": [n.strip() for n in name.split(",")]})
                elif cell is not None:
                    cell["unsupported"].append(kind)
                stack.append((kind, name))
            elif "{" in line:
                stack.append(("other", ""))
            else:
                match = ATTRIBUTE.match(line)
                if match and cell is not None and stack:
                    key, value = match.group(1), match.group(2).strip()
                    kind, name = stack[-1]
                    if kind == "pin" and key in ("direction", "function"):
                        cell["pins"][name][key] = value
                    elif kind in ("ff", "latch"):
                        cell["state"][-1][key] = value
                    elif kind == "cell" and key == "clock_gating_integrated_cell":
                        cell["unsupported"].append(key)
            closing = line.count("}")
            for _ in range(closing):
                if stack:
                    kind, _name = stack.pop()
                    if kind == "cell":
                        cell = None
    return cells


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([01])\b", r"1'b\1", text)
    if re.search(r"[^\w\s~&|^()']", text):
        raise ValueError(f"unexpected operator in {function!r}")
    return text


def model(cell):
    if cell["unsupported"]:
        return None
    pins = cell["pins"]
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in pins.items() if pin.get("direction") == "output"]
    if not outputs:
        return None
    lines = [f"module {cell['name']} ("]
    ports = [f"  input  wire {name}" for name in inputs] + [f"  output wire {name}" for name in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")

    for state in cell["state"]:
        true_name, inverse_name = state["names"]
        lines.append(f"  reg {true_name};")
        lines.append(f"  wire {inverse_name} = ~{true_name};")
        if state["kind"] == "ff":
            clock = state["clocked_on"].strip()
            edge = "negedge" if clock.startswith("!") else "posedge"
            clock = clock.lstrip("!").strip()
            clear = state.get("clear")
            preset = state.get("preset")
            update = f"{true_name} <= {expression(state['next_state'])};"
            if clear or preset:
                # Clear and preset are levels, so the block also wakes on their change.
                events = " or ".join([f"{edge} {clock}"] + [expression(level) for level in (clear, preset) if level])
                branches = []
                if clear and preset:
                    both = "1'b1" if state.get("clear_preset_var1") == "H" else "1'b0"
                    branches.append(f"if (({expression(clear)}) & ({expression(preset)})) {true_name} <= {both};")
                if clear:
                    branches.append(f"if ({expression(clear)}) {true_name} <= 1'b0;")
                if preset:
                    branches.append(f"if ({expression(preset)}) {true_name} <= 1'b1;")
                lines.append(f"  always @({events}) begin")
                lines.append("    " + "\n    else ".join(branches))
                lines.append(f"    else {update}")
                lines.append("  end")
            else:
                lines.append(f"  always @({edge} {clock}) {update}")
        else:
            lines.append("  always @* begin")
            lines.append(f"    if ({expression(state['enable'])}) {true_name} = {expression(state['data_in'])};")
            lines.append("  end")

    for name in outputs:
        function = pins[name].get("function")
        if function is None:
            return None
        lines.append(f"  assign {name} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    written = 0
    skipped = []
    with open(args.output, "w") as out:
        out.write("// Generated by scripts/cell_models.py from the kit's Liberty; do not edit\n")
        out.write("`timescale 1ns/1ps\n")
        for path in args.liberty:
            for name, cell in read_cells(path).items():
                text = model(cell)
                if text is None:
                    skipped.append(name)
                    continue
                out.write(text + "\n\n")
                written += 1
    print(f"cell models: {written} written, {len(skipped)} left out ({', '.join(sorted(set(skipped))[:6])} ...)")
    if written == 0:
        sys.exit(1)


if __name__ == "__main__":
    main()

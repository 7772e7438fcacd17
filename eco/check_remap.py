#!/usr/bin/env python3
"""Check the remap table against the kit's Liberty, over all input values."""

import argparse
import glob
import gzip
import itertools
import os
import re
import sys

faults = []


def fault(text):
    faults.append(text)
    print("FAULT " + text)


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# pins with their direction and function, by cell name without the Vt suffix
def read_liberty(kit, flavour):
    cells = {}
    for path in glob.glob(os.path.join(kit, "lib", "NLDM", "asap7sc7p5t_*_%s_SS_nldm_*" % flavour)):
        with open_text(path) as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+?)\"?\s*\)", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = body[pin.end():].split("timing")[0]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", block)
                if direction:
                    pins[pin.group(1)] = (direction.group(1), function.group(1) if function else None)
            cells[re.sub(r"_ASAP7_75t_\w+$", "", match.group(1))] = pins
    return cells


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = re.sub(r"\b([A-Z]\w*)\b", lambda match: "values[%r]" % match.group(1), expression)
    return bool(eval(expression))


def read_table(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            name, rest = line.split(None, 1)
            cells = []
            for part in rest.split(";"):
                words = part.split()
                cells.append((words[0], dict(word.split("=") for word in words[1:])))
            table[name] = (number, cells)
    return table


def check_entry(name, cells, library):
    original = library[name]
    inputs = sorted(pin for pin, (direction, _) in original.items() if direction == "input")
    outputs = sorted(pin for pin, (direction, _) in original.items() if direction == "output")
    driven = {}
    for cell, pins in cells:
        if re.search(r"xp\d", cell):
            fault("%s: %s is itself banned" % (name, cell))
        if cell not in library:
            fault("%s: %s is not in the kit" % (name, cell))
            return
        if set(pins) != set(library[cell]):
            fault("%s: %s has pins %s, the entry names %s" % (name, cell, sorted(library[cell]), sorted(pins)))
            return
        for pin, net in pins.items():
            if library[cell][pin][0] == "output":
                driven[net] = (cell, pin)
    if sorted(net for net in driven if not re.match(r"^n\d+$", net)) != outputs:
        fault("%s: the entry drives %s, the cell %s" % (name, sorted(driven), outputs))
        return
    for values in itertools.product((False, True), repeat=len(inputs)):
        nets = dict(zip(inputs, values))
        for cell, pins in cells:
            local = {pin: nets[net] for pin, net in pins.items() if library[cell][pin][0] == "input"}
            for pin, net in pins.items():
                if library[cell][pin][0] == "output":
                    nets[net] = evaluate(library[cell][pin][1], local)
        for output in outputs:
            if nets[output] != evaluate(original[output][1], dict(zip(inputs, values))):
                fault("%s: %s differs for %s" % (name, output, dict(zip(inputs, map(int, values)))))
                return


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"))
    parser.add_argument("--table", action="append", required=True,
                        help="later tables replace the entries of earlier ones")
    args = parser.parse_args()

    libraries = {flavour: read_liberty(args.kit, flavour) for flavour in ("LVT", "RVT", "SLVT")}
    library = libraries["LVT"]
    table = {}
    for path in args.table:
        table.update(read_table(path))
    banned = sorted(name for name in library if re.search(r"xp\d", name) and not name.startswith("FILLER"))
    for name in banned:
        if name not in table:
            fault("%s has no entry" % name)
            continue
        check_entry(name, table[name][1], library)
        for flavour, cells in libraries.items():
            for cell, _ in table[name][1]:
                if cell not in cells:
                    fault("%s: %s has no %s twin" % (name, cell, flavour))
    swaps = sum(1 for name in banned if name in table and len(table[name][1]) == 1)
    print("check_remap: %d banned functions, %d swapped in place, %d remapped, %d faults"
          % (len(banned), swaps, len(banned) - swaps, len(faults)))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

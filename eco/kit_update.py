#!/usr/bin/env python3
"""Kit update from the installed ASAP7 kit: xp cells banned, 8% more capacitance on M1 to M7."""

import argparse
import glob
import gzip
import os
import re

SCALE = 1.08
SCALED_METALS = range(1, 8)
BANNED = re.compile(r"xp\d")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def cell_lefs(kit):
    return sorted(glob.glob(os.path.join(kit, "lef", "asap7sc7p5t_28_*_1x_*.lef")))


def liberty_cells(kit):
    names = set()
    for path in glob.glob(os.path.join(kit, "lib", "NLDM", "asap7sc7p5t_*")):
        with open_text(path) as text:
            names.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+?)\"?\s*\)", text.read(), re.M))
    return names


# cell LEFs without the banned macros, under the kit's own file names
def write_lefs(kit, out):
    banned = set()
    for path in cell_lefs(kit):
        kept = []
        skipping = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if skipping is None and len(words) >= 2 and words[0] == "MACRO" and BANNED.search(words[1]):
                    skipping = words[1]
                    banned.add(words[1])
                if skipping is None:
                    kept.append(line)
                elif len(words) >= 2 and words[0] == "END" and words[1] == skipping:
                    skipping = None
        with open(os.path.join(out, os.path.basename(path)), "w") as copy:
            copy.writelines(kept)
    return banned


def scaled(value):
    return "%.6g" % (float(value) * SCALE)


# set_layer_rc and set_wire_rc lines: capacitance of M1 to M7 and of the
# averaged signal and clock wire, which stands for those layers
def write_layer_rc(kit, out):
    lines = []
    with open(os.path.join(kit, "setRC.tcl")) as source:
        for line in source:
            layer = re.search(r"-layer\s+M(\d+)\b", line)
            wire = re.match(r"\s*set_wire_rc\b", line)
            if (layer and int(layer.group(1)) in SCALED_METALS) or wire:
                line = re.sub(r"(-capacitance\s+)(\S+)", lambda m: m.group(1) + scaled(m.group(2)), line)
            lines.append(line)
    with open(os.path.join(out, "setRC.tcl"), "w") as copy:
        copy.writelines(lines)


# Rows of a capacitance table are: spacing, coupling, fringe, resistance. The
# RESOVER tables hold resistance against width and spacing, and stay.
def write_rules(rules, out):
    lines = []
    metal = None
    table = None
    with open(rules) as source:
        for line in source:
            words = line.split()
            if len(words) >= 3 and words[0] == "Metal":
                metal = int(words[1])
                table = words[2]
            elif words[:1] == ["DIST"] or words[:2] == ["END", "DIST"] or words[:1] == ["WIDTH"]:
                pass
            elif (len(words) == 4 and metal in SCALED_METALS and table != "RESOVER"
                  and all(re.match(r"^[-+.\deE]+$", word) for word in words)):
                line = "%s %s %s %s\n" % (words[0], scaled(words[1]), scaled(words[2]), words[3])
            lines.append(line)
    with open(os.path.join(out, os.path.basename(rules)), "w") as copy:
        copy.writelines(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    banned = write_lefs(args.kit, args.out)
    banned |= {name for name in liberty_cells(args.kit) if BANNED.search(name)}
    with open(os.path.join(args.out, "banned_cells.txt"), "w") as listing:
        listing.write("".join(name + "\n" for name in sorted(banned)))

    # dont_use patterns for the layout tools, one per banned function
    functions = sorted({re.sub(r"_ASAP7_75t_\w+$", "", name) for name in banned})
    with open(os.path.join(args.out, "dont_use.txt"), "w") as listing:
        listing.write("".join(name + "_ASAP7_75t_*\n" for name in functions))

    write_layer_rc(args.kit, args.out)
    write_rules(os.path.join(args.kit, "rcx_patterns.rules"), args.out)
    print("kit update: %d banned cells (%d functions), LEFs, setRC.tcl and %s in %s"
          % (len(banned), len(functions), "rcx_patterns.rules", args.out))


if __name__ == "__main__":
    main()

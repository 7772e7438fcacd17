#!/usr/bin/env python3
"""Check the kit update against the installed kit."""

import argparse
import os
import re
import sys

SCALE = 1.08
SCALED_METALS = range(1, 8)
TOLERANCE = 2e-6
faults = []


def fault(text):
    faults.append(text)
    if len(faults) <= 20:
        print("FAULT " + text)


def same_scaled(original, updated, factor):
    original, updated = float(original), float(updated)
    return abs(updated - original * factor) <= TOLERANCE * max(abs(original * factor), 1e-30) * 10


def check_rules(original_path, updated_path):
    with open(original_path) as handle:
        original = handle.readlines()
    with open(updated_path) as handle:
        updated = handle.readlines()
    if len(original) != len(updated):
        fault("rules: %d lines against the kit's %d" % (len(updated), len(original)))
        return
    scaled = dict.fromkeys(SCALED_METALS, 0)
    metal = table = None
    for number, (before, after) in enumerate(zip(original, updated), 1):
        words, new_words = before.split(), after.split()
        if len(words) >= 3 and words[0] == "Metal":
            metal, table = int(words[1]), words[2]
        capacitance_row = (len(words) == 4 and table not in (None, "RESOVER")
                           and all(re.match(r"^[-+.\deE]+$", word) for word in words))
        if capacitance_row and metal in SCALED_METALS:
            if len(new_words) != 4:
                fault("rules line %d: %d columns, not 4" % (number, len(new_words)))
                continue
            if new_words[0] != words[0] or float(new_words[3]) != float(words[3]):
                fault("rules line %d (Metal %d %s): spacing or resistance changed" % (number, metal, table))
            for column in (1, 2):
                if not same_scaled(words[column], new_words[column], SCALE):
                    fault("rules line %d (Metal %d %s): %s is not %.2f times %s"
                          % (number, metal, table, new_words[column], SCALE, words[column]))
            if float(words[1]) or float(words[2]):
                scaled[metal] += 1
        elif before.split() != after.split():
            fault("rules line %d (Metal %s %s) changed: %r to %r"
                  % (number, metal, table, before.strip(), after.strip()))
    for metal, count in scaled.items():
        if not count:
            fault("rules: no capacitance of M%d was scaled" % metal)
    print("rules: %d capacitance rows scaled on M1 to M7 (%s)"
          % (sum(scaled.values()), ", ".join("M%d %d" % item for item in scaled.items())))


def check_layer_rc(original_path, updated_path):
    with open(original_path) as handle:
        original = handle.readlines()
    with open(updated_path) as handle:
        updated = handle.readlines()
    if len(original) != len(updated):
        fault("layer RC: %d lines against the kit's %d" % (len(updated), len(original)))
        return
    scaled = 0
    for number, (before, after) in enumerate(zip(original, updated), 1):
        layer = re.search(r"-layer\s+M(\d+)\b", before)
        wire = re.match(r"\s*set_wire_rc\b", before)
        if (layer and int(layer.group(1)) in SCALED_METALS) or wire:
            options = dict(re.findall(r"-(resistance|capacitance)\s+(\S+)", before))
            new_options = dict(re.findall(r"-(resistance|capacitance)\s+(\S+)", after))
            if re.sub(r"-capacitance\s+\S+", "", before).split() != re.sub(r"-capacitance\s+\S+", "", after).split():
                fault("layer RC line %d: more than the capacitance changed" % number)
            elif not same_scaled(options["capacitance"], new_options.get("capacitance", "nan"), SCALE):
                fault("layer RC line %d: capacitance %s is not %.2f times %s"
                      % (number, new_options.get("capacitance"), SCALE, options["capacitance"]))
            else:
                scaled += 1
        elif before.split() != after.split():
            fault("layer RC line %d changed: %r" % (number, after.strip()))
    if scaled != 9:
        fault("layer RC: %d lines scaled, not the 9 of M1 to M7 and the two wire types" % scaled)
    print("layer RC: %d capacitance values scaled" % scaled)


def macros(path):
    with open(path) as handle:
        return set(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))


def check_lefs(kit, updated, banned_path):
    with open(banned_path) as handle:
        banned = set(handle.read().split())
    for name in sorted(os.listdir(updated)):
        if not name.endswith(".lef"):
            continue
        before = macros(os.path.join(kit, "lef", name))
        after = macros(os.path.join(updated, name))
        left = sorted(cell for cell in after if re.search(r"xp\d", cell))
        if left:
            fault("%s still holds %d xp cells, such as %s" % (name, len(left), left[0]))
        if after != before - banned:
            fault("%s: %d cells other than the banned ones are missing or added"
                  % (name, len(after ^ (before - banned))))
        print("%s: %d cells, %d banned" % (name, len(after), len(before & banned)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"))
    parser.add_argument("--updated", required=True)
    parser.add_argument("--rules", help="an updated rules file other than the one in --updated")
    args = parser.parse_args()

    check_rules(os.path.join(args.kit, "rcx_patterns.rules"),
                args.rules or os.path.join(args.updated, "rcx_patterns.rules"))
    check_layer_rc(os.path.join(args.kit, "setRC.tcl"), os.path.join(args.updated, "setRC.tcl"))
    check_lefs(args.kit, args.updated, os.path.join(args.updated, "banned_cells.txt"))
    if faults:
        print("check_kit: %d faults" % len(faults))
        sys.exit(1)
    print("check_kit: clean")


if __name__ == "__main__":
    main()

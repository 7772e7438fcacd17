#!/usr/bin/env python3
"""Threshold flavour mix of the placed standard cells of one level, and banned cells."""

import argparse
import fnmatch
import os
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);?\s*$")


CHECK = ["vt_share"]


def fail(text):
    print(f"FAIL {' '.join(CHECK)}: {text}")
    sys.exit(1)


def def_instances(path):
    """(master, placed) for every component of a DEF."""
    instances = []
    inside = False
    pending = ""
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += line.strip() + " "
            if not pending.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(pending)
            if not match:
                fail(f"{path}: unparsed component: {pending.strip()}")
            placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\b", match.group(3)) is not None
            instances.append((match.group(2), placed))
            pending = ""
    if not inside:
        fail(f"{path} has no COMPONENTS section")
    return instances


def verilog_instances(path):
    """(master, True) for every cell instance of a flat netlist."""
    with open(path) as text:
        body = text.read()
    masters = re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fake\w+|prs_engine)\s+\S+\s*\(", body, re.M)
    if not masters:
        fail(f"{path} has no cell instances")
    return [(master, True) for master in masters]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="DEF of the placed or final level, or its netlist")
    parser.add_argument("--limit-pct", type=float, default=35.0)
    parser.add_argument("--banned", default="", help="patterns of banned cells")
    parser.add_argument("--level", default="", help="name of the level in the verdict")
    args = parser.parse_args()

    name = f"{args.level} ({os.path.basename(args.design)})" if args.level else os.path.basename(args.design)
    CHECK.append(name)
    if not os.path.isfile(args.design):
        fail(f"missing input {args.design}")
    if args.design.endswith(".def"):
        instances = def_instances(args.design)
    else:
        instances = verilog_instances(args.design)

    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    unplaced = 0
    banned = {}
    for master, placed in instances:
        for pattern in args.banned.split():
            if fnmatch.fnmatchcase(master, pattern):
                banned[master] = banned.get(master, 0) + 1
        flavour = re.match(r".*_ASAP7_75t_(L|R|SL)$", master)
        if not flavour:
            continue
        if master.startswith(PHYSICAL):
            continue
        if not placed:
            unplaced += 1
            continue
        counts[FLAVOURS[flavour.group(1)]] += 1

    cells = sum(counts.values())
    if cells == 0:
        fail(f"no standard cells in {args.design}")
    share = {flavour: 100.0 * count / cells for flavour, count in counts.items()}
    figure = (f"SLVT {share['SLVT']:.1f}% of {cells} cells (limit {args.limit_pct:.0f}%), "
              f"LVT {share['LVT']:.1f}%, RVT {share['RVT']:.1f}%")
    if banned:
        largest = sorted(banned.items(), key=lambda item: -item[1])[:4]
        figure += (f", {sum(banned.values())} banned instances of {len(banned)} cells matching {args.banned} ("
                   + ", ".join(f"{count} {master}" for master, count in largest) + (" ..." if len(banned) > 4 else "")
                   + ")")
    else:
        figure += f", no cell matches {args.banned or 'the empty list'}"
    if unplaced:
        fail(f"{unplaced} standard cells are not placed; {figure}")
    if share["SLVT"] > args.limit_pct or banned:
        fail(figure)
    print(f"PASS vt_share {name}: {figure}")


if __name__ == "__main__":
    main()

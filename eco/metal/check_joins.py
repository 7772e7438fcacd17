#!/usr/bin/env python3
"""Each tapped net one piece in the extracted parasitics; a tap that extraction
does not join goes on the list of windows to avoid."""

import argparse
import re
import sys


def pieces(spef, names):
    """For each named net, the pins that its resistors do not reach from the first."""
    text = open(spef).read()
    name_map = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*PORTS")[0].split("*NAME_MAP", 1)[-1], re.M))
    wanted = {index: name for index, name in name_map.items() if name in names}
    apart = {}
    for block in re.split(r"(?m)^\*D_NET ", text)[1:]:
        index = block.split()[0]
        if index not in wanted:
            continue
        pins = re.findall(r"^\*[IP] (\S+)", block.split("*CAP")[0], re.M)
        links = {}
        resistors = block.split("*RES", 1)[1].split("*END")[0] if "*RES" in block else ""
        for line in resistors.splitlines():
            fields = line.split()
            if len(fields) >= 3:
                links.setdefault(fields[1], set()).add(fields[2])
                links.setdefault(fields[2], set()).add(fields[1])
        if not pins:
            continue
        seen = {pins[0]}
        stack = [pins[0]]
        while stack:
            for other in links.get(stack.pop(), ()):
                if other not in seen:
                    seen.add(other)
                    stack.append(other)
        lost = [pin for pin in pins if pin not in seen]
        if lost:
            apart[wanted[index]] = lost
    return apart


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--taps", required=True, help="tap nets, the nets they join and their windows")
    parser.add_argument("--avoid", required=True)
    args = parser.parse_args()

    taps = [line.split() for line in open(args.taps) if line.strip()]
    apart = pieces(args.spef, {fields[1] for fields in taps})
    if not apart:
        print(f"check_joins: {len(taps)} tapped nets each in one piece")
        return
    with open(args.avoid, "a") as handle:
        for fields in taps:
            if fields[1] in apart:
                handle.write(" ".join(fields[1:]) + "\n")
    name, lost = next(iter(apart.items()))
    print(f"check_joins: {len(apart)} tapped nets in more than one piece, such as {name} "
          f"({len(lost)} pins apart); their taps move")
    sys.exit(3)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Bad input for the scan shift check: a netlist with the scan inputs of two flops swapped."""

import re
import sys

netlist, record, chain, first, second, output = sys.argv[1:7]
chain, first, second = int(chain), int(first), int(second)

flops = []
current = None
for line in open(record):
    words = line.split()
    if words and words[0] == "chain":
        current = int(words[1])
    elif line.startswith(" ") and current == chain:
        flops.append(words[0].replace("\\[", "[").replace("\\]", "]"))
names = [flops[first], flops[second]]

text = open(netlist).read()
links = []
for name in names:
    block = re.search(re.escape("\\" + name) + r"\s+\((.*?)\);", text, re.S)
    if not block:
        sys.exit(f"swap_scan_links: no instance {name} in {netlist}")
    scan_input = re.search(r"\.SI\(([^)]*)\)", block.group(0))
    links.append((block, scan_input.group(1)))

# replace from the end of the file, so that the earlier match keeps its offsets
for (block, net), (_other, other_net) in sorted(zip(links, reversed(links)), key=lambda pair: -pair[0][0].start()):
    swapped = block.group(0).replace(f".SI({net})", f".SI({other_net})")
    text = text[:block.start()] + swapped + text[block.end():]
open(output, "w").write(text)
print(f"swap_scan_links: SI of {names[0]} and {names[1]} (chain {chain}, flops {first} and {second}) swapped")

#!/usr/bin/env python3
"""Two abstracts alike but for the order of their pins and shapes."""

import re
import sys


def canonical(path):
    """The macro's header lines, and each pin or blockage as its own lines
    with every shape tagged by its layer, in sorted order."""
    text = open(path).read()
    blocks = re.split(r"(?m)^(?=\s*(?:PIN|OBS)\b)", text)
    head = [line.strip() for line in blocks[0].splitlines() if line.strip()]
    parts = []
    for block in blocks[1:]:
        lines = [line.strip() for line in block.splitlines() if line.strip()]
        layer = None
        tagged = []
        for line in lines[1:]:
            if line.startswith("LAYER"):
                layer = line
            elif line.startswith(("RECT", "POLYGON", "VIA")):
                tagged.append(f"{layer} {line}")
            elif not line.startswith(("END LIBRARY", "END ")) or line.split()[1:] == lines[0].split()[1:2]:
                tagged.append(line)
        parts.append(lines[0] + "\n" + "\n".join(sorted(tagged)))
    return head, sorted(parts)


first = canonical(sys.argv[1])
second = canonical(sys.argv[2])
if first != second:
    differing = sorted(set(first[1]) ^ set(second[1]))
    where = differing[0].splitlines()[0] if differing else "the macro header"
    sys.exit(f"same_lef: {sys.argv[1]} and {sys.argv[2]} differ in {len(differing)} pin or blockage blocks, "
             f"such as {where}")
print(f"same_lef: {sys.argv[1]} and {sys.argv[2]} hold the same pins and blockages")

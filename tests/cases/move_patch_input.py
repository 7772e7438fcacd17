#!/usr/bin/env python3
"""A synthesized metal patch with the first gate input on a port moved to another port."""

import re
import sys

text = open(sys.argv[1]).read()
ports = sorted(set(re.findall(r"\.\w+\(\s*(in_\d+)\s*\)", text)))
if len(ports) < 2:
    sys.exit("move_patch_input: the patch reads fewer than two ports")
first = re.search(r"\.\w+\(\s*(in_\d+)\s*\)", text)
other = next(port for port in ports if port != first.group(1))
moved = text[:first.start(1)] + other + text[first.end(1):]
open(sys.argv[2], "w").write(moved)

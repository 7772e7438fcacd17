#!/usr/bin/env python3
"""Functional patch of a routed level, found against the revised netlist and placed on spare gates."""

import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict

WORDS = 128
WIDTH = 64 * WORDS
MASK = (1 << WIDTH) - 1


# Liberty functions

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("timing", 1)[0].split("internal_power", 1)[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^&|']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(text)
            return postfix(node)
        if token in ("0", "1"):
            return ("const", int(token))
        return postfix(("var", token))

    def postfix(node):
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() == "(" or peek() == "!" or re.match(r"\w", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor())
        return node

    result = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function '{text}'")
    return result


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return MASK if node[1] else 0
    if kind == "not":
        return ~evaluate(node[1], values) & MASK
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# connectivity dumps

class Netlist:
    def __init__(self, path):
        self.ports = []
        self.levels = {}
        self.layer_sets = {}
        self.insts = {}
        self.order = []
        current = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if fields[0] == "T":
                    self.ports.append((fields[1], fields[2], fields[3]))
                elif fields[0] == "I":
                    current = {"master": fields[2], "kind": fields[3], "x": float(fields[4]),
                               "y": float(fields[5]), "dont_touch": fields[6] == "1", "pins": {}}
                    self.insts[fields[1]] = current
                    self.order.append(fields[1])
                elif fields[0] == "N":
                    self.levels[fields[1]] = int(fields[2])
                    self.layer_sets[fields[1]] = {int(level) for level in fields[3].split(",")}
                elif fields[0] == "P":
                    current["pins"][fields[1]] = (fields[2], None if fields[3] == "-" else fields[3])
                else:
                    sys.exit(f"find_patch: {path}:{number}: unknown line")

    def drivers(self):
        driver = {}
        for name, inst in self.insts.items():
            for pin, (direction, net) in inst["pins"].items():
                if net is not None and direction == "OUTPUT":
                    driver[net] = (name, pin)
        for port, direction, net in self.ports:
            if direction == "INPUT":
                driver[net] = ("<port>", port)
        return driver


def simulate(netlist, library, seed_values, constants):
    """Values of every net; seed_values gives cut points by key."""
    values = {}
    driver = netlist.drivers()
    for port, direction, net in netlist.ports:
        if direction == "INPUT":
            values[net] = constants.get(port, seed_values(("port", port)))
    functions = {}
    for name, inst in netlist.insts.items():
        cell = library.get(inst["master"])
        if cell is None or cell["sequential"] or inst["kind"] == "block":
            for pin, (direction, net) in inst["pins"].items():
                if direction == "OUTPUT" and net is not None:
                    values[net] = seed_values(("pin", name, pin))
            continue
        for pin, (direction, net) in inst["pins"].items():
            if direction == "OUTPUT" and net is not None:
                function = cell["pins"].get(pin, ("", None))[1]
                if function is None:
                    raise SystemExit(f"find_patch: no function for {inst['master']}/{pin}")
                functions[net] = (name, parse_function(function))

    sys.setrecursionlimit(100000)

    def value(net):
        if net in values:
            return values[net]
        if net not in functions:
            values[net] = 0
            return 0
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            name, function = functions[top]
            pins = netlist.insts[name]["pins"]
            missing = [pins[p][1] for p in variables(function)
                       if pins[p][1] is not None and pins[p][1] not in values and pins[p][1] in functions]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: values.get(pins[p][1], 0) if pins[p][1] is not None else 0 for p in variables(function)}
            values[top] = evaluate(function, inputs)
            stack.pop()
        return values[net]

    for net in list(functions):
        value(net)
    return values, functions, driver


def variables(node, found=None):
    if found is None:
        found = []
    if node[0] == "var":
        if node[1] not in found:
            found.append(node[1])
    elif node[0] != "const":
        for child in node[1:]:
            variables(child, found)
    return found


def observed(netlist, library, values):
    """Values at register, macro and output pins, by name."""
    points = {}
    for name, inst in netlist.insts.items():
        cell = library.get(inst["master"])
        if cell is not None and not cell["sequential"] and inst["kind"] != "block":
            continue
        for pin, (direction, net) in inst["pins"].items():
            if direction == "INPUT" and net is not None and pin.upper() != "CLK":
                points[("pin", name, pin)] = values.get(net, 0)
    for port, direction, net in netlist.ports:
        if direction == "OUTPUT":
            points[("port", port)] = values.get(net, 0)
    return points


# the patch logic as an AND-inverter graph

class Graph:
    def __init__(self, patched, functions, sources):
        self.patched = patched
        self.functions = functions
        self.sources = sources      # patched net -> (base net, inverted)
        self.nodes = {}             # structural hashing of AND nodes

    # AIG literals: ("leaf", base net) or ("and", a, b); polarity in a pair
    def literal(self, net):
        if net in self.sources:
            base, inverted = self.sources[net]
            return (("leaf", base), inverted)
        name, function = self.functions[net]
        pins = self.patched.insts[name]["pins"]
        return self.expression(function, pins)

    def expression(self, node, pins):
        kind = node[0]
        if kind == "var":
            return self.literal(pins[node[1]][1])
        if kind == "const":
            return (("const",), node[1] == 1)
        if kind == "not":
            inner, polarity = self.expression(node[1], pins)
            return (inner, not polarity)
        left = self.expression(node[1], pins)
        right = self.expression(node[2], pins)
        if kind == "and":
            return self.conjunction(left, right)
        if kind == "or":
            node, polarity = self.conjunction((left[0], not left[1]), (right[0], not right[1]))
            return (node, not polarity)
        # a ^ b = !( !(a & !b) & !(!a & b) )
        first = self.conjunction(left, (right[0], not right[1]))
        second = self.conjunction((left[0], not left[1]), right)
        node, polarity = self.conjunction((first[0], not first[1]), (second[0], not second[1]))
        return (node, not polarity)

    def conjunction(self, left, right):
        key = tuple(sorted([left, right], key=repr))
        if key not in self.nodes:
            self.nodes[key] = ("and", key[0], key[1])
        return (self.nodes[key], False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="connectivity of the routed level")
    parser.add_argument("--patched", required=True, help="connectivity of the patched RTL's netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1 held in functional mode")
    parser.add_argument("--inserted", action="append", default=[],
                        help="output port pattern that layout added (scan), not compared")
    parser.add_argument("--verilog", required=True, help="patch logic to write, for synthesis")
    parser.add_argument("--mapped", help="the patch logic synthesized onto the spare cells")
    parser.add_argument("--sdc", required=True, help="timing of the patch logic, to write for synthesis")
    parser.add_argument("--wire-margin", type=float, default=20, help="ps kept for the last wire into the register")
    parser.add_argument("--critical-slack", type=float, default=200,
                        help="ps of setup slack under which a base net's added wire weighs eight times")
    parser.add_argument("--delay-factor", type=float, default=6.0,
                        help="a spare's delay with its wires over its library delay")
    parser.add_argument("--edit", help="edit script to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--arrivals", required=True, help="latest arrival and slack at each base net, in ps")
    parser.add_argument("--top-level", type=int, default=99,
                        help="highest routing level that a base net feeding the patch may use")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    arrivals = {}
    slacks = {}
    for line in open(args.arrivals):
        fields = line.split()
        arrivals[fields[1]] = float(fields[2])
        slacks[fields[1]] = float(fields[3]) if fields[3] not in ("INF", "") else 1e9
    base = Netlist(args.base)
    patched = Netlist(args.patched)
    constants = {}
    for entry in args.constant:
        port, value = entry.split("=")
        constants[port] = MASK if value == "1" else 0

    generator = random.Random(args.seed)
    seeds = {}

    def seed_values(key):
        if key not in seeds:
            seeds[key] = generator.getrandbits(WIDTH)
        return seeds[key]

    base_values, base_functions, base_driver = simulate(base, library, seed_values, constants)
    patched_values, patched_functions, _ = simulate(patched, library, seed_values, constants)
    base_points = observed(base, library, base_values)

    # a second draw, on which a rectification must hold too
    check_generator = random.Random(args.seed + 1)
    check_seeds = {}

    def check_values(key):
        if key not in check_seeds:
            check_seeds[key] = check_generator.getrandbits(WIDTH)
        return check_seeds[key]

    check_base, _, _ = simulate(base, library, check_values, constants)
    check_patched, _, _ = simulate(patched, library, check_values, constants)
    patched_points = observed(patched, library, patched_values)

    report = open(args.report, "w")
    for key in list(patched_points):
        if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.inserted):
            del patched_points[key]
    changed = sorted(key for key in patched_points if key in base_points and base_points[key] != patched_points[key])
    missing = sorted(key for key in patched_points if key not in base_points and key[0] == "pin")
    # scan pins and hold padding exist only in the base; a patched register pin
    # that the base lacks is named, since it cannot be compared
    for key in missing:
        report.write(f"not in the base: {'/'.join(key[1:])}\n")
    if not changed:
        sys.exit("find_patch: the patched netlist differs from the base at no register, macro or output pin")
    for key in changed:
        old_net = base.insts[key[1]]["pins"][key[2]][1] if key[0] == "pin" else None
        level = base.levels.get(old_net, 0)
        report.write(f"changed: {'/'.join(key[1:])} (its net {old_net} routed up to level {level})\n")
        if level > args.top_level:
            sys.exit(f"find_patch: the net of {'/'.join(key[1:])} is routed above level {args.top_level}")

    # base nets by value, free spares' tie nets left out
    spare_nets = set()
    for name, inst in base.insts.items():
        if name.startswith("spare_"):
            for direction, net in inst["pins"].values():
                if net is not None:
                    spare_nets.add(net)
    by_value = {}
    for net, value in base_values.items():
        if net in spare_nets or value in (0, MASK):
            continue
        by_value.setdefault(value, []).append(net)

    # The patched cone behind each changed pin, back to nets the base carries;
    # of several base nets, the one whose driver is nearest the changed pin
    sources = {}
    region = set()

    # A net routed above the layers that the patch may change is tapped, not
    # routed again, so that its wires stay; a net below them is preferred.
    # Of equal nets, the earliest and nearest, counting 2 ps a micron.
    def distance(net, anchor):
        name = base_driver.get(net, ("<port>", ""))[0]
        if name == "<port>":
            return 1e9
        inst = base.insts[name]
        high = 1e6 if base.levels.get(net, 0) > args.top_level else 0
        return high + arrivals.get(net, 1e4) + 2 * (abs(inst["x"] - anchor[0]) + abs(inst["y"] - anchor[1]))

    # Rectification first: the new value as the old one with bits set by U
    # and cleared by D, each a product or a sum of products of base nets.
    # Where no such cover is found, the patched cone behind the pin is taken.
    # The narrowing product takes only the changed registers' old data nets,
    # and the sum only nets of the revised netlist: a base net picked for
    # its values alone fitted the random draw by chance (Base 5's first
    # engine patch was wrong on 6 to 15 draws in 1,024).
    literals = []
    for key in changed:
        if key[0] == "pin":
            net = base.insts[key[1]]["pins"][key[2]][1]
            literals.append((base_values[net], [net], False))
            literals.append((~base_values[net] & MASK, [net], True))

    def pick(candidates, score, anchor):
        best = None
        for value, nets, inverted in candidates:
            key = score(value)
            if key is None:
                continue
            if best is None or key < best[0]:
                best = (key, value, nets, inverted)
        if best is None:
            return None
        _, value, nets, inverted = best
        return (value, min(nets, key=lambda candidate: distance(candidate, anchor)), inverted)

    def narrowing(target, forbidden, anchor, most):
        """Product of at most the given number of nets that hold wherever the
        target does, as narrow as they go."""
        supersets = [entry for entry in literals if entry[0] & target == target]
        current = MASK
        terms = []
        while current & forbidden and len(terms) < most:
            left = bin(current & forbidden).count("1")
            choice = pick(supersets, lambda value: (bin(current & value & forbidden).count("1"))
                          if bin(current & value & forbidden).count("1") < left else None, anchor)
            if choice is None:
                break
            terms.append(choice)
            current &= choice[0]
        return current, terms

    def cone(net, anchor, apply):
        """Patched gates behind net back to nets the base carries; their count."""
        seen = set()
        found = {}
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current in sources or current in region:
                continue
            value = patched_values.get(current, 0)
            match = None
            for inverted, wanted in ((False, value), (True, ~value & MASK)):
                if wanted in by_value:
                    match = (min(by_value[wanted], key=lambda candidate: distance(candidate, anchor)), inverted)
                    break
            if match is not None:
                found[current] = match
                continue
            if current not in patched_functions:
                return None
            seen.add(current)
            name, function = patched_functions[current]
            for pin in variables(function):
                input_net = patched.insts[name]["pins"][pin][1]
                if input_net is not None:
                    stack.append(input_net)
        if apply:
            sources.update(found)
            region.update(seen)
        return len(seen)

    covers = {}

    def cover(target, forbidden, anchor):
        """Nets that give 1 on the target and 0 on the forbidden values:
        a product that narrows to the target, and with it a sum of nets that
        are 0 on every forbidden value left inside the product."""
        if target == 0:
            return ("const0",)
        if target in covers:
            value, tree = covers[target]
            if value & forbidden == 0:
                return tree
        # the fewest old data nets in the product first, since they are late
        for most in range(5):
            found = cover_with(target, forbidden, anchor, most)
            if found is not None:
                return found
        return None

    def cover_with(target, forbidden, anchor, most):
        current, terms = narrowing(target, forbidden, anchor, most)
        if len(terms) < most and most:
            return None
        tree = ("and", [("lit",) + entry[1:] for entry in terms])
        value = current
        if current & forbidden:
            inside = current & forbidden
            residual = target
            sums = []
            while residual:
                if len(sums) == 6:
                    return None
                # a net of the patched netlist, built from its cone: one that
                # covers all that is left first, then the smallest cone
                choice = None
                best = None
                for net, value in patched_values.items():
                    for inverted, candidate in ((False, value), (True, ~value & MASK)):
                        if candidate & inside == 0 and candidate & residual:
                            size = cone(net, anchor, False)
                            if size is None:
                                continue
                            key = (candidate & residual != residual, size, -bin(candidate & residual).count("1"))
                            if best is None or key < best[0]:
                                best = (key, net, inverted, candidate)
                if best is not None:
                    choice = (best[3], ("pnet", best[1], best[2]), None)
                if choice is None:
                    return None
                sums.append(choice)
                residual &= ~choice[0]
            union = 0
            for entry in sums:
                union |= entry[0]
            tree = ("and", tree[1] + [("or", [entry[1] if entry[2] is None else ("lit",) + entry[1:]
                                               for entry in sums])])
            value = current & union
            for entry in sums:
                cone(entry[1][1], anchor, True)
                report.write(f"cover: patched net {entry[1][1]}\n")
        covers[target] = (value, tree)
        return tree

    def evaluate_tree(tree, base_draw, patched_draw):
        kind = tree[0]
        if kind == "const0":
            return 0
        if kind in ("lit", "pnet"):
            value = (base_draw if kind == "lit" else patched_draw)[tree[1]]
            return ~value & MASK if tree[2] else value
        values = [evaluate_tree(child, base_draw, patched_draw) for child in tree[1]]
        result = MASK if kind == "and" else 0
        for value in values:
            result = result & value if kind == "and" else result | value
        return result

    outputs = []
    rectified = {}
    for key in changed:
        if key[0] != "pin":
            sys.exit(f"find_patch: output port {key[1]} changed; a port is not patched on spares")
        inst = base.insts[key[1]]
        anchor = (inst["x"], inst["y"])
        old_net = base.insts[key[1]]["pins"][key[2]][1]
        old = base_values[old_net]
        new = patched_points[key]
        raised = cover(new & ~old & MASK, ~new & MASK, anchor)
        cleared = cover(old & ~new & MASK, old & new, anchor)
        if raised is not None and cleared is not None:
            for base_draw, patched_draw in ((base_values, patched_values), (check_base, check_patched)):
                up = evaluate_tree(raised, base_draw, patched_draw)
                down = evaluate_tree(cleared, base_draw, patched_draw)
                wanted = patched_draw[patched.insts[key[1]]["pins"][key[2]][1]]
                if ((base_draw[old_net] & ~down) | up) & MASK != wanted:
                    report.write(f"rectification of {'/'.join(key[1:])} fails on a draw, the cone stands in\n")
                    raised = cleared = None
                    break
        if raised is not None and cleared is not None:
            rectified[key] = (old_net, raised, cleared)
            report.write(f"rectified: {'/'.join(key[1:])}: set by {raised}, cleared by {cleared}\n")
            outputs.append((key, None, anchor))
            continue

        net = patched.insts[key[1]]["pins"][key[2]][1]
        stack = [net]
        while stack:
            current = stack.pop()
            if current in sources or current in region:
                continue
            value = patched_values.get(current, 0)
            for inverted, wanted in ((False, value), (True, ~value & MASK)):
                if wanted in by_value:
                    best = min(by_value[wanted], key=lambda candidate: distance(candidate, anchor))
                    sources[current] = (best, inverted)
                    break
            if current in sources:
                continue
            if current not in patched_functions:
                sys.exit(f"find_patch: {current} is a cut point of the patched netlist with no base net")
            region.add(current)
            name, function = patched_functions[current]
            for pin in variables(function):
                input_net = patched.insts[name]["pins"][pin][1]
                if input_net is not None:
                    stack.append(input_net)
        outputs.append((key, net, anchor))

    mapper = Graph(patched, patched_functions, sources)

    def tree_literal(tree):
        kind = tree[0]
        if kind == "lit":
            return (("leaf", tree[1]), tree[2])
        if kind == "pnet":
            node, polarity = mapper.literal(tree[1])
            return (node, polarity != tree[2])
        literal = None
        for child in tree[1]:
            part = tree_literal(child)
            if literal is None:
                literal = part
            elif kind == "and":
                literal = mapper.conjunction(literal, part)
            else:
                node, polarity = mapper.conjunction((literal[0], not literal[1]), (part[0], not part[1]))
                literal = (node, not polarity)
        return literal

    targets = []
    for key, net, anchor in outputs:
        if key in rectified:
            old_net, raised, cleared = rectified[key]
            literal = (("leaf", old_net), False)
            if cleared != ("const0",):
                down = tree_literal(cleared)
                literal = mapper.conjunction(literal, (down[0], not down[1]))
            if raised != ("const0",):
                up = tree_literal(raised)
                node, polarity = mapper.conjunction((literal[0], not literal[1]), (up[0], not up[1]))
                literal = (node, not polarity)
        else:
            literal = mapper.literal(net)
        targets.append((key, literal, anchor))

    report.write(f"patched cone: {len(region)} nets, {len(sources)} base nets feed it\n")
    for net, (source, inverted) in sorted(sources.items()):
        report.write(f"source: {'!' if inverted else ''}{source}\n")

    # the patch logic as a module for synthesis onto the spare cells
    inputs = {}
    wires = {}
    lines = []

    def term(literal):
        node, inverted = literal
        if node[0] == "const":
            return "1'b0" if not inverted else "1'b1"
        if node[0] == "leaf":
            name = inputs.setdefault(node[1], f"in_{len(inputs)}")
        else:
            if node not in wires:
                left = term(node[1])
                right = term(node[2])
                wires[node] = f"and_{len(wires)}"
                lines.append(f"  assign {wires[node]} = {left} & {right};")
            name = wires[node]
        return f"~{name}" if inverted else name

    outputs_verilog = []
    for index, (key, literal, anchor) in enumerate(targets):
        outputs_verilog.append(f"  assign out_{index} = {term(literal)};")
    with open(args.verilog, "w") as handle:
        handle.write("// generated by eco/metal/find_patch.py\n")
        ports = [f"input {name}" for name in inputs.values()] + [f"output out_{index}" for index in range(len(targets))]
        handle.write("module metal_patch (\n  " + ",\n  ".join(ports) + "\n);\n")
        for node, name in wires.items():
            handle.write(f"  wire {name};\n")
        handle.write("\n".join(lines + outputs_verilog) + "\nendmodule\n")
    # Timing for synthesis: each input at its net's arrival, each output due
    # when its register's old data net is, with that net's slack, less a
    # margin for the spares' wires.
    required = []
    for key, literal, anchor in targets:
        old_net = base.insts[key[1]]["pins"][key[2]][1]
        required.append(arrivals[old_net] + slacks[old_net] - args.wire_margin)
    # Spares drive at x1 over wires between groups, so a gate takes some
    # delay_factor times its library delay: every time is divided by it.
    factor = args.delay_factor
    period = max(required) / factor
    with open(args.sdc, "w") as handle:
        handle.write("# generated by eco/metal/find_patch.py\n")
        handle.write(f"create_clock -name patch_clock -period {period:.1f}\n")
        for net, name in inputs.items():
            handle.write(f"set_input_delay -clock patch_clock {arrivals.get(net, 0) / factor:.1f} [get_ports {name}]\n")
        for index, due in enumerate(required):
            handle.write(f"set_output_delay -clock patch_clock {period - due / factor:.1f} [get_ports out_{index}]\n")
    report.write(f"patch logic: {len(inputs)} base nets in, {len(wires)} two-input ANDs, {len(targets)} outputs, "
                 f"due at {', '.join(f'{due:.0f}' for due in required)} ps\n")
    if args.mapped is None:
        report.close()
        print(f"find_patch: {len(changed)} changed pins, patch logic written to {args.verilog}")
        return

    # the synthesized patch, its ports by name
    port_net = {name: net for net, name in inputs.items()}
    for index, (key, literal, anchor) in enumerate(targets):
        port_net[f"out_{index}"] = None
    text = open(args.mapped).read()
    gates = []
    for match in re.finditer(r"\b(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^)\s]*)\s*\)", match.group(3)))
        gates.append((match.group(1), match.group(2), pins))
    for assign in re.finditer(r"assign\s+(\S+)\s*=\s*(\S+);", text):
        sys.exit(f"find_patch: the synthesized patch has an assign ({assign.group(0)}), which no spare can give")
    if not gates:
        sys.exit(f"find_patch: no cells in {args.mapped}")

    def netname(port):
        if port in port_net and port_net[port] is not None:
            return port_net[port]
        return f"metal_eco_{port.strip(chr(92)).strip('_')}"

    target_of = {f"out_{index}": key for index, (key, literal, anchor) in enumerate(targets)}
    output_of = {}
    driver_gate = {}
    for master, name, pins in gates:
        cell = library[master]
        for pin, net in pins.items():
            if cell["pins"][pin][0] == "output":
                output_of[name] = (pin, net)
                driver_gate[net] = name

    # free spares of each kind; each gate, outputs first, on the free spare
    # nearest the pins it serves
    free = defaultdict(list)
    for name, inst in base.insts.items():
        if not name.startswith("spare_") or inst["master"].startswith("TIE"):
            continue
        output = [net for direction, net in inst["pins"].values() if direction == "OUTPUT"]
        if output and output[0] is None:
            free[inst["master"]].append(name)
    placed = {}

    def location(net):
        if net in target_of:
            inst = base.insts[target_of[net][1]]
            return (inst["x"], inst["y"])
        if net in driver_gate:
            return placed.get(driver_gate[net])
        if net in port_net and port_net[net] is not None:
            # a tapped net is joined near the gate, wherever its driver is
            if base.levels.get(port_net[net], 0) > args.top_level:
                return None
            name = base_driver.get(port_net[net], ("<port>", ""))[0]
            if name != "<port>":
                return (base.insts[name]["x"], base.insts[name]["y"])
        return None

    loads = defaultdict(list)
    for master, name, pins in gates:
        for pin, net in pins.items():
            if library[master]["pins"][pin][0] != "output":
                loads[net].append(name)
    order = []
    done = set()

    def visit(name):
        if name in done:
            return
        done.add(name)
        net = output_of[name][1]
        for load in loads.get(net, []):
            visit(load)
        order.append(name)

    for master, name, pins in gates:
        visit(name)
    order.reverse()
    masters = {name: master for master, name, pins in gates}
    pins_of = {name: pins for master, name, pins in gates}
    # from the registers back, so that the last gates before them, on the
    # latest paths, take the spares nearest them
    assignments = {}
    for name in reversed(order):
        # the register it serves counts three times, so that a patch stays
        # in the groups round its registers
        points = []
        net = output_of[name][1]
        if net in target_of:
            points += [location(net)] * 3
        for load in loads.get(net, []):
            points.append(placed.get(load))
        for pin, input_net in pins_of[name].items():
            if pin != output_of[name][0]:
                points.append(location(input_net))
        points = [point for point in points if point is not None]
        anchor = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
            if points else targets[0][2]
        kind = masters[name]
        if not free[kind]:
            sys.exit(f"find_patch: no free {kind} spare left for a patch of {len(gates)} gates")
        choice = min(free[kind], key=lambda spare: (abs(base.insts[spare]["x"] - anchor[0])
                                                   + abs(base.insts[spare]["y"] - anchor[1]), spare))
        free[kind].remove(choice)
        assignments[name] = choice
        placed[name] = (base.insts[choice]["x"], base.insts[choice]["y"])

    # Then moves and swaps among spares of a kind while the patch's wire
    # shrinks: each net's half perimeter over its gates and register, and
    # for a base net the distance to its nearest pin, which the tap or route
    # reaches. Nets into a register count three times, and base nets with
    # little setup slack eight times.
    pins_by_net = defaultdict(list)
    for inst_name, inst in base.insts.items():
        for direction, net in inst["pins"].values():
            if net is not None:
                pins_by_net[net].append((inst["x"], inst["y"]))
    patch_nets = defaultdict(list)
    for name in order:
        for pin, net in pins_of[name].items():
            patch_nets[net].append(name)

    def net_cost(net):
        points = [placed[name] for name in patch_nets[net]]
        weight = 1
        if net in target_of:
            inst = base.insts[target_of[net][1]]
            points.append((inst["x"], inst["y"]))
            weight = 3
        cost = (max(p[0] for p in points) - min(p[0] for p in points)
                + max(p[1] for p in points) - min(p[1] for p in points)) * weight
        if net in port_net and port_net[net] is not None:
            # a wire added to a base net on a late path costs its own delay
            base_net = port_net[net]
            base_pins = pins_by_net.get(base_net, [])
            critical = 8 if slacks.get(base_net, 1e9) < args.critical_slack else 1
            for name in patch_nets[net]:
                x, y = placed[name]
                cost += critical * min((abs(px - x) + abs(py - y) for px, py in base_pins), default=0)
        return cost

    def gate_cost(name):
        return sum(net_cost(net) for net in set(pins_of[name].values()))

    for sweep in range(20):
        moved = 0
        for name in order:
            kind = masters[name]
            here = placed[name]
            best = (gate_cost(name), None)
            candidates = [("free", spare) for spare in free[kind]] + \
                [("swap", other) for other in order if other != name and masters[other] == kind]
            for how, other in candidates:
                there = (base.insts[other]["x"], base.insts[other]["y"]) if how == "free" else placed[other]
                if abs(there[0] - here[0]) + abs(there[1] - here[1]) > 60:
                    continue
                if how == "free":
                    placed[name] = there
                    cost = gate_cost(name)
                else:
                    before = gate_cost(other)
                    placed[name], placed[other] = there, here
                    cost = gate_cost(name) + gate_cost(other) - before
                    placed[other] = there
                placed[name] = here
                if cost < best[0] - 1e-6:
                    best = (cost, (how, other))
            if best[1] is None:
                continue
            how, other = best[1]
            if how == "free":
                free[kind].remove(other)
                free[kind].append(assignments[name])
                assignments[name] = other
                placed[name] = (base.insts[other]["x"], base.insts[other]["y"])
            else:
                assignments[name], assignments[other] = assignments[other], assignments[name]
                placed[name], placed[other] = placed[other], placed[name]
            moved += 1
        if not moved:
            break
    total = sum(net_cost(net) for net in patch_nets)
    report.write(f"placement: {total:.0f} um of weighted wire after {sweep + 1} sweeps\n")

    # edit script: new nets, spare pins, then the changed pins
    def edit_net(net):
        if net in target_of:
            return netname(net)
        return netname(net)

    new_nets = sorted({netname(output_of[name][1]) for name in order if output_of[name][1] not in port_net
                       or port_net[output_of[name][1]] is None})
    old_nets = {base.insts[key[1]]["pins"][key[2]][1] for key in target_of.values()}

    def tapped(net):
        """A base net with wires on a held layer keeps them and is tapped;
        the rest are routed again whole, the changed registers' old data nets
        among them, which lose a pin. Taps that the open tools' DEF reader
        left in two pieces made every other base net a poor tap."""
        if net in old_nets or net not in base.levels:
            return False
        return base.levels[net] > args.top_level
    with open(args.edit, "w") as handle:
        handle.write("# generated by eco/metal/find_patch.py\n")
        for net in new_nets:
            handle.write(f"metal_net {{{net}}}\n")
        for name in order:
            for pin, net in sorted(pins_of[name].items()):
                target = edit_net(net)
                # A base net with wires on M3 or above keeps them and is
                # tapped; one on M1 and M2 alone is routed again whole.
                # The changed registers' old data nets lose a pin and are
                # routed again anyway.
                command = "metal_tap" if tapped(target) else "metal_connect"
                handle.write(f"{command} {{{assignments[name]}}} {pin} {{{target}}}\n")
        for port, key in sorted(target_of.items()):
            handle.write(f"metal_connect {{{key[1]}}} {key[2]} {{{netname(port)}}}\n")

    # check: the base with the edit gives the patched values at every point
    edited = Netlist(args.base)
    for name in order:
        spare = edited.insts[assignments[name]]
        for pin, net in pins_of[name].items():
            spare["pins"][pin] = (spare["pins"][pin][0], edit_net(net))
    for port, key in target_of.items():
        edited.insts[key[1]]["pins"][key[2]] = ("INPUT", netname(port))
    # on values drawn afresh, so that a net that agreed with the patched
    # netlist by chance on the first draw shows here
    edited_values, _, _ = simulate(edited, library, check_values, constants)
    edited_points = observed(edited, library, edited_values)
    check_points = observed(patched, library, check_patched)
    wrong = [key for key in check_points if key in edited_points and edited_points[key] != check_points[key]
             and not (key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.inserted))]
    kinds = defaultdict(int)
    for name in order:
        kinds[masters[name]] += 1
    report.write(f"spares used: {len(order)} ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))})\n")
    for name in order:
        spare = assignments[name]
        inst = base.insts[spare]
        report.write(f"spare: {spare} {masters[name]} at {inst['x']:.2f} {inst['y']:.2f} drives "
                     f"{edit_net(output_of[name][1])}\n")
    for net in sorted({edit_net(net) for name in order for net in pins_of[name].values()}):
        if tapped(net):
            report.write(f"tap: {net} is routed up to level {base.levels[net]} and keeps its wires\n")
        elif net in base.levels:
            report.write(f"routed again: {net}, up to level {base.levels[net]}\n")
    report.write(f"check: {len(wrong)} of {len(edited_points)} points differ from the patched netlist "
                 f"over {WIDTH} random cycles drawn afresh\n")
    report.close()
    if wrong:
        sys.exit(f"find_patch: the edited base differs from the patched netlist at {len(wrong)} points")
    print(f"find_patch: {len(changed)} changed pins, {len(order)} spares, check passed")


if __name__ == "__main__":
    main()

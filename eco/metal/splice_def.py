#!/usr/bin/env python3
"""Put the routes of the patched nets into the patched DEF."""

import argparse
import re
import sys

# how far from a tap window a violation with the tapped net is taken as the
# window's own, in um
MARGIN = 0.1


def net_entries(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not match:
        sys.exit(f"splice_def: {path} has no NETS section")
    body = match.group(2)
    entries = {}
    for entry in re.split(r"(?m)^(?=\s*- )", body):
        if not entry.strip():
            continue
        name = entry.split()[1]
        entries[name] = entry
    if len(entries) != int(match.group(1)):
        sys.exit(f"splice_def: {path} gives {match.group(1)} nets and holds {len(entries)}")
    return match, entries


def path_points(statement):
    """Layer and points of one DEF routing statement, with '*' resolved."""
    match = re.match(r"\s*(?:\+ ROUTED|NEW)\s+(\S+)(.*)", statement, re.S)
    if not match:
        return None, []
    points = []
    last = (None, None)
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2)):
        point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
        points.append(point)
        last = point
    return match.group(1), points


def split_at_joins(entry, tap_entry, layer, box, name):
    """The tapped net's entry with a vertex where the tap's wires meet its
    wire, so that extraction finds the join; the shapes stay the same."""
    x0, y0, x1, y1 = (round(value * 1000) for value in box)
    joins = set()
    for statement in re.split(r"(?=\bNEW\b|\+ ROUTED)", tap_entry):
        _, points = path_points(statement)
        joins.update(point for point in points if x0 <= point[0] <= x1 and y0 <= point[1] <= y1)
    if not joins:
        sys.exit(f"splice_def: the tap of {name} has no point in its window")
    for join in sorted(joins):
        statements = re.split(r"(?=\bNEW\b|\+ ROUTED)", entry)
        for position, statement in enumerate(statements):
            statement_layer, points = path_points(statement)
            if statement_layer != layer or len(points) < 2:
                continue
            if join in points:
                break
            for index in range(len(points) - 1):
                (ax, ay), (bx, by) = points[index], points[index + 1]
                if (ax == bx == join[0] and min(ay, by) < join[1] < max(ay, by)) or \
                        (ay == by == join[1] and min(ax, bx) < join[0] < max(ax, bx)):
                    groups = list(re.finditer(r"\([^()]*\)", statement))
                    end = groups[index].end()
                    statements[position] = f"{statement[:end]} ( {join[0]} {join[1]} ){statement[end:]}"
                    break
            else:
                continue
            break
        else:
            sys.exit(f"splice_def: no wire of {name} on {layer} passes the tap's join at {join}")
        entry = "".join(statements)
    return entry, joins


def tree_order(tap_entry, joins, layer, name):
    """The tap's routing statements as paths that each begin where an
    earlier one, or the join with the tapped net, already stands: the DEF
    reader joins a path only at a point it has seen, and extraction then
    finds the tap's wires part of the tapped net."""
    elements = []
    for statement in re.split(r"(?=\bNEW\b|\+ ROUTED)", tap_entry.split(";")[0]):
        statement_layer, points = path_points(statement)
        if statement_layer is None:
            continue
        tail = statement.split(")")[-1].strip()
        via = re.match(r"(VIA(\d)(\d)\w*|\S*VIA\S*)", tail) if tail and not tail.startswith("RECT") else None
        rect = re.search(r"RECT\s*\([^)]*\)", statement)
        nodes = [(point, statement_layer) for point in points]
        if via is not None:
            digits = re.findall(r"\d", via.group(0))
            upper = f"M{max(int(digit) for digit in digits[:2])}"
            other = upper if upper != statement_layer else f"M{min(int(digit) for digit in digits[:2])}"
            nodes.append((points[-1], other))
        elements.append({"layer": statement_layer, "points": points, "via": via.group(0) if via else None,
                         "rect": rect.group(0) if rect else None, "nodes": nodes})
    seen = {(join, layer) for join in joins}
    emitted = []

    def inside(node):
        """An emitted segment whose inside the node lies on, given a vertex there."""
        (x, y), node_layer = node
        for element in emitted:
            points = element["points"]
            if element["layer"] != node_layer or element["via"] or len(points) < 2:
                continue
            for index in range(len(points) - 1):
                (ax, ay), (bx, by) = points[index], points[index + 1]
                if (ax == bx == x and min(ay, by) < y < max(ay, by)) or \
                        (ay == by == y and min(ax, bx) < x < max(ax, bx)):
                    element["points"] = points[:index + 1] + [(x, y)] + points[index + 1:]
                    return True
        return False

    left = list(range(len(elements)))
    while left:
        for index in left:
            element = elements[index]
            start = next((node for node in element["nodes"] if node in seen), None)
            if start is None:
                start = next((node for node in element["nodes"] if inside(node)), None)
            if start is None:
                continue
            points = element["points"]
            if len(points) > 1 and start[0] == points[-1] and start[1] == element["layer"]:
                element["points"] = points[::-1]
            element["from"] = start[1]
            emitted.append(element)
            seen.update(element["nodes"])
            left.remove(index)
            break
        else:
            sys.exit(f"splice_def: {len(left)} statements of the tap of {name} do not reach its join")
    ordered = []
    for element in emitted:
        points = element["points"]
        text = f"NEW {element['from'] if element['via'] and len(points) == 1 else element['layer']} " + \
            " ".join(f"( {x} {y} )" for x, y in points)
        if element["via"]:
            text += f" {element['via']}"
        if element["rect"]:
            text += f" {element['rect']}"
        ordered.append(text)
    return ordered


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--taps", required=True, help="tap nets of the routed DEF and the nets they join")
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--avoid", help="tap windows to avoid, appended to where the router failed")
    parser.add_argument("--release", help="boxes round which held nets are routed again, appended to")
    parser.add_argument("--released", help="held nets that the router took, routed like the patched ones")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edited = open(args.edited).read()
    routed = open(args.routed).read()
    touched = [line.strip() for line in open(args.touched) if line.strip()]
    if args.released:
        touched += [line.strip() for line in open(args.released) if line.strip()]
    edited_match, edited_entries = net_entries(edited, args.edited)
    _, routed_entries = net_entries(routed, args.routed)

    taps = {}
    windows = []
    for line in open(args.taps):
        if line.strip():
            tap, name, layer, *box = line.split()
            taps[tap] = name
            windows.append((layer, [float(value) for value in box]))
    # In the routed DEF a tap and its tapped net are two nets, and the tapped
    # net's held copy is cut open at the tap's window, so the router reports
    # faults there that the spliced net does not have: between the tap and
    # its tapped net, a small area on the cut, and line ends of the cut
    # against a neighbour. Only those, and only at their own window, are
    # passed over; anything that names a tap with another net stands.
    kept = []
    for violation in re.split(r"(?m)^(?=violation type:)", open(args.drc).read()):
        if not violation.strip():
            continue
        sources = frozenset(re.search(r"srcs:(.*)", violation).group(1).split())
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", violation)
        artefact = False
        for index, (tap, name) in enumerate(taps.items()):
            layer, window = windows[index]
            pair = {f"net:{tap}", f"net:{name}"}
            others = sources - pair
            near = box is not None and all((
                float(box.group(1)) >= window[0] - MARGIN, float(box.group(3)) <= window[2] + MARGIN,
                float(box.group(2)) >= window[1] - MARGIN, float(box.group(4)) <= window[3] + MARGIN))
            if not near:
                continue
            if sources <= pair or (f"net:{tap}" not in sources and f"net:{name}" in sources and len(others) == 1):
                artefact = True
        if not artefact:
            kept.append(violation.strip().replace("\n", " "))
    if kept:
        # A tap that the router cannot join cleanly is tried again elsewhere
        # on its net: its window goes on the list to avoid. Elsewhere the held
        # nets round a violation are given to the router on the next try.
        blamed = sorted({tap for tap in taps for violation in kept if f"net:{tap} " in violation + " "})
        if args.avoid and args.release:
            with open(args.avoid, "a") as handle:
                for tap in blamed:
                    layer, box = windows[list(taps).index(tap)]
                    handle.write(f"{taps[tap]} {layer} {' '.join(f'{value:.4f}' for value in box)}\n")
            with open(args.release, "a") as handle:
                for violation in kept:
                    box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", violation)
                    handle.write(" ".join(box.groups()) + "\n")
            print(f"splice_def: {len(kept)} route violations, at taps {' '.join(blamed) or 'none'}; the taps move and "
                  f"the held nets round them go to the router; such as: {kept[0]}")
            sys.exit(3)
        sys.exit(f"splice_def: {len(kept)} route violations, such as: {kept[0]}")
    # the held nets are special in the routed DEF, with no regular wiring
    for name, entry in routed_entries.items():
        if name not in touched and name not in taps and "ROUTED" in entry:
            sys.exit(f"splice_def: held net {name} has regular wiring in the routed DEF")
    unrouted = []
    for name in touched:
        def_name = name
        if def_name not in edited_entries or def_name not in routed_entries:
            sys.exit(f"splice_def: net {name} is missing from a DEF")
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", routed_entries[name].split("+")[0]))
        if "ROUTED" not in routed_entries[name] and pins > 1:
            unrouted.append(name)
        edited_entries[name] = routed_entries[name]
    if unrouted:
        sys.exit(f"splice_def: {len(unrouted)} patched nets have no route, such as {unrouted[0]}")

    # a tap's wires join the tapped net's own, which keep their shapes
    for index, (tap, name) in enumerate(taps.items()):
        layer, box = windows[index]
        if tap not in routed_entries or "ROUTED" not in routed_entries[tap]:
            sys.exit(f"splice_def: tap {tap} of {name} has no route")
        edited_entries[name], joins = split_at_joins(edited_entries[name], routed_entries[tap], layer, box, name)
        paths = tree_order(routed_entries[tap], joins, layer, name)
        entry = edited_entries[name].rstrip()
        if not entry.endswith(";"):
            sys.exit(f"splice_def: the entry of {name} does not end with ;")
        edited_entries[name] = entry[:-1].rstrip() + "".join(f"\n      {path}" for path in paths) + " ;\n"

    body = "".join(edited_entries[name] for name in edited_entries)
    spliced = edited[:edited_match.start(2)] + body + edited[edited_match.end(2):]
    with open(args.out, "w") as handle:
        handle.write(spliced)
    print(f"splice_def: {len(touched)} nets spliced, {len(taps)} taps joined")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Pick spare group sites that put a group near every logic cell."""

import argparse
import sys

import numpy


def read_table(path):
    cells = []
    blocks = []
    core = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "core":
                core = [float(value) for value in fields[1:5]]
            elif kind == "block":
                blocks.append([float(value) for value in fields[1:5]])
            elif kind == "cell":
                cells.append((float(fields[1]), float(fields[2]), fields[3]))
            else:
                sys.exit(f"spare_sites: {path}:{number}: unknown line '{line.strip()}'")
    if core is None or not cells:
        sys.exit(f"spare_sites: {path} has no core or no cells")
    return core, blocks, cells


def candidates(core, blocks, step, clearance):
    xs = numpy.arange(core[0] + clearance, core[2] - clearance + 1e-6, step)
    ys = numpy.arange(core[1] + clearance, core[3] - clearance + 1e-6, step)
    grid = numpy.array([(x, y) for x in xs for y in ys])
    keep = numpy.ones(len(grid), dtype=bool)
    for x0, y0, x1, y1 in blocks:
        inside = (grid[:, 0] > x0 - clearance) & (grid[:, 0] < x1 + clearance) \
            & (grid[:, 1] > y0 - clearance) & (grid[:, 1] < y1 + clearance)
        keep &= ~inside
    return grid[keep]


def cover(points, sites, radius, limit):
    # Greedy cover: each round takes the site that reaches most cells still
    # without a group, and ties go to the site nearest their mean.
    uncovered = numpy.ones(len(points), dtype=bool)
    chosen = []
    while uncovered.any():
        if len(chosen) == limit:
            return chosen, uncovered
        best = None
        best_count = 0
        left = points[uncovered]
        for chunk in range(0, len(sites), 512):
            block = sites[chunk:chunk + 512]
            distance = numpy.hypot(block[:, None, 0] - left[None, :, 0], block[:, None, 1] - left[None, :, 1])
            counts = (distance <= radius).sum(axis=1)
            index = int(counts.argmax())
            if counts[index] > best_count:
                best_count = int(counts[index])
                best = chunk + index
        if best is None:
            return chosen, uncovered
        site = sites[best]
        reached = uncovered & (numpy.hypot(points[:, 0] - site[0], points[:, 1] - site[1]) <= radius)
        # centre the group on the cells it was picked for, staying off blocks
        centre = points[reached].mean(axis=0)
        nearest = sites[numpy.hypot(sites[:, 0] - centre[0], sites[:, 1] - centre[1]).argmin()]
        if numpy.hypot(points[reached, 0] - nearest[0], points[reached, 1] - nearest[1]).max() <= radius:
            site = nearest
        chosen.append(site)
        uncovered &= numpy.hypot(points[:, 0] - site[0], points[:, 1] - site[1]) > radius
    return chosen, uncovered


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--step", type=float, default=4.0)
    parser.add_argument("--clearance", type=float, default=3.0)
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    core, blocks, cells = read_table(args.table)
    # Global placement leaves some cells over macros, which legalization
    # moves to their edges later; they do not steer the groups.
    over = [any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in blocks) for x, y, _ in cells]
    cells = [cell for cell, inside in zip(cells, over) if not inside]
    points = numpy.array([(x, y) for x, y, _ in cells])
    sites = candidates(core, blocks, args.step, args.clearance)
    chosen, uncovered = cover(points, sites, args.radius, args.limit)
    if uncovered.any():
        sys.exit(f"spare_sites: {int(uncovered.sum())} cells have no group within {args.radius} um "
                 f"with {args.limit} groups")

    with open(args.out, "w") as handle:
        for index, (x, y) in enumerate(chosen):
            distance = numpy.hypot(points[:, 0] - x, points[:, 1] - y)
            near = [cells[i][2] for i in numpy.flatnonzero(distance <= args.radius)]
            modules = {}
            for name in near:
                if name == "-":
                    continue
                modules[name] = modules.get(name, 0) + 1
            top = sorted(modules.items(), key=lambda item: (-item[1], item[0]))[:3]
            label = ",".join(f"{name}:{count}" for name, count in top)
            handle.write(f"{index} {x:.3f} {y:.3f} {len(near)} {label}\n")
    nearest = numpy.min(
        [numpy.hypot(points[:, 0] - x, points[:, 1] - y) for x, y in chosen], axis=0)
    print(f"spare_sites: {len(chosen)} groups, farthest logic cell {nearest.max():.1f} um from its group, "
          f"mean {nearest.mean():.1f} um, {len(points)} cells, {sum(over)} over macros left out")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys
from itertools import combinations


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                    continue
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
                    macro = None
    return sizes


def placed_blocks(path, sizes):
    dbu = None
    blocks = {}
    statement = ""
    in_components = False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                statement += " " + line
                if not line.endswith(";"):
                    continue
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                                 statement)
                statement = ""
                if match and match.group(2) in sizes:
                    name, master, x, y, orient = match.groups()
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x0 = int(x) / dbu
                    y0 = int(y) / dbu
                    blocks[name.replace("\\", "")] = (master, (x0, y0, x0 + width, y0 + height))
    if dbu is None:
        raise ValueError(f"{path} has no UNITS DISTANCE MICRONS")
    return blocks


def overlap(low0, high0, low1, high1):
    return min(high0, high1) - max(low0, low1)


# the gap between two boxes that face each other across a channel, with its direction
def facing_gap(first, second):
    ax0, ay0, ax1, ay1 = first
    bx0, by0, bx1, by1 = second
    across_x = overlap(ax0, ax1, bx0, bx1)
    across_y = overlap(ay0, ay1, by0, by1)
    if across_x > 0 and across_y > 0:
        return "overlap", min(across_x, across_y)
    if across_y > 0:
        return "east-west", max(bx0 - ax1, ax0 - bx1)
    if across_x > 0:
        return "north-south", max(by0 - ay1, ay0 - by1)
    return None, None


# the region between two facing boxes, over the span that they share
def between(first, second, direction):
    ax0, ay0, ax1, ay1 = first
    bx0, by0, bx1, by1 = second
    if direction == "east-west":
        return (min(ax1, bx1), max(ay0, by0), max(ax0, bx0), min(ay1, by1))
    return (max(ax0, bx0), min(ay1, by1), min(ax1, bx1), max(ay0, by0))


def blocked(region, boxes):
    x0, y0, x1, y1 = region
    return any(overlap(x0, x1, box[0], box[2]) > 0 and overlap(y0, y1, box[1], box[3]) > 0 for box in boxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--engine", required=True, help="master of the engine blocks")
    parser.add_argument("--limit", type=float, required=True, help="widest channel, um")
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()

    try:
        blocks = placed_blocks(arguments.def_path, lef_sizes(arguments.lefs))
    except (OSError, ValueError) as error:
        print(f"FAIL channels: {error}")
        return 1
    engines = {name: box for name, (master, box) in blocks.items() if master == arguments.engine}
    hub_macros = [box for master, box in blocks.values() if master != arguments.engine]
    if len(engines) < 2 or not hub_macros:
        print(f"FAIL channels: {len(engines)} {arguments.engine} blocks and {len(hub_macros)} hub macros placed "
              f"in {arguments.def_path}")
        return 1

    # The hub's edge toward the engines is taken at its outermost macro.
    hub = (min(box[0] for box in hub_macros), min(box[1] for box in hub_macros),
           max(box[2] for box in hub_macros), max(box[3] for box in hub_macros))

    # only boxes with nothing between them face each other across a channel
    boxes = dict(engines)
    boxes["hub"] = hub
    gaps = []
    for (first, first_box), (second, second_box) in combinations(sorted(boxes.items()), 2):
        direction, gap = facing_gap(first_box, second_box)
        others = [box for name, box in boxes.items() if name not in (first, second)]
        if direction == "overlap" or direction and not blocked(between(first_box, second_box, direction), others):
            gaps.append((f"{first} to {second}", direction, gap))

    failures = 0
    for label, direction, gap in gaps:
        if direction == "overlap":
            print(f"  FAIL {label}: the boxes overlap by {gap:.3f} um")
            failures += 1
        elif gap > arguments.limit:
            print(f"  FAIL {label}: {direction} channel {gap:.3f} um")
            failures += 1
        else:
            print(f"  pass {label}: {direction} channel {gap:.3f} um")
    widest = max(gap for label, direction, gap in gaps if direction != "overlap") if gaps else 0.0
    summary = (f"{len(gaps)} channels among {len(engines)} engines and the hub (east edge at x {hub[2]:.3f} um), "
               f"widest {widest:.3f} um, limit {arguments.limit:g} um, in {arguments.def_path}")
    if failures or not gaps:
        print(f"FAIL channels: {failures} channels out of bounds; {summary}")
        return 1
    print(f"PASS channels: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

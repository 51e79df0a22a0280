#!/usr/bin/env python3
import argparse
import re
import sys

EDGES = ("west", "south", "east", "north")

# absolute shape of a pin rectangle for each DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def place_shape(shape, origin, orient):
    layer, (x0, y0, x1, y1) = shape
    corners = [ORIENTATIONS[orient](x, y) for x, y in ((x0, y0), (x1, y1))]
    xs = sorted(origin[0] + x for x, _ in corners)
    ys = sorted(origin[1] + y for _, y in corners)
    return (layer, (xs[0], ys[0], xs[1], ys[1]))


# a pin's placed shapes, and whether it is a supply pin
def parse_pin(statement, path):
    tokens = statement.replace(";", " ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"{path}: unreadable pin statement '{statement[:80]}'")
    name = tokens[1].replace("\\", "")
    shapes = []
    origin = None
    orient = None
    use = "SIGNAL"
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"{path}: pin {name}: unexpected '{tokens[index]}'")
        key = tokens[index + 1] if index + 1 < len(tokens) else ""
        if key in ("NET", "DIRECTION", "USE"):
            if key == "USE":
                use = tokens[index + 2]
            index += 3
        elif key in ("SPECIAL", "PORT"):
            index += 2
        elif key == "LAYER":
            length = 13 if index + 3 < len(tokens) and tokens[index + 3] == "MASK" else 11
            text = " ".join(tokens[index + 2:index + length])
            match = re.fullmatch(r"(\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if not match:
                raise DefError(f"{path}: pin {name}: unreadable LAYER '{text}'")
            x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
            shapes.append((match.group(1), (x0, y0, x1, y1)))
            index += length
        elif key in ("FIXED", "PLACED", "COVER"):
            if tokens[index + 2] != "(" or tokens[index + 5] != ")" or tokens[index + 6] not in ORIENTATIONS:
                raise DefError(f"{path}: pin {name}: unreadable placement '{' '.join(tokens[index:index + 7])}'")
            if origin is not None:
                raise DefError(f"{path}: pin {name} has more than one placement")
            origin = (int(tokens[index + 3]), int(tokens[index + 4]))
            orient = tokens[index + 6]
            index += 7
        else:
            raise DefError(f"{path}: pin {name}: unknown part '+ {key}'")
    if not shapes or origin is None:
        raise DefError(f"{path}: pin {name} has no shape or no placement")
    placed = tuple(sorted(place_shape(shape, origin, orient) for shape in shapes))
    return name, placed, use in ("POWER", "GROUND")


def read_def(path):
    dbu = None
    die = None
    declared = None
    pins = {}
    supplies = set()
    statement = ""
    section = None
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if section == "PINS":
                if line.startswith("END PINS"):
                    if statement:
                        raise DefError(f"{path}:{number}: pin statement without its ';'")
                    section = "done"
                    continue
                statement += " " + line
                if not line.endswith(";"):
                    continue
                try:
                    name, shapes, supply = parse_pin(statement.strip(), path)
                except (IndexError, ValueError):
                    raise DefError(f"{path}:{number}: unreadable pin statement '{statement.strip()[:80]}'")
                statement = ""
                if name in pins:
                    raise DefError(f"{path}: pin {name} stands twice")
                pins[name] = shapes
                if supply:
                    supplies.add(name)
            elif line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = re.findall(r"\( (-?\d+) (-?\d+) \)", line)
                if len(points) != 2 or not re.fullmatch(r"DIEAREA( \( -?\d+ -?\d+ \)){2} ;", line):
                    raise DefError(f"{path}:{number}: the die is not one rectangle: '{line}'")
                (x0, y0), (x1, y1) = ((int(x), int(y)) for x, y in points)
                die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            elif section is None and re.match(r"PINS \d+ ;$", line):
                declared = int(line.split()[1])
                section = "PINS"
    if dbu is None or die is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS or no DIEAREA")
    if section != "done":
        raise DefError(f"{path}: no complete PINS section")
    if declared != len(pins):
        raise DefError(f"{path}: PINS declares {declared} pins, {len(pins)} read")
    return {"path": path, "dbu": dbu, "die": die, "pins": pins, "supplies": supplies}


# the strip that the floorplan cut from the die, and the least share of the height
def read_plan(geometry_path, plan_path):
    try:
        with open(geometry_path) as handle:
            geometry = handle.read()
        with open(plan_path) as handle:
            plan = handle.read()
    except OSError as error:
        raise DefError(f"{error.filename}: {error.strerror}")
    heights = dict(re.findall(r"\b([ab]) \{[^{}]*\bdie_h (\d+\.\d+)", geometry))
    share = re.search(r"^set north_cut_share (\d*\.\d+)$", plan, re.MULTILINE)
    if set(heights) != {"a", "b"} or not share:
        raise DefError(f"no die heights of both revisions in {geometry_path} or no north_cut_share in {plan_path}")
    return float(heights["a"]) - float(heights["b"]), float(share.group(1))


# the die edge that every shape of a pin touches
def pin_edge(layout, name):
    x0, y0, x1, y1 = layout["die"]
    touched = set()
    for _, (px0, py0, px1, py1) in layout["pins"][name]:
        shape_edges = set()
        if px0 == x0:
            shape_edges.add("west")
        if px1 == x1:
            shape_edges.add("east")
        if py0 == y0:
            shape_edges.add("south")
        if py1 == y1:
            shape_edges.add("north")
        if len(shape_edges) != 1:
            return "corner" if shape_edges else "inside"
        touched |= shape_edges
    return touched.pop() if len(touched) == 1 else "several"


def um(value, dbu):
    return f"{value / dbu:.3f}"


def along_edge(layout, name):
    shapes = layout["pins"][name]
    return min((box[0] + box[2]) / 2 for _, box in shapes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="revision a's DEF")
    parser.add_argument("--revised", required=True, help="revision b's DEF")
    parser.add_argument("--geometry", required=True, help="the floorplan's sizes of both revisions")
    parser.add_argument("--plan", required=True, help="the floorplan's settings")
    parser.add_argument("--entry", action="append", default=[], help="pin of the clock entry")
    arguments = parser.parse_args()

    try:
        strip_um, share = read_plan(arguments.geometry, arguments.plan)
        a = read_def(arguments.reference)
        b = read_def(arguments.revised)
    except DefError as error:
        print(f"FAIL compare: {error}")
        return 1
    if a["dbu"] != b["dbu"]:
        print(f"FAIL compare: units differ, {a['dbu']} and {b['dbu']} per um")
        return 1
    dbu = a["dbu"]
    failures = []

    # pins per edge
    edges = {}
    for tag, layout in (("a", a), ("b", b)):
        edges[tag] = {name: pin_edge(layout, name) for name in layout["pins"] if name not in layout["supplies"]}
    print(f"{'revision':<10}" + "".join(f"{edge:>8}" for edge in EDGES + ("other", "total")))
    for tag in ("a", "b"):
        counts = [sum(1 for edge in edges[tag].values() if edge == wanted) for wanted in EDGES]
        other = len(edges[tag]) - sum(counts)
        print(f"{tag:<10}" + "".join(f"{count:>8}" for count in counts + [other, len(edges[tag])]))
    for tag, layout in (("a", a), ("b", b)):
        if layout["supplies"]:
            print(f"note: revision {tag} has {len(layout['supplies'])} supply pins, not compared")
        for name, edge in sorted(edges[tag].items()):
            if edge not in EDGES:
                failures.append(f"pin {name} of revision {tag} is not on one edge of the die ({edge})")

    only_a = sorted(set(edges["a"]) - set(edges["b"]))
    only_b = sorted(set(edges["b"]) - set(edges["a"]))
    if only_a or only_b:
        failures.append(f"pins only in a: {only_a[:5]} ({len(only_a)}), only in b: {only_b[:5]} ({len(only_b)})")

    # outline
    ax0, ay0, ax1, ay1 = a["die"]
    bx0, by0, bx1, by1 = b["die"]
    strip = round(strip_um * dbu)
    lowered = (ay1 - ay0) - (by1 - by0)
    print(f"die a: {um(ax1 - ax0, dbu)} x {um(ay1 - ay0, dbu)} um at ({um(ax0, dbu)}, {um(ay0, dbu)}); "
          f"b: {um(bx1 - bx0, dbu)} x {um(by1 - by0, dbu)} um at ({um(bx0, dbu)}, {um(by0, dbu)})")
    if (ax0, ay0) != (bx0, by0):
        failures.append("the die's south-west corner moved")
    if ax1 - ax0 != bx1 - bx0:
        failures.append(f"die width changed from {um(ax1 - ax0, dbu)} to {um(bx1 - bx0, dbu)} um")
    if lowered != strip:
        failures.append(f"die height lowered by {um(lowered, dbu)} um, the plan's strip is {um(strip, dbu)} um")
    elif lowered < share * (ay1 - ay0):
        failures.append(f"the strip of {um(lowered, dbu)} um is under {100 * share:.1f}% of a's height")
    else:
        print(f"pass outline: only the north strip differs, {um(lowered, dbu)} um "
              f"({100.0 * lowered / (ay1 - ay0):.2f}% of a's height)")

    # west, south and east pins
    kept = [name for name, edge in edges["a"].items() if edge in ("west", "south", "east")]
    moved = [name for name in kept if name in b["pins"] and b["pins"][name] != a["pins"][name]]
    for name in sorted(moved)[:10]:
        layer, box = a["pins"][name][0]
        new_layer, new_box = b["pins"][name][0]
        failures.append(f"{edges['a'][name]} pin {name} moved: {layer} ({', '.join(um(v, dbu) for v in box)}) "
                        f"is now {new_layer} ({', '.join(um(v, dbu) for v in new_box)})")
    if len(moved) > 10:
        failures.append(f"{len(moved) - 10} more west, south and east pins moved")
    arrived = sorted(name for name, edge in edges["b"].items()
                     if edge in ("west", "south", "east") and edges["a"].get(name) == "north")
    if arrived:
        failures.append(f"north pins of a on another edge in b: {arrived[:5]} ({len(arrived)})")
    if not moved and not arrived:
        print(f"pass kept edges: {len(kept)} west, south and east pins equal in layer, shape and position")

    # north pins
    north = [name for name, edge in edges["a"].items() if edge == "north" and name in b["pins"]]
    if not kept or not north:
        failures.append(f"nothing to compare: {len(kept)} west, south and east pins, {len(north)} north pins in a")
    off_edge = sorted(name for name in north if edges["b"][name] != "north")
    if off_edge:
        failures.append(f"north pins of a not on b's north edge: {off_edge[:5]} ({len(off_edge)})")
    order_a = sorted(north, key=lambda name: (along_edge(a, name), name))
    order_b = sorted(north, key=lambda name: (along_edge(b, name), name))
    if order_a != order_b:
        first = next(index for index, (x, y) in enumerate(zip(order_a, order_b)) if x != y)
        failures.append(f"north pins changed their order: place {first} holds {order_a[first]} in a "
                        f"and {order_b[first]} in b")
    elif not off_edge:
        same_x = sum(1 for name in north if along_edge(a, name) == along_edge(b, name))
        print(f"pass north edge: {len(north)} pins on b's north edge in a's order, {same_x} at a's x")

    # clock entry
    for name in arguments.entry:
        if name not in a["pins"] or name not in b["pins"]:
            failures.append(f"clock entry {name} is missing")
        elif a["pins"][name] != b["pins"][name]:
            failures.append(f"clock entry {name} moved")
        else:
            layer, box = a["pins"][name][0]
            print(f"pass clock entry: {name} unchanged, {layer} at ({um(box[0], dbu)}, {um(box[1], dbu)}) "
                  f"on the {edges['a'][name]} edge")

    for failure in failures:
        print(f"FAIL compare: {failure}")
    if failures:
        print(f"revision comparison: {len(failures)} failures")
        return 1
    print("revision comparison: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# a shape (x0, y0, x1, y1) relative to the pin's place, turned by its orientation
TURNS = {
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


def statements(path, section):
    """The statements of one section of a DEF file, each as a list of tokens."""
    inside = False
    current = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                continue
            if words[:2] == ["END", section]:
                if current:
                    raise DefError(f"{path}:{number}: statement without ';' before END {section}")
                return
            for word in words:
                if word == ";":
                    yield current
                    current = []
                else:
                    current.append(word)
    if not inside:
        raise DefError(f"{path}: no {section} section")
    raise DefError(f"{path}: no END {section}")


def read_header(path):
    units = None
    die = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)\s*;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if match:
                die = tuple(int(value) for value in match.groups())
            if line.startswith("COMPONENTS") or line.startswith("PINS"):
                break
    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")
    if die is None:
        raise DefError(f"{path}: no rectangular DIEAREA")
    return units, die


def point(tokens, index, path, name):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise DefError(f"{path}: pin {name}: point expected at '{' '.join(tokens[index:index + 4])}'")
    return int(tokens[index + 1]), int(tokens[index + 2])


def pin_ports(tokens, path):
    """Name, direction and shapes (layer, x0, y0, x1, y1 in database units) of one PINS statement."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"{path}: pin statement expected at '{' '.join(tokens[:6])}'")
    name = tokens[1]
    direction = None
    ports = []
    port = None
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word != "+":
            raise DefError(f"{path}: pin {name}: unexpected '{word}'")
        keyword = tokens[index + 1]
        if keyword == "DIRECTION":
            direction = tokens[index + 2]
            index += 3
        elif keyword in ("NET", "USE"):
            index += 3
        elif keyword == "SPECIAL":
            index += 2
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
            index += 2
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            layer = tokens[index + 2]
            index += 3
            while tokens[index] == "+" and tokens[index + 1] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 3
            low = point(tokens, index, path, name)
            high = point(tokens, index + 4, path, name)
            port["shapes"].append((layer, *low, *high))
            index += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise DefError(f"{path}: pin {name}: place before any shape")
            x, y = point(tokens, index + 2, path, name)
            port["place"] = (x, y, tokens[index + 6])
            index += 7
        else:
            raise DefError(f"{path}: pin {name}: unknown keyword '{keyword}'")
    if direction is None:
        raise DefError(f"{path}: pin {name}: no direction")
    shapes = []
    for port in ports:
        if port["place"] is None:
            raise DefError(f"{path}: pin {name}: a port without a place")
        x, y, orient = port["place"]
        if orient not in TURNS:
            raise DefError(f"{path}: pin {name}: unknown orientation {orient}")
        for layer, x0, y0, x1, y1 in port["shapes"]:
            corners = [TURNS[orient](*corner) for corner in ((x0, y0), (x1, y1))]
            xs = sorted(corner[0] + x for corner in corners)
            ys = sorted(corner[1] + y for corner in corners)
            shapes.append((layer, xs[0], ys[0], xs[1], ys[1]))
    if not shapes:
        raise DefError(f"{path}: pin {name}: no shape")
    return name, direction, shapes


def read_pins(path):
    """Die area and pins of a DEF file, in microns: {name: (direction, [(layer, x0, y0, x1, y1)])}."""
    units, die = read_header(path)
    pins = {}
    for tokens in statements(path, "PINS"):
        if len(tokens) == 2 and tokens[0] == "PINS":
            continue
        name, direction, shapes = pin_ports(tokens, path)
        if name in pins:
            raise DefError(f"{path}: pin {name} twice")
        pins[name] = (direction, [(layer, *(value / units for value in box)) for layer, *box in shapes])
    return tuple(value / units for value in die), pins


def edge_of(die, box):
    """The die edge that a shape touches, or 'inside' for one that touches none."""
    x0, y0, x1, y1 = die
    touching = []
    for edge, touches in (("west", box[0] <= x0), ("east", box[2] >= x1), ("south", box[1] <= y0),
                          ("north", box[3] >= y1)):
        if touches:
            touching.append(edge)
    if not touching:
        return "inside"
    return "+".join(touching)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        die, pins = read_pins(arguments.def_file)
    except (OSError, ValueError, IndexError, DefError) as error:
        print(f"pin list: {error}", file=sys.stderr)
        return 1
    rows = 0
    with open(arguments.output, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "direction", "edge", "layer", "x_um", "y_um", "width_um", "height_um"])
        for name in sorted(pins, key=natural_key):
            direction, shapes = pins[name]
            for layer, x0, y0, x1, y1 in sorted(shapes):
                writer.writerow([name, direction.lower(), edge_of(die, (x0, y0, x1, y1)), layer, f"{x0:.3f}",
                                 f"{y0:.3f}", f"{x1 - x0:.3f}", f"{y1 - y0:.3f}"])
                rows += 1
    print(f"pin list: {len(pins)} pins, {rows} shapes from {arguments.def_file} to {arguments.output}")
    return 0


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


if __name__ == "__main__":
    sys.exit(main())

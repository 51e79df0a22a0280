#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from pin_list import DefError, edge_of, natural_key, pin_ports, read_header, statements  # noqa: E402

COLUMNS = ["name", "direction", "edge", "layer", "x_um", "y_um", "width_um", "height_um"]
DIRECTIONS = ("input", "output", "inout")
EDGES = ("west", "south", "east", "north", "inside")


class ListError(Exception):
    pass


def read_list(path, units):
    """Rows of a pin list as (name, direction, edge, layer, x0, y0, x1, y1), places in database units."""
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise ListError(f"{path}: header {header}, expected {','.join(COLUMNS)}")
        for number, row in enumerate(reader, 2):
            where = f"{path}:{number}"
            if len(row) != len(COLUMNS):
                raise ListError(f"{where}: {len(row)} fields, expected {len(COLUMNS)}")
            name, direction, edge, layer, *figures = row
            if not name or not layer:
                raise ListError(f"{where}: empty name or layer")
            if direction not in DIRECTIONS:
                raise ListError(f"{where}: unknown direction '{direction}'")
            if not all(edge_word in EDGES for edge_word in edge.split("+")):
                raise ListError(f"{where}: unknown edge '{edge}'")
            values = []
            for figure in figures:
                try:
                    scaled = Decimal(figure) * units
                except InvalidOperation:
                    raise ListError(f"{where}: '{figure}' is no number")
                if scaled != scaled.to_integral_value():
                    raise ListError(f"{where}: {figure} um is no whole number of database units")
                values.append(int(scaled))
            x0, y0, width, height = values
            if width <= 0 or height <= 0:
                raise ListError(f"{where}: empty shape {width} x {height}")
            rows.append((name, direction, edge, layer, x0, y0, x0 + width, y0 + height))
    if not rows:
        raise ListError(f"{path}: no pin rows")
    return rows


def read_def_rows(path):
    """Every pin shape of a DEF file as a pin list row, in database units, and the units."""
    units, die = read_header(path)
    die_um = tuple(value / units for value in die)
    declared = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"PINS (\d+) ;$", line.strip())
            if match:
                declared = int(match.group(1))
                break
    names = set()
    rows = []
    for tokens in statements(path, "PINS"):
        name, direction, shapes = pin_ports(tokens, path)
        if name in names:
            raise DefError(f"{path}: pin {name} twice")
        names.add(name)
        for layer, *box in shapes:
            edge = edge_of(die_um, tuple(value / units for value in box))
            rows.append((name, direction.lower(), edge, layer, *box))
    if declared != len(names):
        raise DefError(f"{path}: PINS declares {declared} pins, {len(names)} read")
    return units, rows


def describe(row, units):
    name, direction, edge, layer, x0, y0, x1, y1 = row
    return (f"{name} {direction} {layer} at ({x0 / units:.3f}, {y0 / units:.3f}) size {(x1 - x0) / units:.3f} x "
            f"{(y1 - y0) / units:.3f}, {edge}")


# pin list against the DEF that it was written from

def command_layout(arguments):
    try:
        units, expected = read_def_rows(arguments.def_file)
        listed = read_list(arguments.pins, units)
    except (OSError, ValueError, IndexError, DefError, ListError) as error:
        print(f"FAIL pin list {arguments.level}: {error}")
        return 1

    wanted = Counter(expected)
    found = Counter(listed)
    def order(row):
        return natural_key(row[0]), row[1:]

    missing = sorted(wanted - found, key=order)
    extra = sorted(found - wanted, key=order)
    for row in missing:
        print(f"  DEF shape without its row: {describe(row, units)}")
    for row in extra:
        if row in wanted:
            print(f"  row listed {found[row]} times for {wanted[row]} DEF shape: {describe(row, units)}")
        else:
            print(f"  row without a DEF shape: {describe(row, units)}")
    pins = len({row[0] for row in expected})
    summary = f"{arguments.pins} against {arguments.def_file}: {pins} pins with {len(expected)} shapes in the DEF, " \
              f"{len(listed)} rows"
    if missing or extra:
        print(f"FAIL pin list {arguments.level}: {len(missing)} of the DEF's shapes without a row, {len(extra)} rows "
              f"without a shape; {summary}")
        return 1
    print(f"PASS pin list {arguments.level}: every DEF shape in exactly one row; {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    layout = commands.add_parser("layout")
    layout.add_argument("--level", required=True)
    layout.add_argument("--pins", required=True)
    layout.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()
    return command_layout(arguments)


if __name__ == "__main__":
    sys.exit(main())

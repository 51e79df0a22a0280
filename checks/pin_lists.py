#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
import tomllib
from collections import Counter
from decimal import Decimal, InvalidOperation

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from pin_list import DefError, edge_of, natural_key, pin_ports, read_header, statements  # noqa: E402

COLUMNS = ["name", "direction", "edge", "layer", "x_um", "y_um", "width_um", "height_um"]
DIRECTIONS = ("input", "output", "inout")
EDGES = ("west", "south", "east", "north", "inside")
CHANGES = ("added", "removed", "moved", "layer", "resized", "direction")
# the lists give places to the nanometre
LIST_UNITS = 1000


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


# pin list against a release's

def read_allowed(path, level, revision):
    with open(path, "rb") as handle:
        settings = tomllib.load(handle)
    unknown = set(settings) - {"allowed"}
    if unknown:
        raise ListError(f"{path}: unknown table {sorted(unknown)[0]}")
    entries = []
    for number, entry in enumerate(settings.get("allowed", []), 1):
        keys = {"level", "revisions", "pins", "change", "layer", "reason"}
        if set(entry) != keys:
            raise ListError(f"{path}: entry {number} has keys {sorted(entry)}, expected {sorted(keys)}")
        if entry["change"] not in CHANGES:
            raise ListError(f"{path}: entry {number}: unknown change '{entry['change']}'")
        if not isinstance(entry["reason"], str) or len(entry["reason"].split()) < 3:
            raise ListError(f"{path}: entry {number} gives no reason")
        if not entry["pins"] or not entry["revisions"]:
            raise ListError(f"{path}: entry {number} names no pin or no revision")
        if entry["level"] == level and revision in entry["revisions"]:
            entries.append((number, entry))
    return entries


def pair_shapes(removed, added, same):
    """Pairs of a removed and an added shape that satisfy same(), nearest first; both lists lose them."""
    pairs = []
    for old in sorted(removed):
        candidates = [new for new in added if same(old, new)]
        if not candidates:
            continue
        new = min(candidates, key=lambda shape: (abs(shape[2] - old[2]) + abs(shape[3] - old[3]), shape))
        added.remove(new)
        pairs.append((old, new))
    for old, _ in pairs:
        removed.remove(old)
    return pairs


def size(shape):
    return shape[4] - shape[2], shape[5] - shape[3]


def differences(reference, revised, units):
    """(change, pin, layer, text) for every difference of two pin lists."""
    def by_pin(rows):
        pins = {}
        for name, direction, edge, layer, *box in rows:
            pin = pins.setdefault(name, {"directions": set(), "shapes": []})
            pin["directions"].add(direction)
            pin["shapes"].append((layer, edge, *box))
        return pins

    def place(shape):
        layer, edge, x0, y0, x1, y1 = shape
        return f"{layer} at ({x0 / units:.3f}, {y0 / units:.3f}) size {(x1 - x0) / units:.3f} x " \
               f"{(y1 - y0) / units:.3f}, {edge}"

    old_pins = by_pin(reference)
    new_pins = by_pin(revised)
    found = []
    for name in sorted(set(old_pins) | set(new_pins), key=natural_key):
        old = old_pins.get(name, {"directions": set(), "shapes": []})
        new = new_pins.get(name, {"directions": set(), "shapes": []})
        if old["directions"] and new["directions"] and old["directions"] != new["directions"]:
            found.append(("direction", name, None, f"direction {'/'.join(sorted(new['directions']))}, "
                                                   f"was {'/'.join(sorted(old['directions']))}"))
        common = Counter(old["shapes"]) & Counter(new["shapes"])
        removed = list((Counter(old["shapes"]) - common).elements())
        added = list((Counter(new["shapes"]) - common).elements())
        for before, after in pair_shapes(removed, added, lambda a, b: a[0] == b[0] and size(a) == size(b)):
            dx = (after[2] - before[2]) / units
            dy = (after[3] - before[3]) / units
            found.append(("moved", name, after[0], f"{place(after)}, was {place(before)}, by ({dx:+.3f}, {dy:+.3f}) um"))
        for before, after in pair_shapes(removed, added, lambda a, b: size(a) == size(b)):
            found.append(("layer", name, after[0], f"other layer: {place(after)}, was {place(before)}"))
        for before, after in pair_shapes(removed, added, lambda a, b: a[0] == b[0]):
            found.append(("resized", name, after[0], f"{place(after)}, was {place(before)}"))
        for shape in sorted(removed):
            found.append(("removed", name, shape[0], place(shape)))
        for shape in sorted(added):
            found.append(("added", name, shape[0], place(shape)))
    return found


def command_release(arguments):
    label = f"{arguments.level} {arguments.revision} against release {arguments.release}"
    try:
        entries = read_allowed(arguments.allowed, arguments.level, arguments.revision)
        reference = read_list(arguments.reference, LIST_UNITS)
        revised = read_list(arguments.pins, LIST_UNITS)
    except (OSError, ValueError, tomllib.TOMLDecodeError, ListError) as error:
        print(f"FAIL pin list {label}: {error}")
        return 1

    found = differences(reference, revised, LIST_UNITS)
    used = Counter()
    refused = 0
    for change, name, layer, text in found:
        allowed_by = next((number for number, entry in entries if entry["change"] == change
                           and name in entry["pins"] and entry["layer"] == layer), None)
        if allowed_by is None:
            refused += 1
            print(f"  {change} {name}: {text}")
        else:
            used[allowed_by] += 1
            print(f"  {change} {name}: {text}; allowed by entry {allowed_by}")
    for number, entry in entries:
        if used[number]:
            print(f"  entry {number}, {used[number]} differences: {entry['reason']}")
        else:
            print(f"  entry {number} unused: {entry['change']} "
                  f"{'/'.join(entry['pins'])} on {entry['layer']}")
    counts = Counter(change for change, *_ in found)
    summary = (f"{arguments.pins} against {arguments.reference}: {len(reference)} rows then, {len(revised)} now, "
               + ", ".join(f"{counts[change]} {change}" for change in CHANGES))
    if refused:
        print(f"FAIL pin list {label}: {refused} of {len(found)} differences not allowed; {summary}")
        return 1
    if found:
        print(f"PASS pin list {label}: {len(found)} differences, all allowed in {arguments.allowed}; {summary}")
    else:
        print(f"PASS pin list {label}: equal; {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    layout = commands.add_parser("layout")
    layout.add_argument("--level", required=True)
    layout.add_argument("--pins", required=True)
    layout.add_argument("--def", dest="def_file", required=True)
    release = commands.add_parser("release")
    release.add_argument("--level", required=True)
    release.add_argument("--revision", required=True)
    release.add_argument("--release", required=True)
    release.add_argument("--reference", required=True)
    release.add_argument("--pins", required=True)
    release.add_argument("--allowed", required=True)
    arguments = parser.parse_args()
    if arguments.command == "layout":
        return command_layout(arguments)
    return command_release(arguments)


if __name__ == "__main__":
    sys.exit(main())

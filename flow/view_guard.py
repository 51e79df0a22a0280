#!/usr/bin/env python3
import argparse
import re
import sys

CHECKS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling"}
EDGES = {"rising_edge", "falling_edge"}
UNGUARDED = {"min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"}
DELAY_TABLES = {"cell_rise", "cell_fall"}
CHECK_TABLES = {"rise_constraint", "fall_constraint"}
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
ROW = re.compile(r'\s*(values\s*\()?\s*"')


class GuardError(Exception):
    pass


def closing(lines, start, path):
    depth = 0
    for end in range(start, len(lines)):
        depth += lines[end].count("{") - lines[end].count("}")
        if depth == 0:
            return end
    raise GuardError(f"{path}:{start + 1}: a group without its closing brace")


def table_rows(lines, start, end, tables):
    """Line numbers of the table rows in lines[start:end + 1] that belong to the named tables."""
    table = None
    rows = []
    for index in range(start, end + 1):
        opening = re.match(r"\s*(\w+)\s*\(", lines[index])
        if opening and opening.group(1) not in ("values", "index_1", "index_2", "index_3"):
            table = opening.group(1)
        if table in tables and ROW.match(lines[index]):
            rows.append(index)
        if lines[index].strip() == "}":
            table = None
    return rows


def timing_groups(lines, path):
    """Every timing() group with its pin, type, related pin and table rows."""
    groups = []
    pin = None
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if match:
            pin = match.group(1)
        if not re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            continue
        end = closing(lines, index, path)
        body = lines[index:end + 1]
        kinds = [match.group(1) for text in body
                 for match in [re.match(r"\s*timing_type\s*:\s*(\w+)", text)] if match]
        related = [match.group(1) for text in body
                   for match in [re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?', text)] if match]
        if len(kinds) != 1 or len(related) > 1 or pin is None:
            raise GuardError(f"{path}:{index + 1}: a timing group without one pin and one type")
        if kinds[0] not in UNGUARDED and not related:
            raise GuardError(f"{path}:{index + 1}: a {kinds[0]} group without a related pin")
        groups.append({"line": index, "end": end, "pin": pin, "kind": kinds[0],
                       "related": related[0] if related else None})
    return groups


def mean_delay(lines, group):
    values = [float(number) for index in table_rows(lines, group["line"], group["end"], DELAY_TABLES)
              for number in NUMBER.findall(lines[index].partition('"')[2])]
    return sum(values) / len(values) if values else None


def shift_rows(lines, group, tables, offset, path):
    rows = table_rows(lines, group["line"], group["end"], tables)
    if not rows:
        raise GuardError(f"{path}:{group['line'] + 1}: a {group['kind']} group of {group['pin']} without a table")

    def move(match):
        value = float(match.group(0)) + offset
        if value < 0 and tables is DELAY_TABLES:
            raise GuardError(f"{path}: a delay of {match.group(0)} ps of {group['pin']} would fall below 0")
        text = f"{value:.3f}".rstrip("0").rstrip(".")
        return "0" if text == "-0" else text

    for index in rows:
        head, quote, rest = lines[index].partition('"')
        lines[index] = head + quote + NUMBER.sub(move, rest)


def guard(lines, setup_ps, hold_ps, path):
    counts = {}
    edges = {}
    for group in timing_groups(lines, path):
        kind = group["kind"]
        if kind in UNGUARDED:
            continue
        if kind in CHECKS:
            offset = setup_ps if kind.startswith("setup") else hold_ps
            shift_rows(lines, group, CHECK_TABLES, offset, path)
            counts[kind] = counts.get(kind, 0) + 1
        elif kind in EDGES:
            edges.setdefault((group["pin"], group["related"], kind), []).append(group)
        else:
            raise GuardError(f"{path}:{group['line'] + 1}: timing type {kind}, which the guard does not know")

    # A clock-to-output arc comes as two groups, one with the early and one
    # with the late times, and the early one is told by its smaller delays.
    for (pin, related, kind), pair in sorted(edges.items()):
        if len(pair) != 2:
            raise GuardError(f"{path}: {len(pair)} {kind} groups from {related} to {pin}, where the guard needs "
                             f"one with early and one with late times")
        means = [mean_delay(lines, group) for group in pair]
        if None in means or means[0] == means[1]:
            raise GuardError(f"{path}: the {kind} groups from {related} to {pin} cannot be told apart")
        early, late = (pair[0], pair[1]) if means[0] < means[1] else (pair[1], pair[0])
        shift_rows(lines, early, DELAY_TABLES, -hold_ps, path)
        shift_rows(lines, late, DELAY_TABLES, setup_ps, path)
        counts[f"{kind}, early and late"] = counts.get(f"{kind}, early and late", 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup-ps", type=float, required=True)
    parser.add_argument("--hold-ps", type=float, required=True)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        with open(arguments.input) as handle:
            lines = handle.read().split("\n")
        if not any(re.match(r'\s*time_unit\s*:\s*"1ps"\s*;', line) for line in lines):
            raise GuardError(f"{arguments.input}: the time unit is not 1ps")
        counts = guard(lines, arguments.setup_ps, arguments.hold_ps, arguments.input)
        for kind in ("setup_rising", "hold_rising", "rising_edge, early and late"):
            if kind not in counts:
                raise GuardError(f"{arguments.input}: no {kind} group")
        comments = [index for index, line in enumerate(lines) if re.match(r'\s*comment\s*:\s*"', line)]
        if len(comments) != 1:
            raise GuardError(f"{arguments.input}: {len(comments)} library comments")
        note = (f"port checks and clock-to-output arcs guarded by {arguments.setup_ps:g} ps for setup "
                f"and {arguments.hold_ps:g} ps for hold against the routed layout")
        lines[comments[0]] = re.sub(r'comment\s*:\s*".*"', f'comment : "{note}"', lines[comments[0]])
    except (OSError, ValueError, GuardError) as error:
        print(f"FAIL view guard: {error}")
        return 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    moved = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    print(f"view guard: {arguments.setup_ps:g} ps for setup and {arguments.hold_ps:g} ps for hold on {moved} "
          f"in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

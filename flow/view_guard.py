#!/usr/bin/env python3
import argparse
import re
import sys

# The writer puts the early clock-to-output times in the groups that carry an
# sdf_cond and says so in a comment, which is read before anything is moved.
EARLY_NOTE = "Early times stand in the groups with an sdf_cond."
CHECKS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling"}
EDGES = {"rising_edge", "falling_edge"}
UNGUARDED = {"min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"}
DELAY_TABLES = {"cell_rise", "cell_fall"}
CHECK_TABLES = {"rise_constraint", "fall_constraint"}
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


class GuardError(Exception):
    pass


def shifted(line, offset, where, floor=None):
    def move(match):
        value = float(match.group(0)) + offset
        if floor is not None and value < floor:
            raise GuardError(f"{where}: a delay of {match.group(0)} ps would fall below {floor} ps")
        text = f"{value:.3f}".rstrip("0").rstrip(".")
        return "0" if text == "-0" else text

    head, quote, rest = line.partition('"')
    if not quote:
        raise GuardError(f"{where}: no table row in '{line.strip()}'")
    return head + quote + NUMBER.sub(move, rest)


def guard_group(lines, start, guards, counts, path):
    """Move the tables of one timing() group, lines[start:] up to its closing brace."""
    depth = 0
    end = start
    for end in range(start, len(lines)):
        depth += lines[end].count("{") - lines[end].count("}")
        if depth == 0:
            break
    else:
        raise GuardError(f"{path}:{start + 1}: timing group without its closing brace")
    group = lines[start:end + 1]
    kinds = [match.group(1) for line in group for match in [re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)] if match]
    if len(kinds) != 1:
        raise GuardError(f"{path}:{start + 1}: a timing group with {len(kinds)} timing types")
    kind = kinds[0]
    early = any(re.match(r"\s*sdf_cond\s*:", line) for line in group)
    if kind in UNGUARDED:
        counts[kind] = counts.get(kind, 0) + 1
        return end + 1
    if kind in CHECKS:
        tables, floor, label = CHECK_TABLES, None, kind
        offset = guards["setup"] if kind.startswith("setup") else guards["hold"]
    elif kind in EDGES:
        tables = DELAY_TABLES
        if early:
            offset, floor, label = -guards["hold"], 0.0, f"{kind}, early"
        else:
            offset, floor, label = guards["setup"], None, f"{kind}, late"
    else:
        raise GuardError(f"{path}:{start + 1}: timing type {kind}, which this guard does not know")

    table = None
    moved = 0
    for index in range(start, end + 1):
        line = lines[index]
        opening = re.match(r"\s*(\w+)\s*\(", line)
        if opening and opening.group(1) not in ("values", "index_1", "index_2", "index_3"):
            table = opening.group(1)
        if table in tables and re.match(r'\s*(values\s*\()?\s*"', line):
            lines[index] = shifted(line, offset, f"{path}:{index + 1}", floor)
            moved += 1
        if line.strip() == "}":
            table = None
    if moved == 0:
        raise GuardError(f"{path}:{start + 1}: a {kind} group without a table to guard")
    counts[label] = counts.get(label, 0) + 1
    return end + 1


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
        if not any(EARLY_NOTE in line for line in lines):
            raise GuardError(f"{arguments.input}: no note that tells the early groups")
        if not any(re.match(r"\s*time_unit\s*:\s*\"1ps\"\s*;", line) for line in lines):
            raise GuardError(f"{arguments.input}: the time unit is not 1ps")
        guards = {"setup": arguments.setup_ps, "hold": arguments.hold_ps}
        counts = {}
        index = 0
        while index < len(lines):
            if re.match(r"\s*timing\s*\(\s*\)\s*\{", lines[index]):
                index = guard_group(lines, index, guards, counts, arguments.input)
            else:
                index += 1
        comments = [index for index, line in enumerate(lines) if re.match(r'\s*comment\s*:\s*"', line)]
        if len(comments) != 1:
            raise GuardError(f"{arguments.input}: {len(comments)} library comments")
        note = (f"port checks and clock-to-output arcs guarded by {arguments.setup_ps:g} ps for setup "
                f"and {arguments.hold_ps:g} ps for hold against the routed layout")
        lines[comments[0]] = re.sub(r'comment\s*:\s*".*"', f'comment : "{note}"', lines[comments[0]])
    except (OSError, GuardError) as error:
        print(f"FAIL view guard: {error}")
        return 1
    for kind in ("setup_rising", "hold_rising", "rising_edge, late", "rising_edge, early"):
        if kind not in counts:
            print(f"FAIL view guard: no {kind} group in {arguments.input}")
            return 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    moved = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()) if kind not in UNGUARDED)
    print(f"view guard: {arguments.setup_ps:g} ps for setup and {arguments.hold_ps:g} ps for hold on {moved} "
          f"in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import csv
import os
import sys


def read_table(path):
    with open(path, newline="") as table:
        rows = [row for row in csv.reader(table, delimiter="\t") if row and not row[0].startswith("#")]
    header, rows = rows[0], rows[1:]
    return [dict(zip(header, row)) for row in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="tab-separated mutations")
    parser.add_argument("--name", required=True, help="row of the table")
    parser.add_argument("--output", required=True, help="folder for the mutated copy")
    arguments = parser.parse_args()

    matches = [row for row in read_table(arguments.table) if row["name"] == arguments.name]
    if len(matches) != 1:
        sys.exit(f"FAIL mutate: {len(matches)} rows named {arguments.name} in {arguments.table}")
    mutation = matches[0]

    # The frozen line must hold the text exactly once, or the table no longer
    # matches the RTL and the proof would be about some other change.
    with open(mutation["file"]) as source:
        lines = source.readlines()
    number = int(mutation["line"])
    if number > len(lines):
        sys.exit(f"FAIL mutate: {mutation['file']} has no line {number}")
    line = lines[number - 1]
    if line.count(mutation["find"]) != 1:
        sys.exit(f"FAIL mutate: {mutation['file']}:{number} does not hold '{mutation['find']}' exactly once")
    lines[number - 1] = line.replace(mutation["find"], mutation["replace"])

    os.makedirs(arguments.output, exist_ok=True)
    target = os.path.join(arguments.output, os.path.basename(mutation["file"]))
    with open(target, "w") as copy:
        copy.writelines(lines)
    print(f"mutant {arguments.name}: {mutation['file']}:{number}")
    print(f"- {line.strip()}")
    print(f"+ {lines[number - 1].strip()}")


if __name__ == "__main__":
    main()

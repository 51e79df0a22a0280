#!/usr/bin/env python3
"""Each sign-off run's parasitics belong to the layout that a check reads: the
run's report lists the checksum of every file it read, the DEF among them."""
import argparse
import hashlib
import json
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pairs", nargs="+", metavar="REPORT=DEF",
                        help="a sign-off run's report.json and the DEF whose parasitics are taken from it")
    arguments = parser.parse_args()
    failures = []
    for pair in arguments.pairs:
        report, _, layout = pair.partition("=")
        try:
            with open(report) as handle:
                inputs = json.load(handle)["inputs"]
            actual = sha256(layout)
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL parasitics source: {error}")
            return 1
        if layout not in inputs:
            failures.append(f"{report} lists no {layout}")
        elif inputs[layout] != actual:
            failures.append(f"{report} read another {layout}")
        else:
            print(f"  {report}: {layout} {actual[:12]}")
    if failures:
        for failure in failures:
            print(f"FAIL parasitics source: {failure}")
        return 1
    print(f"PASS parasitics source: {len(arguments.pairs)} runs read the layouts checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys

PORT = re.compile(r"^port (\S+) (input|output|bidirect) (\S+) (-?\d+(?:\.\d+)?|none) (-?\d+(?:\.\d+)?|none)$")
SESSION = re.compile(r"^session (helper|handoff) level (\S+) corners (\S+) sdc (\S+)$")


class ReportError(Exception):
    pass


def read_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    if not lines:
        raise ReportError(f"{path} is empty")
    session = SESSION.match(lines[0])
    if not session:
        raise ReportError(f"{path} line 1 is no session line: {lines[0]}")
    if lines[-1] != "end":
        raise ReportError(f"{path} does not end with 'end'")
    slacks = {}
    for number, line in enumerate(lines[1:-1], start=2):
        match = PORT.match(line)
        if not match:
            raise ReportError(f"{path} line {number} is not understood: {line}")
        name, _, corner, setup, hold = match.groups()
        if (name, corner) in slacks:
            raise ReportError(f"{path} line {number} repeats port {name} at {corner}")
        slacks[(name, corner)] = (setup, hold)
    if not slacks:
        raise ReportError(f"{path} lists no port")
    return session.group(1), session.group(2), session.group(3).split(","), slacks


def difference(reference, handoff):
    if reference == "none" and handoff == "none":
        return 0.0
    if "none" in (reference, handoff):
        return None
    return abs(float(reference) - float(handoff))


def compare(label, reference_path, handoff_path, tolerance):
    reference_kind, reference_level, reference_corners, reference = read_report(reference_path)
    handoff_kind, handoff_level, handoff_corners, handoff = read_report(handoff_path)
    faults = []
    if (reference_kind, handoff_kind) != ("helper", "handoff"):
        faults.append(f"sessions are {reference_kind} and {handoff_kind}, not helper and handoff")
    if reference_level != handoff_level:
        faults.append(f"levels differ: {reference_level} and {handoff_level}")
    if reference_corners != handoff_corners:
        faults.append(f"corners differ: {reference_corners} and {handoff_corners}")
    for key in sorted(set(reference) - set(handoff)):
        faults.append(f"port {key[0]} at {key[1]} is missing under the hand-off constraints")
    for key in sorted(set(handoff) - set(reference)):
        faults.append(f"port {key[0]} at {key[1]} is missing under the level's own constraints")
    worst = {"setup": 0.0, "hold": 0.0}
    unconstrained = 0
    for key in sorted(set(reference) & set(handoff)):
        for index, check in enumerate(("setup", "hold")):
            ours, theirs = reference[key][index], handoff[key][index]
            gap = difference(ours, theirs)
            if ours == "none" and theirs == "none":
                unconstrained += 1
            if gap is None or gap > tolerance:
                faults.append(f"port {key[0]} at {key[1]}: {check} slack {ours} ps with the helper, "
                              f"{theirs} ps with the hand-off constraints")
            elif gap > worst[check]:
                worst[check] = gap
    ports = len({name for name, _ in reference})
    corners = ",".join(reference_corners)
    if faults:
        for fault in faults[:20]:
            print(f"FAIL handoff sdc {label}: {fault}")
        if len(faults) > 20:
            print(f"FAIL handoff sdc {label}: {len(faults) - 20} more differences")
        return False
    print(f"PASS handoff sdc {label}: {ports} ports at {corners}, largest difference "
          f"{worst['setup']:.4f} ps setup and {worst['hold']:.4f} ps hold, "
          f"{unconstrained} checks unconstrained in both")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--pair", nargs=3, action="append", required=True,
                        metavar=("LABEL", "HELPER_REPORT", "HANDOFF_REPORT"))
    arguments = parser.parse_args()
    failed = 0
    for label, reference_path, handoff_path in arguments.pair:
        try:
            passed = compare(label, reference_path, handoff_path, arguments.tolerance_ps)
        except ReportError as error:
            print(f"FAIL handoff sdc {label}: {error}")
            passed = False
        failed += not passed
    if failed:
        print(f"FAIL handoff sdc: {failed} of {len(arguments.pair)} pairs of reports differ or cannot be read")
        return 1
    print(f"PASS handoff sdc: {len(arguments.pair)} pairs of reports agree within {arguments.tolerance_ps} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())

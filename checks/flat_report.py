#!/usr/bin/env python3
import argparse
import re
import sys

STAGE_NOTES = {
    "placed": "placed layout: parasitics estimated from placement, ideal clocks before the tree",
    "final": "routed layout: extracted parasitics",
}


class MissingSection(Exception):
    pass


class ForeignParasitics(Exception):
    pass


def read_report(path):
    sections = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("section "):
                current = line[len("section "):].strip()
                sections[current] = {}
            elif current is not None and line.strip():
                key, _, value = line.partition(" ")
                if key in ("latest", "earliest"):
                    level, time, pin = value.split(" ", 2)
                    sections[current].setdefault(key, {})[level] = (float(time), pin.strip("{}"))
                else:
                    sections[current][key] = value
    return sections


def section(sections, name, path):
    if name not in sections:
        raise MissingSection(f"no section '{name}' in {path}")
    return sections[name]


def field(values, key, name, path):
    if key not in values:
        raise MissingSection(f"no '{key}' in section '{name}' of {path}")
    return values[key]


def session_label(sections, path):
    session = section(sections, "session", path)
    stage = field(session, "stage", "session", path)
    # The placement estimates leave out tie cells' nets and some short ones,
    # and come from the placed layout by their own rule; an extraction must
    # cover every driver with a load.
    wires = section(sections, "parasitics", path)
    loaded = int(field(wires, "unannotated_with_loads", "parasitics", path))
    partial = int(field(wires, "partially_unannotated", "parasitics", path))
    if stage != "placed" and (loaded or partial):
        raise ForeignParasitics(f"parasitics of another layout in {path}: {loaded} drivers with loads have "
                                f"no wires, {partial} only some")
    return f"{field(session, 'corner', 'session', path)} {field(session, 'mode', 'session', path)}", \
        field(session, "stage", "session", path)


def command_clock(arguments):
    failures = []
    stages = set()
    worst_insertion = None
    worst_skew = None
    for path in arguments.reports:
        try:
            sections = read_report(path)
            label, stage = session_label(sections, path)
            stages.add(stage)
            if stage == "placed":
                raise MissingSection(f"no clock tree in the placed layout of {path}: insertion and skew "
                                     f"are judged on the routed layout (CHECK_STAGE=final)")
            clocks = [name for name in sections if name.startswith("clock ") and name != "clock reach"]
            if not clocks:
                raise MissingSection(f"no clock section in {path}")
            reach = section(sections, "clock reach", path)
            unclocked = int(field(reach, "unclocked", "clock reach", path))
            skewed = section(sections, f"clock {arguments.clock}", path)
            latest = field(skewed, "latest", f"clock {arguments.clock}", path)
            earliest = field(skewed, "earliest", f"clock {arguments.clock}", path)
        except (OSError, ValueError, MissingSection, ForeignParasitics) as error:
            print(f"FAIL clock: {error}")
            return 1

        insertion = max((sections[name]["latest"]["all"] + (name[len("clock "):],) for name in clocks
                         if "latest" in sections[name]), default=None)
        if insertion is None:
            print(f"FAIL clock: no register arrival in {path}")
            return 1
        skew = latest["all"][0] - earliest["all"][0]
        print(f"  {label}: insertion {insertion[0]:.1f} ps at {insertion[1]} ({insertion[2]}), "
              f"{arguments.clock} skew {skew:.1f} ps over {field(skewed, 'registers', 'clock', path)} registers")
        for level in sorted(latest):
            if level != "all":
                print(f"    {arguments.clock} in {level}: {earliest[level][0]:.1f} to {latest[level][0]:.1f} ps")
        if unclocked:
            print(f"    {unclocked} of {reach['flip_flops']} flip-flops get no clock edge")
            failures.append(f"{unclocked} flip-flops without a clock at {label}")
        if insertion[0] > arguments.insertion_limit:
            failures.append(f"insertion {insertion[0]:.1f} ps at {label}")
        if skew > arguments.skew_limit:
            failures.append(f"skew {skew:.1f} ps at {label}")
        if worst_insertion is None or insertion[0] > worst_insertion:
            worst_insertion = insertion[0]
        if worst_skew is None or skew > worst_skew:
            worst_skew = skew

    notes = "; ".join(STAGE_NOTES.get(stage, stage) for stage in sorted(stages))
    summary = (f"insertion {worst_insertion:.1f} ps (limit {arguments.insertion_limit:g}), "
               f"{arguments.clock} skew {worst_skew:.1f} ps (limit {arguments.skew_limit:g}); {notes}")
    if failures:
        print(f"FAIL clock: {summary}")
        return 1
    print(f"PASS clock: {summary}")
    return 0


# startpoint, endpoint and slack of each path in a full report
def read_paths(path):
    paths = []
    start = end = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^Startpoint: (\S+)", line)
            if match:
                start = match.group(1)
                continue
            match = re.match(r"^Endpoint: (\S+)", line)
            if match:
                end = match.group(1)
                continue
            match = re.match(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)", line)
            if match and start and end:
                paths.append((float(match.group(1)), start, end))
                start = end = None
    return paths


def command_crossing(arguments):
    failures = []
    stages = set()
    worst = {"setup": [], "hold": []}
    figures = {"setup": [], "hold": []}
    sessions = []
    print(f"  {'session':12} {'check':6} {'endpoints':>9} {'violating':>9} {'WNS (ps)':>12} {'TNS (ps)':>16}")
    for path in arguments.reports:
        try:
            sections = read_report(path)
            label, stage = session_label(sections, path)
            stages.add(stage)
            sessions.append((label, sections))
            # before the tree the propagated clocks are unbuffered nets, so
            # the placed layout is judged with ideal clocks
            judged = "ideal" if stage == "placed" else "propagated"
            for check in ("setup", "hold"):
                name = f"crossing {check} {judged}"
                values = section(sections, name, path)
                endpoints = int(field(values, "endpoints", name, path))
                violations = int(field(values, "violations", name, path))
                wns = field(values, "wns", name, path)
                tns = float(field(values, "tns", name, path))
                paths_file = field(values, "paths", name, path)
                print(f"  {label:12} {check:6} {endpoints:9d} {violations:9d} {wns:>12} {tns:16.1f}")
                if endpoints == 0:
                    failures.append(f"no crossing {check} path at {label}")
                    continue
                figures[check].append((float(wns), tns, label))
                if violations:
                    failures.append(f"{check} at {label}")
                worst[check].extend((slack, label, start, end) for slack, start, end in read_paths(paths_file))
        except (OSError, ValueError, MissingSection, ForeignParasitics) as error:
            print(f"FAIL flat timing: {error}")
            return 1

    ideal = []
    ideal_paths = {"setup": [], "hold": []}
    unjudged = "propagated" if stages == {"placed"} else "ideal"
    for label, sections in sessions:
        for check in ("setup", "hold"):
            values = sections.get(f"crossing {check} {unjudged}")
            if values:
                ideal.append(f"  {label:12} {check:6} {values.get('endpoints', '?'):>9} "
                             f"{values.get('violations', '?'):>9} {values.get('wns', '?'):>12} "
                             f"{float(values.get('tns', 'nan')):16.1f}")
                if "paths" in values:
                    ideal_paths[check].extend((slack, label, start, end)
                                              for slack, start, end in read_paths(values["paths"]))
    if ideal:
        print(f"  the same paths with {unjudged} clocks, not judged:")
        print("\n".join(ideal))
        for check in ("setup", "hold"):
            for slack, label, start, end in sorted(ideal_paths[check])[:10]:
                print(f"    {check:5} {slack:10.1f} ps  {label:10}  {start} -> {end}")

    for check in ("setup", "hold"):
        ranked = sorted(worst[check])[:10]
        if not ranked:
            print(f"FAIL flat timing: no {check} paths listed")
            return 1
        print(f"  worst {len(ranked)} crossing paths, {check}:")
        for slack, label, start, end in ranked:
            print(f"    {slack:12.1f} ps  {label:10}  {start} -> {end}")

    notes = "; ".join(STAGE_NOTES.get(stage, stage) for stage in sorted(stages))
    parts = []
    for check in ("setup", "hold"):
        if figures[check]:
            wns, _, wns_label = min(figures[check])
            _, tns, tns_label = min(figures[check], key=lambda figure: figure[1])
            parts.append(f"{check} WNS {wns:.1f} ps ({wns_label}), worst TNS {tns:.1f} ps ({tns_label})")
    summary = f"paths between top and block registers, {', '.join(parts)}; {notes}"
    if failures:
        print(f"FAIL flat timing: {summary}")
        return 1
    print(f"PASS flat timing: {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    clock = commands.add_parser("clock")
    clock.add_argument("--clock", required=True, help="clock whose skew is judged")
    clock.add_argument("--insertion-limit", type=float, required=True, help="ps")
    clock.add_argument("--skew-limit", type=float, required=True, help="ps")
    clock.add_argument("reports", nargs="+")
    crossing = commands.add_parser("crossing")
    crossing.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "clock":
        return command_clock(arguments)
    return command_crossing(arguments)


if __name__ == "__main__":
    sys.exit(main())

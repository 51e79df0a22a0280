#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from pin_list import DefError, read_header, read_pins, statements  # noqa: E402


class ViewError(Exception):
    pass


# abstract against the layout

def read_lef(path, macro):
    """Outline and pins of one macro of a LEF file, in microns relative to its lower left corner."""
    size = None
    origin = (0.0, 0.0)
    pins = {}
    inside = False
    pin = None
    layer = None
    in_port = False
    obstruction_layers = set()
    in_obstruction = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            where = f"{path}:{number}"
            if not inside:
                if words[:2] == ["MACRO", macro]:
                    inside = True
                continue
            keyword = words[0]
            if keyword == "END" and len(words) > 1 and words[1] == macro:
                break
            if in_obstruction:
                if keyword == "END":
                    in_obstruction = False
                elif keyword == "LAYER":
                    obstruction_layers.add(words[1])
                continue
            if pin is None:
                if keyword == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise ViewError(f"{where}: unreadable SIZE line")
                    size = (float(words[1]), float(words[3]))
                elif keyword == "ORIGIN":
                    origin = (float(words[1]), float(words[2]))
                elif keyword == "PIN":
                    pin = words[1]
                    if pin in pins:
                        raise ViewError(f"{where}: pin {pin} twice")
                    pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
                elif keyword == "OBS":
                    in_obstruction = True
                continue
            if keyword == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                continue
            if keyword == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif keyword == "USE":
                pins[pin]["use"] = words[1]
            elif keyword == "PORT":
                in_port = True
                layer = None
            elif keyword == "END" and in_port:
                in_port = False
            elif keyword == "LAYER" and in_port:
                layer = words[1]
            elif keyword == "RECT" and in_port:
                if layer is None:
                    raise ViewError(f"{where}: RECT before LAYER in pin {pin}")
                values = [word for word in words[1:] if word != ";"]
                if values and values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4:
                    raise ViewError(f"{where}: unreadable RECT in pin {pin}")
                x0, y0, x1, y1 = (float(value) for value in values)
                pins[pin]["shapes"].append((layer, x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1]))
            elif keyword in ("POLYGON", "VIA"):
                raise ViewError(f"{where}: {keyword} in pin {pin}, which this check does not read")
    if not inside:
        raise ViewError(f"{path}: no MACRO {macro}")
    if size is None:
        raise ViewError(f"{path}: MACRO {macro} has no SIZE")
    for name, values in pins.items():
        if values["direction"] is None:
            raise ViewError(f"{path}: pin {name} has no DIRECTION")
        if not values["shapes"]:
            raise ViewError(f"{path}: pin {name} has no shape")
    return size, pins, obstruction_layers


def special_shapes(path, nets):
    """Rectangles of the special wiring of the named nets, by net, in database units; vias left out."""
    shapes = {net: [] for net in nets}
    for tokens in statements(path, "SPECIALNETS"):
        if len(tokens) < 2 or tokens[0] != "-" or tokens[1] not in shapes:
            continue
        net = tokens[1]
        index = 2
        layer = width = None
        points = []

        def close():
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                half = width // 2
                if y0 == y1:
                    shapes[net].append((layer, min(x0, x1), y0 - half, max(x0, x1), y0 + half))
                elif x0 == x1:
                    shapes[net].append((layer, x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
                else:
                    raise DefError(f"{path}: net {net}: diagonal wire on {layer}")

        while index < len(tokens):
            word = tokens[index]
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and index + 2 < len(tokens) \
                    and (word == "NEW" or tokens[index - 1] == "+"):
                close()
                points = []
                step = 2 if word == "SHIELD" else 1
                layer = tokens[index + step]
                width = int(tokens[index + step + 1])
                index += step + 2
            elif word == "(" and layer is not None:
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) not in (2, 3):
                    raise DefError(f"{path}: net {net}: unreadable point {' '.join(values)}")
                last = points[-1] if points else (None, None)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if x is None or y is None:
                    raise DefError(f"{path}: net {net}: '*' in a first point")
                if len(values) == 3 and values[2] != "0":
                    raise DefError(f"{path}: net {net}: wire extension, which this check does not read")
                points.append((x, y))
                index = end + 1
            elif word == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("RECT", "POLYGON"):
                raise DefError(f"{path}: net {net}: {tokens[index + 1]} in special wiring, which this check "
                               f"does not read")
            elif word == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "STYLE", "MASK", "USE",
                                                                                  "WEIGHT", "SOURCE", "ORIGINAL",
                                                                                  "PATTERN", "ESTCAP", "VOLTAGE"):
                if layer is not None and tokens[index + 1] not in ("SHAPE", "STYLE", "MASK"):
                    close()
                    points = []
                    layer = None
                index += 3
            else:
                index += 1
        close()
    return shapes


def nanometres(box, scale):
    return tuple(round(value * scale) for value in box)


def command_lef(arguments):
    try:
        units, die = read_header(arguments.def_file)
        die_um, def_pins = read_pins(arguments.def_file)
        size, lef_pins, obstruction_layers = read_lef(arguments.lef, arguments.macro)
        supplies = [name for name, values in lef_pins.items()
                    if values["use"] in ("POWER", "GROUND") and name not in def_pins]
        wiring = special_shapes(arguments.def_file, supplies) if supplies else {}
    except (OSError, ValueError, IndexError, DefError, ViewError) as error:
        print(f"FAIL views lef: {error}")
        return 1

    faults = []
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    if round(size[0] * units) != die[2] - die[0] or round(size[1] * units) != die[3] - die[1]:
        faults.append(f"outline: LEF SIZE {size[0]:.3f} BY {size[1]:.3f}, DEF die {width:.3f} x {height:.3f} um")

    def lef_boxes(name):
        return sorted((layer, *nanometres((x0 + die_um[0], y0 + die_um[1], x1 + die_um[0], y1 + die_um[1]), units))
                      for layer, x0, y0, x1, y1 in lef_pins[name]["shapes"])

    shapes = 0
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins:
            faults.append(f"{name}: in the DEF, not in the LEF")
            continue
        lef_direction = lef_pins[name]["direction"]
        boxes = lef_boxes(name)
        shapes += len(boxes)
        if name in def_pins:
            def_direction, def_shapes = def_pins[name]
            expected = sorted((layer, *nanometres(box, units)) for layer, *box in def_shapes)
            source = "pin"
        elif name in wiring:
            def_direction = "INOUT"
            layers = {box[0] for box in boxes}
            expected = sorted(box for box in wiring[name] if box[0] in layers)
            source = f"special wiring on {', '.join(sorted(layers))}"
        else:
            faults.append(f"{name}: in the LEF, not in the DEF")
            continue
        if lef_direction != def_direction:
            faults.append(f"{name}: direction {lef_direction} in the LEF, {def_direction} in the DEF")
        if boxes != expected:
            missing = [box for box in expected if box not in boxes]
            extra = [box for box in boxes if box not in expected]
            faults.append(f"{name}: {len(boxes)} shapes in the LEF against {len(expected)} of the DEF's {source}"
                          + (f", such as DEF {format_box(missing[0], units)}" if missing else "")
                          + (f", such as LEF {format_box(extra[0], units)}" if extra else ""))

    for fault in faults[:20]:
        print(f"  {fault}")
    summary = (f"{arguments.macro} abstract {arguments.lef} against {arguments.def_file}: outline "
               f"{size[0]:.3f} x {size[1]:.3f} um, {len(lef_pins)} pins with {shapes} shapes, "
               f"obstructions on {' '.join(sorted(obstruction_layers)) or 'no layer'}")
    if faults:
        print(f"FAIL views lef: {len(faults)} of the pins or the outline differ; {summary}")
        return 1
    print(f"PASS views lef: {summary}")
    return 0


def format_box(box, units):
    layer, *values = box
    return f"{layer} ({' '.join(f'{value / units:.3f}' for value in values)})"


# a netlist that holds the block's timing view as one instance

def command_wrapper(arguments):
    try:
        with open(arguments.netlist) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL views wrapper: {error}")
        return 1
    match = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        print(f"FAIL views wrapper: no module {arguments.top} in {arguments.netlist}")
        return 1
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?([A-Za-z_][\w$]*)\s*;",
                              match.group(2), re.M)
    ports = [name.strip() for name in match.group(1).split(",")]
    declared = {name for _, _, name in declarations}
    if not ports or set(ports) != declared:
        print(f"FAIL views wrapper: the port list of {arguments.top} and its declarations differ")
        return 1
    lines = [f"module {arguments.top}_view ({', '.join(ports)});"]
    for direction, bits, name in declarations:
        lines.append(f"  {direction} {bits.strip() + ' ' if bits else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    lines.append(f"  {arguments.top} u_view (\n    {connections}\n  );")
    lines.append("endmodule")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"views wrapper: {len(ports)} ports of {arguments.top} in {arguments.output}")
    return 0


# timing view against flat timing

def read_ports(path):
    """{port: {'direction': d, 'clock': c, 'max': (slack, arrival), 'min': (...)}} of a session report."""
    ports = {}
    session = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "session":
                session = dict(zip(words[1::2], words[2::2]))
                continue
            if words[0] == "end":
                return session, ports
            if words[0] != "port" or len(words) != 9:
                raise ViewError(f"{path}:{number}: unreadable line '{line.strip()}'")
            _, name, direction, max_slack, max_arrival, min_slack, min_arrival, max_clock, min_clock = words
            values = {"direction": direction}
            for side, slack, arrival, clock in (("max", max_slack, max_arrival, max_clock),
                                                ("min", min_slack, min_arrival, min_clock)):
                if slack == "none":
                    values[side] = None
                else:
                    values[side] = (float(slack), float(arrival), clock)
            ports[name] = values
    raise ViewError(f"{path}: no 'end' line, so the session stopped early")


def command_timing(arguments):
    faults = []
    rows = []
    compared = 0
    for corner, flat_path, view_path in arguments.pair:
        try:
            flat_session, flat = read_ports(flat_path)
            view_session, view = read_ports(view_path)
        except (OSError, ValueError, ViewError) as error:
            print(f"FAIL views timing: {error}")
            return 1
        for session, path, kind in ((flat_session, flat_path, "flat"), (view_session, view_path, "view")):
            if not session or session.get("corner") != corner or session.get("kind") != kind:
                print(f"FAIL views timing: {path} is no {kind} session of corner {corner}")
                return 1
        if set(flat) != set(view):
            only = sorted(set(flat) ^ set(view))
            faults.append((math.inf, f"{corner}: ports differ between the sessions, such as {only[0]}"))
            continue
        if not flat:
            print(f"FAIL views timing: no port in {flat_path}")
            return 1
        timed = 0
        for name in sorted(flat):
            for side in ("max", "min"):
                flat_value = flat[name][side]
                view_value = view[name][side]
                if flat_value is None and view_value is None:
                    continue
                if flat_value is None or view_value is None:
                    faults.append((math.inf, f"{corner} {side} {name}: timed in the "
                                             f"{'view' if flat_value is None else 'flat run'} alone"))
                    continue
                timed += 1
                difference = view_value[0] - flat_value[0]
                guard = arguments.setup_guard_ps if side == "max" else arguments.hold_guard_ps
                pessimism = guard + arguments.tolerance_ps
                rows.append((difference, corner, side, name, flat[name]["direction"]))
                if difference > arguments.margin_ps:
                    faults.append((difference - arguments.margin_ps,
                                   f"{corner} {side} {name}: optimistic, slack {flat_value[0]:.1f} ps flat and "
                                   f"{view_value[0]:.1f} ps in the view"))
                elif difference < -pessimism:
                    faults.append((-difference - pessimism,
                                   f"{corner} {side} {name}: pessimistic, slack {flat_value[0]:.1f} ps flat and "
                                   f"{view_value[0]:.1f} ps in the view"))
        if timed == 0:
            print(f"FAIL views timing: no timed port at {corner}")
            return 1
        compared += timed

    # The difference is the view's slack less the flat slack, so a positive
    # one is optimistic, whichever the check.
    labels = {("input", "max"): "setup", ("input", "min"): "hold", ("output", "max"): "clock to output, late",
              ("output", "min"): "clock to output, early"}
    groups = {}
    for row in rows:
        key = (row[1], labels.get((row[4], row[2]), row[2]))
        groups.setdefault(key, []).append(row)
    print("  view slack less flat slack (ps), positive where the view is optimistic")
    print(f"  {'corner':6} {'check':24} {'ports':>5} {'lowest':>8} {'highest':>8}  {'port at highest':20} "
          f"port at lowest")
    for (corner, label), members in sorted(groups.items()):
        high = max(members)
        low = min(members)
        print(f"  {corner:6} {label:24} {len(members):5d} {low[0]:+8.2f} {high[0]:+8.2f}  {high[3]:20} {low[3]}")
    faults.sort(key=lambda fault: -fault[0])
    for _, fault in faults[:20]:
        print(f"  {fault}")
    optimistic = sum(1 for _, fault in faults if ": optimistic," in fault)
    pessimistic = sum(1 for _, fault in faults if ": pessimistic," in fault)
    other = len(faults) - optimistic - pessimistic
    if rows:
        high = max(rows)
        low = min(rows)
        extremes = (f"view - flat from {low[0]:+.2f} ps ({low[1]} {low[2]} {low[3]}) to {high[0]:+.2f} ps "
                    f"({high[1]} {high[2]} {high[3]})")
    else:
        extremes = "no difference"
    summary = (f"{compared} port checks at {', '.join(pair[0] for pair in arguments.pair)}, {extremes}; "
               f"optimism allowed {arguments.margin_ps:g} ps, pessimism {arguments.tolerance_ps:g} ps beyond the "
               f"guard of {arguments.setup_guard_ps:g} ps for setup and {arguments.hold_guard_ps:g} ps for hold")
    if faults:
        print(f"FAIL views timing: {optimistic} port checks optimistic beyond the margin, {pessimistic} pessimistic "
              f"beyond the guard and tolerance, {other} not compared; {summary}")
        return 1
    print(f"PASS views timing: {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--macro", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--output", required=True)
    timing = commands.add_parser("timing")
    timing.add_argument("--margin-ps", type=float, required=True)
    timing.add_argument("--setup-guard-ps", type=float, required=True)
    timing.add_argument("--hold-guard-ps", type=float, required=True)
    timing.add_argument("--tolerance-ps", type=float, required=True)
    timing.add_argument("--pair", nargs=3, action="append", required=True, metavar=("CORNER", "FLAT", "VIEW"))
    arguments = parser.parse_args()
    if arguments.command == "lef":
        return command_lef(arguments)
    if arguments.command == "wrapper":
        return command_wrapper(arguments)
    return command_timing(arguments)


if __name__ == "__main__":
    sys.exit(main())

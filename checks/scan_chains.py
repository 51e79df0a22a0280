#!/usr/bin/env python3
import argparse
import json
import re
import sys
import time

import netlist

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


def base_name(bit):
    return bit.split("[")[0]


def bit_index(bit):
    return int(bit.split("[")[1].rstrip("]")) if "[" in bit else 0


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.nets = {}
        self.instances = {}
        self.cache = {}

    def module_nets(self, name):
        if name not in self.nets:
            module = self.modules[name]
            self.nets[name] = netlist.Nets(module)
            self.instances[name] = {inst: (master, pins) for master, inst, pins in module.instances}
        return self.nets[name]

    # the chain from one scan input bit of a module to the output port that it reaches
    def trace(self, module_name, start):
        key = (module_name, start)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        nets = self.module_nets(module_name)
        instances = self.instances[module_name]
        net = nets.find(start)
        chain = {"flops": 0, "inverters": 0, "through": [], "end": None, "error": None}
        seen = set()
        while chain["error"] is None:
            if net in seen:
                chain["error"] = f"loop at net {net}"
                break
            seen.add(net)
            hits = self.chain_pins(module, nets, net)
            if len(hits) != 1:
                names = [hit[1] for hit in hits]
                chain["error"] = f"net {net} reaches {len(hits)} scan inputs or outputs: {names[:4]}" if hits \
                    else f"net {net} reaches no scan input or output"
                break
            kind, name, index, inverters = hits[0]
            chain["inverters"] += inverters
            if kind == "port":
                chain["end"] = name
                break
            master, pins = instances[name]
            if kind == "flop":
                chain["flops"] += 1
                output = pins.get("QN", [])
            else:
                inner = self.trace(master, netlist.pin_bit(self.modules[master], "scan_in", index))
                if inner["error"] or inner["end"] is None:
                    chain["error"] = f"inside {name}: {inner['error']}"
                    break
                chain["flops"] += inner["flops"]
                chain["inverters"] += inner["inverters"]
                chain["through"].append(f"{name}.{netlist.pin_bit(self.modules[master], 'scan_in', index)}"
                                        f"->{inner['end']}")
                high, low = self.modules[master].ranges.get("scan_out", (0, 0))
                position = abs(bit_index(inner["end"]) - low)
                bits = pins.get("scan_out", [])
                output = [bits[len(bits) - 1 - position]] if position < len(bits) else []
            if len(output) != 1 or output[0].startswith("1'b"):
                chain["error"] = f"{name} has no output net"
                break
            net = nets.find(output[0])
        self.cache[key] = chain
        return chain

    # Scan inputs and outputs that a net reaches through buffers and
    # inverters. A register's output also feeds its logic, often through
    # buffers, so only the chain's own pins count.
    def chain_pins(self, module, nets, start):
        instances = self.instances[module.name]
        hits = []
        queue = [(start, 0)]
        visited = {start}
        while queue:
            net, inverters = queue.pop()
            for bit in nets.ports.get(net, []):
                if base_name(bit) == "scan_out" and module.direction.get("scan_out") == "output":
                    hits.append(("port", bit, 0, inverters))
            for master, name, pin, index in nets.pins.get(net, []):
                if SCAN_FLOP.match(master) and pin == "SI":
                    hits.append(("flop", name, 0, inverters))
                elif master in self.modules and pin == "scan_in":
                    hits.append(("block", name, index, inverters))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    output = instances[name][1].get("Y", [])
                    if len(output) == 1 and nets.find(output[0]) not in visited:
                        visited.add(nets.find(output[0]))
                        queue.append((nets.find(output[0]), inverters + bool(INVERTER.match(master))))
        return hits


def command_trace(arguments):
    start = time.time()
    modules = netlist.read(arguments.netlists)
    if arguments.top not in modules:
        print(f"FAIL scan trace: no module {arguments.top} in {' '.join(arguments.netlists)}")
        return 1
    tracer = Tracer(modules)
    top = modules[arguments.top]
    inputs = top.bits("scan_in") if "scan_in" in top.direction else []
    if not inputs:
        print(f"FAIL scan trace: {arguments.top} has no scan_in port")
        return 1
    chains = {}
    for bit in inputs:
        index = bit_index(bit)
        chains[index] = tracer.trace(arguments.top, bit)
        chains[index]["in"] = bit
    with open(arguments.output, "w") as handle:
        json.dump({"top": arguments.top, "netlists": arguments.netlists,
                   "chains": {str(index): chains[index] for index in sorted(chains)}}, handle, indent=1)
    lengths = [chains[index]["flops"] for index in sorted(chains)]
    print(f"scan trace: {len(chains)} chains in {arguments.top}, lengths {' '.join(map(str, lengths))}, "
          f"{time.time() - start:.1f} s")
    return 0


def read_dump(path):
    inputs = []
    outputs = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2:
                inputs.append(fields[0])
                outputs.append(fields[1])
    return inputs, outputs


def command_judge(arguments):
    try:
        with open(arguments.chains) as handle:
            plan = json.load(handle)
        inputs, outputs = read_dump(arguments.dump)
    except (OSError, ValueError) as error:
        print(f"FAIL scan shift: {error}")
        return 1
    chains = plan["chains"]
    if not inputs or not chains:
        print(f"FAIL scan shift: no shift cycles in {arguments.dump} or no chains in {arguments.chains}")
        return 1
    cycles = len(inputs)
    longest = max(chain["flops"] for chain in chains.values())
    failures = 0
    if cycles < 2 * longest + 1:
        print(f"FAIL scan shift: {cycles} shift cycles in {arguments.dump}, "
              f"the longest chain ({longest}) needs at least {2 * longest + 1}")
        return 1
    width = len(inputs[0])
    for key in sorted(chains, key=int):
        chain = chains[key]
        index = int(key)
        expected_end = f"scan_out[{index}]"
        length = chain["flops"]
        inverted = (chain["flops"] + chain["inverters"]) % 2
        polarity = "inverted" if inverted else "true"
        label = f"chain {index}: {length} register{'' if length == 1 else 's'}"
        if chain["through"]:
            label += f" through {' '.join(chain['through'])}"
        faults = []
        if chain["error"] or chain["end"] != expected_end:
            faults.append(chain["error"] or f"ends at {chain['end']}, not {expected_end}")
        if index >= width:
            faults.append(f"the simulation drove only {width} chains")
        else:
            column = width - 1 - index
            sent = [line[column] for line in inputs]
            seen = [line[column] for line in outputs]
            wrong = [cycle for cycle in range(length, cycles) if seen[cycle] != expected(sent[cycle - length], inverted)]
            if wrong:
                faults.append(f"{len(wrong)} of {cycles - length} bits differ after {length} shifts ({polarity}), "
                              f"first at shift {wrong[0]} (seen {seen[wrong[0]]}); {find_delay(sent, seen, longest)}")
        if faults:
            print(f"  FAIL {label}: {'; '.join(faults)}")
            failures += 1
        else:
            print(f"  pass {label}: the pattern of {cycles - length} bits leaves after exactly {length} shifts, "
                  f"{polarity}")
    lengths = [chains[key]["flops"] for key in sorted(chains, key=int)]
    summary = (f"{len(chains)} chains of {min(lengths)} to {max(lengths)} registers ({sum(lengths)} in all), "
               f"{cycles} shift cycles")
    if arguments.seconds:
        summary += f", simulated in {arguments.seconds} s"
    if failures:
        print(f"FAIL scan shift {plan['top']}: {failures} chain faults; {summary}")
        return 1
    print(f"PASS scan shift {plan['top']}: {summary}")
    return 0


def expected(bit, inverted):
    if inverted and bit in "01":
        return "1" if bit == "0" else "0"
    return bit


# the shift count and polarity at which an output repeats its input, for a faulty chain
def find_delay(sent, seen, longest):
    cycles = len(sent)
    for delay in range(min(cycles - 1, 2 * longest + 1)):
        for inverted in (0, 1):
            if all(seen[cycle] == expected(sent[cycle - delay], inverted) for cycle in range(delay, cycles)):
                return f"output repeats the input after {delay} shifts, {'inverted' if inverted else 'true'}"
    unknown = sum(bit not in "01" for bit in seen)
    return f"output matches no shift of the input ({unknown} of {cycles} bits unknown)"


# the number of chains, or of shifts enough for a pattern longer than the
# longest chain to leave it
def command_count(arguments):
    with open(arguments.chains) as handle:
        chains = json.load(handle)["chains"]
    if arguments.command == "chains":
        print(len(chains))
    else:
        print(2 * max(chain["flops"] for chain in chains.values()) + 64)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--top", required=True)
    trace.add_argument("--output", required=True)
    trace.add_argument("netlists", nargs="+")
    judge = commands.add_parser("judge")
    judge.add_argument("--chains", required=True)
    judge.add_argument("--dump", required=True)
    judge.add_argument("--seconds")
    for name in ("chains", "cycles"):
        count = commands.add_parser(name)
        count.add_argument("chains")
    arguments = parser.parse_args()
    if arguments.command == "trace":
        return command_trace(arguments)
    if arguments.command == "judge":
        return command_judge(arguments)
    return command_count(arguments)


if __name__ == "__main__":
    sys.exit(main())

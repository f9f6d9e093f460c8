#!/usr/bin/env python3
"""Find nets of the routed netlist by their logic function"""

import argparse
import json
import random
import re
import sys
from pathlib import Path

VECTORS = 8192
MASK = (1 << VECTORS) - 1


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body))
            outputs = {}
            inputs = []
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    function = re.search(r"function\s*:\s*\"([^\"]+)\"", pin_body)
                    outputs[pin.group(1)] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    inputs.append(pin.group(1))
            cells[name] = {"sequential": sequential, "outputs": outputs, "inputs": inputs}
    return cells


def compile_function(function):
    # Python's ~ on an unbounded integer is exact once the result is masked
    if function.strip() in ("0", "1"):
        return (lambda v, MASK: MASK) if function.strip() == "1" else (lambda v, MASK: 0)
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return eval("lambda v, MASK: " + expression)


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    instances = []
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", body, re.S):
        master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+|1'b[01])?\s*\)", pins):
            if pin.group(2):
                connections[pin.group(1)] = pin.group(2).strip()
        instances.append((master, name, connections))
    assigns = re.findall(r"\n\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]]+|1'b[01])\s*;", body)
    return instances, [(left.strip(), right.strip()) for left, right in assigns]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--targets", required=True, help="JSON file: name -> expression over register names")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in every vector")
    parser.add_argument("--bias", nargs="*", default=[], help="BUS=V1,V2,... drawn half the time")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", help="also write the nets as the array eco_net")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    print(f"find_nets: reading {args.netlist}", flush=True)
    cells = read_liberty(args.liberty)
    instances, assigns = read_netlist(args.netlist)
    print(f"find_nets: {len(instances)} instances, {len(cells)} library cells", flush=True)

    # Draw every state and input bit at random
    generator = random.Random(args.seed)
    values = {"1'b0": 0, "1'b1": MASK}
    drivers = {}
    register_q = {}
    for master, name, connections in instances:
        cell = cells.get(master)
        if cell is None or cell["sequential"] or not all(cell["outputs"].values()):
            for pin, net in connections.items():
                if cell is None or pin in (cell["outputs"] if cell else {}) or pin in ("Q", "Q_N", "GCLK", "Y", "X"):
                    values.setdefault(net, generator.getrandbits(VECTORS))
            if cell is None:
                for pin, net in connections.items():
                    values.setdefault(net, generator.getrandbits(VECTORS))
            register = re.sub(r"\$_\w+$", "", name.lstrip("\\"))
            if "Q" in connections:
                register_q[register] = connections["Q"]
            continue
        for pin, function in cell["outputs"].items():
            if pin in connections:
                drivers[connections[pin]] = (master, name, pin, connections, compile_function(function))

    # Bias buses and hold ports
    for item in args.bias:
        bus, choices = item.split("=")
        choices = [int(choice, 0) for choice in choices.split(",")]
        width = 0
        while f"{bus}[{width}]" in register_q:
            width += 1
        if width == 0:
            sys.exit(f"find_nets: no register bus {bus}")
        words = [generator.choice(choices) if generator.random() < 0.5 else generator.getrandbits(width)
                 for _ in range(VECTORS)]
        for bit in range(width):
            vector = 0
            for index, word in enumerate(words):
                vector |= ((word >> bit) & 1) << index
            values[register_q[f"{bus}[{bit}]"]] = vector
    for item in args.hold:
        port, value = item.split("=")
        values[port] = MASK if value == "1" else 0

    for left, right in assigns:
        drivers[left] = ("assign", left, "", {"A": right}, lambda v, MASK: v["A"])

    # Evaluate every combinational net
    sys.setrecursionlimit(100000)

    def evaluate(net):
        if net in values:
            return values[net]
        if net not in drivers:
            values[net] = generator.getrandbits(VECTORS)
            return values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top not in drivers:
                values[top] = generator.getrandbits(VECTORS)
                stack.pop()
                continue
            master, name, pin, connections, function = drivers[top]
            missing = [source for input_pin, source in connections.items()
                       if input_pin != pin and source not in values]
            if missing:
                stack.extend(missing)
                continue
            values[top] = function({input_pin: values[source] for input_pin, source in connections.items()
                                    if input_pin != pin}, MASK) & MASK
            stack.pop()
        return values[net]

    for net in list(drivers):
        evaluate(net)
    print(f"find_nets: {len(drivers)} nets evaluated on {VECTORS} vectors", flush=True)

    # Compute each target from the registers
    targets = json.loads(Path(args.targets).read_text())
    environment = {}
    for register, net in register_q.items():
        environment[re.sub(r"\W", "_", register)] = values[net]
    found = {}
    by_value = {}
    for net, value in values.items():
        by_value.setdefault(value, []).append(net)
    for target, expression in targets.items():
        code = re.sub(r"\{([^}]+)\}", lambda m: "R['" + re.sub(r"\W", "_", m.group(1)) + "']", expression)
        value = eval(code, {"R": environment, "MASK": MASK}) & MASK
        same = [net for net in by_value.get(value, []) if net in drivers]
        inverse = [net for net in by_value.get(value ^ MASK, []) if net in drivers]
        ones = bin(value).count("1")
        found[target] = {"true": same, "inverted": inverse, "ones": ones}
        print(f"find_nets: {target}: {len(same)} nets, {len(inverse)} inverted ({ones} of {VECTORS} vectors high)",
              flush=True)
    Path(args.out).write_text(json.dumps(found, indent=1) + "\n")
    if args.tcl:
        lines = ["# Nets found by function, written by eco/find_nets.py"]
        for target, nets in found.items():
            for suffix, names in (("", nets["true"]), ("_n", nets["inverted"])):
                if names:
                    lines.append(f"set eco_net({target}{suffix}) {{{' '.join(tcl_name(name) for name in names)}}}")
        Path(args.tcl).write_text("\n".join(lines) + "\n")

    # Every target must be found in at least one polarity
    missing = [target for target, nets in found.items() if not nets["true"] and not nets["inverted"]]
    if missing:
        sys.exit(f"find_nets: no net found for {', '.join(missing)}")


def tcl_name(name):
    # Escaped names carry brackets, which Tcl would substitute
    return "{" + name.lstrip("\\").replace("\\", "") + "}" if "[" in name else name


if __name__ == "__main__":
    main()

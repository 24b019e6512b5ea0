#!/usr/bin/env python3
import argparse
import collections
import re
import sys

UNITS = ("u_aligner.", "u_whiten.", "u_prev_buffer.", "u_lag.", "u_accum.", "u_moment.")


def liberty_cells(paths):
    """{cell: {"pins": {pin: direction}, "sequential": bool, "repeater": bool}} from Liberty files."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = group_body(text, match.end())
            pins, functions = {}, {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]!]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if direction is None:
                    continue
                pins[pin.group(2)] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function:
                    functions[pin.group(2)] = function.group(1).replace(" ", "")
            inputs = [pin for pin, direction in pins.items() if direction == "input"]
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            repeater = (len(inputs) == 1 and len(outputs) == 1
                        and functions.get(outputs[0]) in (inputs[0], f"!{inputs[0]}", f"(!{inputs[0]})"))
            sequential = re.search(r"\b(ff|latch)\s*\(", body) is not None
            cells[match.group(1)] = {"pins": pins, "sequential": sequential, "repeater": repeater}
    return cells


def group_body(text, start):
    """The text of a Liberty group whose opening brace ends just before start."""
    depth, index = 1, start
    while depth:
        brace = re.compile(r"[{}]").search(text, index)
        if brace is None:
            raise ValueError("unbalanced braces in Liberty")
        depth += 1 if brace.group() == "{" else -1
        index = brace.end()
    return text[start:index - 1]


TOKEN = re.compile(r"\s*(?:(\\\S+)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|([A-Za-z_][\w$]*)|(\d+)|(\S))")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            break
        position = match.end()
        escaped, constant, name, number, symbol = match.groups()
        if escaped:
            yield ("name", escaped[1:])
        elif constant:
            yield ("constant", constant)
        elif name:
            yield ("name", name)
        elif number:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    """One flat module: instances with the bit nets on each pin, aliases from assign statements, ports."""

    def __init__(self, path):
        with open(path) as handle:
            self.stream = list(tokens(handle.read()))
        self.index = 0
        self.ranges = {}
        self.instances = []
        self.aliases = []
        self.outputs = []
        self.parse()

    def peek(self):
        return self.stream[self.index] if self.index < len(self.stream) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise ValueError(f"expected '{expected}' at token {self.index}, found '{token[1]}'")
        self.index += 1
        return token

    def parse(self):
        while self.peek()[1] != "module":
            self.take()
        self.take("module")
        self.take()
        while self.take()[1] != ";":
            pass
        while self.peek()[1] != "endmodule":
            keyword = self.peek()[1]
            if keyword in ("wire", "input", "output", "inout", "reg"):
                self.declaration()
            elif keyword == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                self.aliases.extend(zip(left, right))
            elif self.peek()[0] == "name":
                self.instance()
            else:
                raise ValueError(f"unexpected '{keyword}' at token {self.index}")

    def declaration(self):
        kind = self.take()[1]
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            bits = (high, low)
        while True:
            name = self.take()[1]
            self.ranges[name] = bits
            if kind == "output":
                self.outputs.extend(self.bits(name))
            if self.take()[1] == ";":
                break

    def bits(self, name, high=None, low=None):
        if high is None:
            declared = self.ranges.get(name)
            if declared is None:
                return [name]
            high, low = declared
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take()[1] == "}":
                    return bits
        if kind == "constant":
            width = int(value.split("'")[0])
            return [None] * width
        if kind != "name":
            raise ValueError(f"unexpected '{value}' in an expression at token {self.index}")
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
            self.take("]")
            if self.ranges.get(value) is None and high == low:
                return [f"{value}[{high}]"]
            return self.bits(value, high, low)
        return self.bits(value)

    def instance(self):
        cell = self.take()[1]
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins))


def main():
    parser = argparse.ArgumentParser(description="Sinks of every main-pipeline register, counted through buffers and inverters.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--limit", type=int, default=24)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    cells = liberty_cells(arguments.liberty)
    netlist = Netlist(arguments.netlist)

    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in netlist.aliases:
        if left is not None and right is not None:
            parent[find(left)] = find(right)

    loads = collections.defaultdict(list)
    for net in netlist.outputs:
        loads[find(net)].append(("port", net))
    registers = {}
    for cell, name, pins in netlist.instances:
        if cell not in cells:
            sys.exit(f"sink_count: no Liberty view of cell {cell} ({name})")
        view = cells[cell]
        for pin, nets in pins.items():
            direction = view["pins"].get(pin) or view["pins"].get(re.sub(r"\[\d+\]$", "", pin))
            if direction is None:
                sys.exit(f"sink_count: {cell} has no pin {pin} ({name})")
            for net in nets:
                if net is None:
                    continue
                if direction == "input":
                    loads[find(net)].append((name, pin))
                elif view["sequential"] and name.startswith(UNITS):
                    registers.setdefault(name, []).append(find(net))
    repeaters = {name: [find(net) for pin, nets in pins.items() for net in nets
                        if net is not None and cells[cell]["pins"].get(pin) == "output"]
                 for cell, name, pins in netlist.instances if cells[cell]["repeater"]}

    def sinks(net, seen):
        count = 0
        for name, pin in loads.get(net, ()):
            if name in repeaters and name not in seen:
                seen.add(name)
                count += sum(sinks(output, seen) for output in repeaters[name])
            elif name not in repeaters:
                count += 1
        return count

    counts = sorted(((sum(sinks(net, set()) for net in nets), name) for name, nets in registers.items()), reverse=True)
    if not counts:
        sys.exit("sink_count: no main-pipeline register found")
    over = [(count, name) for count, name in counts if count > arguments.limit]
    lines = [f"{count:5d}  {name}" for count, name in counts]
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"sink_count: {len(counts)} main-pipeline registers, largest {counts[0][0]} sinks at {counts[0][1]}, "
          f"limit {arguments.limit}")
    for count, name in over:
        print(f"sink_count: {name} drives {count} sinks")
    print(f"sink_count: {'FAIL' if over else 'PASS'} ({len(over)} registers over the limit)")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())

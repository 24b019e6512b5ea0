import argparse
import random
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--liberty", required=True)
parser.add_argument("--vectors", type=int, default=16384)
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()

MASK = (1 << arguments.vectors) - 1
STATUS_WORD = 0x004 >> 2
MAPPED_ADDRESSES = {0x000, 0x004, 0x008, 0x010, 0x014, 0x018, 0x01C, 0x020, 0x024, 0x028}
COEF_WORD = 0x100 >> 2


def fail(text):
    sys.exit(f"net_search: {text}")


# LIBERTY FUNCTIONS
# A cell is combinational when every output has a function and the cell holds no ff, latch or state table.
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+^']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = expression()
            take()
            result = inner
        elif token == "1":
            result = "MASK"
        elif token == "0":
            result = "0"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def term():
        result = primary()
        while peek() in ("*", "^"):
            operator = "&" if take() == "*" else "^"
            result = f"({result} {operator} {primary()})"
        return result

    def expression():
        result = term()
        while peek() == "+":
            take()
            result = f"({result} | {term()})"
        return result

    code = expression()
    return eval(f"lambda v: {code}", {"MASK": MASK})


def read_liberty(path):
    cells = {}
    current = None
    pin = None
    direction = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                current = {"outputs": {}, "inputs": set(), "sequential": False}
                cells[match.group(1)] = current
                continue
            if current is None:
                continue
            if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                current["sequential"] = True
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and pin:
                direction = match.group(1)
                if direction == "input":
                    current["inputs"].add(pin)
                elif direction == "output":
                    current["outputs"].setdefault(pin, None)
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin and direction == "output":
                current["outputs"][pin] = match.group(1)
    for cell in cells.values():
        if any(function is None for function in cell["outputs"].values()):
            cell["sequential"] = True
        if not cell["sequential"]:
            cell["compiled"] = {pin: compile_function(function) for pin, function in cell["outputs"].items()}
    return cells


# NETLIST
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    top = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S).group(1)
    ports = {}
    for kind, width, names in re.findall(r"\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]*);", top):
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if not name:
                continue
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    aliases = {}
    for left, right in re.findall(r"\bassign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", top):
        aliases[left.strip().lstrip("\\")] = right.strip().lstrip("\\")
    instances = []
    pattern = re.compile(r"(\w+)\s+(\\\S+\s|\w+)\s*\(((?:\s*\.\w+\s*\((?:[^()]|\([^()]*\))*\)\s*,?)*)\s*\)\s*;", re.S)
    for master, name, body in pattern.findall(top):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", body):
            net = net.strip().lstrip("\\")
            if net:
                pins[pin] = net
        instances.append((master, name.strip().lstrip("\\"), pins))
    return ports, aliases, instances


cells = read_liberty(arguments.liberty)
ports, aliases, instances = read_netlist(arguments.netlist)


def resolve(net):
    seen = 0
    while net in aliases and seen < 100:
        net = aliases[net]
        seen += 1
    return net


driver = {}
instance_by_name = {}
for master, name, pins in instances:
    instance_by_name[name] = (master, pins)
    cell = cells.get(master)
    outputs = cell["outputs"] if cell else {}
    for pin, net in pins.items():
        if pin in outputs:
            driver[resolve(net)] = (master, name, pin)

# CONE OF THE REGISTER FILE
# Every net behind the D pins of the register file's flops, down to flop outputs, ports and macros. The register
# file's own tie cells (revision and reserved bits) count as inputs, since they are what a metal change moves.
regs_flops = [name for master, name, pins in instances
              if name.startswith("u_regs.") and cells.get(master, {}).get("sequential") and "D" in pins]
if not regs_flops:
    fail("no flop of u_regs in the netlist")
free_inputs = set()
gates = {}
order = []
stack = [resolve(instance_by_name[name][1]["D"]) for name in regs_flops]
state = {}
while stack:
    net = stack.pop()
    if state.get(net) == 2:
        continue
    source = driver.get(net)
    cell = cells.get(source[0]) if source else None
    if source is None or cell is None or cell["sequential"] or (source[1].startswith("u_regs.") and not cell["inputs"]):
        free_inputs.add(net)
        state[net] = 2
        continue
    master, name, pin = source
    inputs = [resolve(instance_by_name[name][1][input_pin]) for input_pin in cell["inputs"]
              if input_pin in instance_by_name[name][1]]
    if state.get(net) == 1:
        gates[net] = (master, name, pin)
        order.append(net)
        state[net] = 2
        continue
    state[net] = 1
    stack.append(net)
    for input_net in inputs:
        if state.get(input_net) != 2:
            if state.get(input_net) == 1:
                fail(f"combinational loop through {input_net}")
            stack.append(input_net)

# STIMULUS
# Addresses are drawn mostly from the mapped words, STATUS most of all, so that the rare decode terms are exercised.
rng = random.Random(arguments.seed)


def flop_output(instance):
    if instance not in instance_by_name:
        return None
    pins = instance_by_name[instance][1]
    return resolve(pins["Q"]) if "Q" in pins else None


def random_address():
    choice = rng.random()
    if choice < 0.4:
        address = 0x004
    elif choice < 0.7:
        address = rng.choice(sorted(MAPPED_ADDRESSES) + [0x100 + 4 * n for n in range(16)])
    else:
        address = rng.getrandbits(12)
    if rng.random() < 0.15:
        address ^= 1 << rng.randrange(12)
    return address


def random_size():
    return 2 if rng.random() < 0.7 else rng.getrandbits(3)


fields = {
    "hsel": [], "hready": [], "htrans1": [], "hwrite": [], "haddr": [], "hsize": [],
    "held_valid": [], "held_write": [], "held_address": [], "held_size": [], "write_pending": [],
}
for _ in range(arguments.vectors):
    fields["hsel"].append(int(rng.random() < 0.85))
    fields["hready"].append(int(rng.random() < 0.85))
    fields["htrans1"].append(int(rng.random() < 0.85))
    fields["hwrite"].append(rng.getrandbits(1))
    fields["haddr"].append(random_address())
    fields["hsize"].append(random_size())
    fields["held_valid"].append(rng.getrandbits(1))
    fields["held_write"].append(rng.getrandbits(1))
    fields["held_address"].append(random_address())
    fields["held_size"].append(random_size())
    fields["write_pending"].append(int(rng.random() < 0.3))


def pack(values, bit=0):
    word = 0
    for index, value in enumerate(values):
        if (value >> bit) & 1:
            word |= 1 << index
    return word


known = {}
for bit in range(12):
    known[f"haddr[{bit}]"] = pack(fields["haddr"], bit)
    output = flop_output(f"u_regs.held_address_q[{bit}]_reg")
    if output:
        known[output] = pack(fields["held_address"], bit)
for bit in range(3):
    known[f"hsize[{bit}]"] = pack(fields["hsize"], bit)
    output = flop_output(f"u_regs.held_size_q[{bit}]_reg")
    if output:
        known[output] = pack(fields["held_size"], bit)
known["hsel"] = pack(fields["hsel"])
known["hready"] = pack(fields["hready"])
known["htrans[1]"] = pack(fields["htrans1"])
known["hwrite"] = pack(fields["hwrite"])
for register, field in (("held_valid_q", "held_valid"), ("held_write_q", "held_write"), ("write_pending_q", "write_pending")):
    output = flop_output(f"u_regs.{register}_reg")
    if output is None:
        fail(f"no flop u_regs.{register}_reg")
    known[output] = pack(fields[field])

values = {}
for net in free_inputs:
    values[net] = known.get(net, rng.getrandbits(arguments.vectors))
for net in order:
    master, name, pin = gates[net]
    pins = instance_by_name[name][1]
    inputs = {input_pin: values[resolve(pins[input_pin])] for input_pin in cells[master]["inputs"] if input_pin in pins}
    values[net] = cells[master]["compiled"][pin](inputs)

# REFERENCE FUNCTIONS
# From the register file's decode: a read is accepted when it is decoded, well formed and mapped.
accept_read = 0
status_word = 0
for index in range(arguments.vectors):
    held = fields["held_valid"][index]
    decode = held or (fields["hsel"][index] and fields["hready"][index] and fields["htrans1"][index]
                      and not fields["write_pending"][index])
    write = fields["held_write"][index] if held else fields["hwrite"][index]
    address = fields["held_address"][index] if held else fields["haddr"][index]
    size = fields["held_size"][index] if held else fields["hsize"][index]
    word = address >> 2
    mapped = (word << 2) in MAPPED_ADDRESSES or COEF_WORD <= word < COEF_WORD + 9
    if decode and not write and size == 2 and address & 3 == 0 and mapped:
        accept_read |= 1 << index
    if word == STATUS_WORD:
        status_word |= 1 << index
accept_status = accept_read & status_word
if bin(accept_status).count("1") < arguments.vectors // 20:
    fail("too few vectors read STATUS")


def find(signature, care=MASK):
    found = []
    for net, value in values.items():
        if (value ^ signature) & care == 0:
            found.append((net, 1))
        elif (value ^ signature ^ MASK) & care == 0:
            found.append((net, 0))
    return sorted(found, key=lambda item: (item[0] in free_inputs, len(item[0]), item[0]))


def report(key, matches):
    if not matches:
        print(f"{key} none")
    for net, polarity in matches:
        print(f"{key} {net} {'true' if polarity else 'inverted'}")


# READ PATH OF HRDATA BIT 10
# The captured bit must read 0 on an accepted STATUS read, which the new term then sets.
capture = resolve(instance_by_name["u_regs.hrdata_q[10]_reg"][1]["D"])
print(f"capture {capture}")
print(f"capture_reads_zero {int(values[capture] & accept_status == 0)}")

# STATUS LEVELS
# The synchronized error levels are the flop outputs that bits 8 and 9 capture on a STATUS read.
for key, bit in (("pulse_error", 8), ("dwell_error", 9)):
    data = values[resolve(instance_by_name[f"u_regs.hrdata_q[{bit}]_reg"][1]["D"])]
    report(key, [(net, polarity) for net, polarity in find(data, accept_status)
                 if net in free_inputs and polarity == 1 and driver.get(net)])

# A source of its own for bit 10 is an input that the bit captures on every accepted STATUS read.
source_matches = [(net, polarity) for net, polarity in find(values[capture], accept_status)
                  if net in free_inputs and polarity == 1]
report("status_bit10", source_matches)
for net, _ in source_matches:
    print(f"status_bit10_driver {driver[net][1] if net in driver else 'none'} {driver[net][0] if net in driver else 'none'}")

report("accept_status", find(accept_status))
report("accept_read", find(accept_read))
report("status_word", find(status_word, accept_read))
print(f"net_search: {len(order)} gates and {len(free_inputs)} inputs in the cone, {arguments.vectors} vectors, "
      f"{bin(accept_status).count('1')} of them accepted STATUS reads")

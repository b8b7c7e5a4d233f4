import random
import re
import sys

# nets of a netlist that equal the lanes' clamp condition, found by simulating the cells of the output registers'
# input cones on accumulator values around the saturation limits
# usage: net_match.py NETLIST LIBERTY [VECTORS]
netlist_path, liberty_path = sys.argv[1:3]
vectors = int(sys.argv[3]) if len(sys.argv) > 3 else 1024
mask = (1 << vectors) - 1
outputs = {"X", "Y", "Q", "Q_N"}

# cell functions
liberty = open(liberty_path).read()
cells = list(re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', liberty))
functions = {}
for index, cell in enumerate(cells):
    end = cells[index + 1].start() if index + 1 < len(cells) else len(liberty)
    body = liberty[cell.end():end]
    for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4,8}\}', body, re.S):
        function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
        if function:
            text = function.group(1).replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
            functions.setdefault(cell.group(1), {})[pin.group(1)] = text
if not functions:
    sys.exit(f"net_match: no cell function read from {liberty_path}")

# netlist
text = open(netlist_path).read()
instances = {}
for match in re.finditer(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.M | re.S):
    pins = {}
    for pin in re.finditer(r'\.(\w+)\((.*?)\)\s*(?:,|$)', match.group(3), re.S):
        pins[pin.group(1)] = pin.group(2).strip().lstrip("\\").strip()
    instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
drivers = {}
loads = {}
for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        if pin in outputs:
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))

def register(name):
    if name not in instances:
        sys.exit(f"net_match: no register {name} in {netlist_path}")
    return instances[name][1]

# cones of the output registers' D pins, cut at registers and cells without a function
roots = [register(f"u_synth_filter/out_{half}[{bit}]$_DFFE_PN0P_")["D"] for half in "iq" for bit in range(16)]
order = []
inputs = set()
seen = set()
stack = [(root, False) for root in roots]
while stack:
    net, done = stack.pop()
    if done:
        order.append(net)
        continue
    if net in seen:
        continue
    seen.add(net)
    if net not in drivers:
        inputs.add(net)
        continue
    name, pin = drivers[net]
    cell, pins = instances[name]
    if pin not in functions.get(cell, {}) or "df" in cell:
        inputs.add(net)
        continue
    stack.append((net, True))
    stack.extend((other, False) for key, other in pins.items() if key != pin)

# accumulator values: a few near zero, most around the limits of the rounded sum, some at the exact limits
random.seed(1)
accumulator = {}
sums = {half: [] for half in "iq"}
for half in "iq":
    for vector in range(vectors):
        values = []
        for lane in range(4):
            choice = random.random()
            if choice < 0.3:
                values.append(random.randint(-2**23, 2**23))
            elif choice < 0.8:
                values.append(random.randint(-2**25, 2**25))
            else:
                values.append(random.randint(-2**30, 2**30 - 1))
        if vector % 4 == 0:
            target = random.choice([32767 * 1024 + 511, 32767 * 1024 + 512, -32768 * 1024 - 512, -32768 * 1024 - 513])
            values[0] = target - sum(values[1:])
            if not -2**30 <= values[0] < 2**30:
                values[0] = 0
        for lane in range(4):
            accumulator.setdefault((lane, half), []).append(values[lane])
        sums[half].append(512 + sum(values))

values = {}
for net in inputs:
    values[net] = random.getrandbits(vectors)
    if net in drivers:
        match = re.match(r"u_synth_filter/u_lane(\d)/acc_([iq])\[(\d+)\]\$", drivers[net][0])
        if match:
            lane, half, bit = int(match.group(1)), match.group(2), int(match.group(3))
            word = 0
            for vector, value in enumerate(accumulator[(lane, half)]):
                if ((value & (2**31 - 1)) >> bit) & 1:
                    word |= 1 << vector
            values[net] = word

for net in order:
    name, pin = drivers[net]
    cell, pins = instances[name]
    operands = {key: values.get(other, 0) for key, other in pins.items() if key != pin}
    values[net] = eval(functions[cell][pin], {}, operands) & mask

# clamp conditions of the rtl: the rounded sum outside the 16-bit range
for half in "iq":
    clamp = 0
    for vector, total in enumerate(sums[half]):
        if not -32768 <= total >> 10 <= 32767:
            clamp |= 1 << vector
    print(f"net_match: clamped_{half} is true in {bin(clamp).count('1')} of {vectors} vectors")
    found = 0
    for net in order:
        for label, wanted in (("", clamp), ("~", ~clamp & mask)):
            if values[net] == wanted:
                print(f"net_match: clamped_{half} == {label}{net} (driver {drivers[net][0]}, {len(loads.get(net, []))} loads)")
                found += 1
    pairs = [net for net in order if len(loads.get(net, [])) <= 3]
    for first in range(len(pairs)):
        for second in range(first + 1, len(pairs)):
            if ~(values[pairs[first]] & values[pairs[second]]) & mask == clamp:
                print(f"net_match: clamped_{half} == ~({pairs[first]} & {pairs[second]})")
                found += 1
    if not found:
        print(f"net_match: no net or pair of nets equals clamped_{half}")

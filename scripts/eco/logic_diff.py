#!/usr/bin/env python3
"""Registers and block pins whose next-state function differs between two
gate-level netlists of one top.

Each netlist is cut at its registers and at the pins of blocks without a
function (partitions, SRAMs, clock gates), and both are simulated on the same
random values of every register output, block output and top input. A
register, top output or block input whose function differs on any pattern is
listed as changed, with the names that feed its cone. This finds differences
but proves nothing; equivalence is proved by sign-off."""
import argparse
import fnmatch
import random
import re
import sys

# Patterns come in groups, each with its own chance of a one, so that wide
# decodes (a 16-bit address equal to 1, say) are met as well as arithmetic.
GROUP_BITS = 512
CHANCES = (0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.05, 0.95, 0.02, 0.98, 0.3, 0.7, 0.15, 0.85, 0.01, 0.99)
PATTERN_BITS = GROUP_BITS * len(CHANCES)


# LIBERTY
def read_liberty(path):
    """Cell name -> {pin: function} for outputs, and flop next states."""
    cells = {}
    name = None
    pin = None
    text = open(path).read()
    for line in text.splitlines():
        line = line.strip()
        match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            name = match.group(1)
            cells[name] = {"out": {}, "in": set(), "ff": None}
            continue
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match and name:
            pin = match.group(1)
            continue
        if name is None:
            continue
        match = re.match(r'direction\s*:\s*"?(\w+)"?', line)
        if match and pin:
            if match.group(1) == "input":
                cells[name]["in"].add(pin)
            continue
        match = re.match(r'function\s*:\s*"([^"]*)"', line)
        if match and pin:
            cells[name]["out"][pin] = match.group(1)
            continue
        match = re.match(r'next_state\s*:\s*"([^"]*)"', line)
        if match:
            cells[name]["ff"] = {"next": match.group(1)}
            continue
        match = re.match(r'clear\s*:\s*"([^"]*)"', line)
        if match and cells[name]["ff"] is not None:
            cells[name]["ff"]["clear"] = match.group(1)
            continue
        match = re.match(r'clocked_on\s*:\s*"([^"]*)"', line)
        if match and cells[name]["ff"] is not None:
            cells[name]["ff"]["clock"] = match.group(1)
    return cells


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression.strip(), text, "eval")


# LEF PIN DIRECTIONS
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


# NETLIST
def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdh][0-9a-fA-FxXzZ]+|\d+|[()\[\]{}.,;:]", text)


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = []
        tokens = tokens_of(open(path).read())
        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word in ("input", "output", "wire"):
                position += 1
                low = high = None
                if tokens[position] == "[":
                    high = int(tokens[position + 1])
                    low = int(tokens[position + 3])
                    position += 5
                while True:
                    name = clean(tokens[position])
                    if high is not None:
                        self.widths[name] = (high, low)
                    bits = self.expand_name(name) if high is not None else [name]
                    if word == "input":
                        self.inputs += bits
                    elif word == "output":
                        self.outputs += bits
                    position += 1
                    if tokens[position] == ",":
                        position += 1
                        continue
                    break
                position += 1
            elif word in ("module", "endmodule"):
                while word == "module" and tokens[position] != ";":
                    position += 1
                position += 1
            elif re.match(r"[A-Za-z_\\]", word) and position + 2 < len(tokens) and tokens[position + 2] == "(":
                master = word
                name = clean(tokens[position + 1])
                position += 3
                pins = {}
                while tokens[position] == ".":
                    pin = clean(tokens[position + 1])
                    position += 3
                    depth = 1
                    start = position
                    while depth:
                        if tokens[position] == "(":
                            depth += 1
                        elif tokens[position] == ")":
                            depth -= 1
                        position += 1
                    pins[pin] = tokens[start:position - 1]
                    if tokens[position] == ",":
                        position += 1
                position += 2
                self.instances.append((master, name, pins))
            else:
                position += 1

    def expand_name(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def bits_of(self, tokens):
        """Net bits of a connection, most significant first."""
        bits = []
        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word in ("{", "}", ","):
                position += 1
            elif re.match(r"\d+'b", word):
                bits += [f"const{c}" for c in word.split("'b")[1]]
                position += 1
            elif position + 1 < len(tokens) and tokens[position + 1] == "[":
                bits.append(f"{clean(word)}[{tokens[position + 2]}]")
                position += 4
            else:
                bits += self.expand_name(clean(word))
                position += 1
        return bits


# SIMULATION
class Model:
    def __init__(self, netlist, cells, directions, hold, register_map):
        self.cells = cells
        self.drivers = {}
        self.gates = []
        self.registers = {}
        self.sinks = {}
        self.hold = hold
        for master, name, pins in netlist.instances:
            if master in cells and cells[master]["ff"] is not None:
                ff = cells[master]["ff"]
                connected = {pin: netlist.bits_of(tokens)[0] for pin, tokens in pins.items()}
                key = register_map.get(name, name)
                self.registers[key] = (master, connected, ff, name)
                for pin, net in connected.items():
                    if pin in cells[master]["out"]:
                        self.drivers[net] = ("reg", key)
                continue
            if master in cells and cells[master]["out"]:
                connected = {pin: netlist.bits_of(tokens)[0] for pin, tokens in pins.items()}
                for pin, function in cells[master]["out"].items():
                    if pin in connected and function not in ("IQ", "IQN"):
                        self.drivers[connected[pin]] = ("gate", name, master, pin, connected)
                continue
            if master in cells and not cells[master]["out"]:
                continue
            pin_directions = directions.get(master, {})
            for pin, tokens in pins.items():
                bits = netlist.bits_of(tokens)
                if len(bits) == 1 and pin in pin_directions:
                    names = [pin]
                else:
                    names = [f"{pin}[{len(bits) - 1 - i}]" for i in range(len(bits))]
                for port_bit, net in zip(names, bits):
                    direction = pin_directions.get(port_bit, pin_directions.get(pin))
                    if direction is None:
                        sys.exit(f"no direction for {master}/{port_bit}")
                    key = f"{name}/{port_bit}"
                    if direction == "output":
                        self.drivers[net] = ("block", key)
                    else:
                        self.sinks[key] = net
        for net in netlist.inputs:
            self.drivers[net] = ("input", net)
        for net in netlist.outputs:
            self.sinks[net] = net
        self.values = {}

    def value(self, net, stack=0):
        if net in self.values:
            return self.values[net]
        if net.startswith("const"):
            return MASK if net == "const1" else 0
        driver = self.drivers.get(net)
        if driver is None:
            result = 0
        elif driver[0] == "input":
            base = driver[1]
            result = self.hold.get(base, self.random(f"in:{base}"))
        elif driver[0] == "reg":
            result = self.random(f"reg:{driver[1]}")
        elif driver[0] == "block":
            result = self.random(f"block:{driver[1]}")
        else:
            _, name, master, pin, connected = driver
            inputs = {}
            for other in self.cells[master]["in"]:
                inputs[other] = self.value(connected[other]) if other in connected else 0
            result = evaluate(self.cells[master]["out"][pin], inputs)
        self.values[net] = result
        return result

    def random(self, key):
        if key not in SEEDS:
            value = 0
            for group, chance in enumerate(CHANCES):
                word = 0
                for bit in range(GROUP_BITS):
                    if random.random() < chance:
                        word |= 1 << bit
                value |= word << (group * GROUP_BITS)
            SEEDS[key] = value
        return SEEDS[key]

    def next_state(self, key):
        master, connected, ff, _ = self.registers[key]
        inputs = {pin: self.value(net) for pin, net in connected.items() if pin in self.cells[master]["in"]}
        return evaluate(ff["next"], inputs)

    def pin_value(self, key, pin):
        master, connected, _, _ = self.registers[key]
        return self.value(connected[pin]) if pin in connected else None

    def cone(self, net, seen=None):
        """Registers, blocks and inputs that feed a net."""
        seen = set() if seen is None else seen
        stack = [net]
        leaves = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                continue
            if driver[0] != "gate":
                leaves.add(driver[1])
                continue
            _, _, master, _, connected = driver
            for other in self.cells[master]["in"]:
                if other in connected:
                    stack.append(connected[other])
        return leaves


MASK = (1 << PATTERN_BITS) - 1
SEEDS = {}
COMPILED = {}


def evaluate(function, inputs):
    code = COMPILED.setdefault(function, compile_function(function))
    return eval(code, {}, {"v": inputs}) & MASK


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gold", required=True, help="netlist before the change")
    parser.add_argument("--gate", required=True, help="netlist after the change")
    parser.add_argument("--hold", action="append", default=[], help="INPUT=0 or 1 in both")
    parser.add_argument("--map", action="append", default=[], help="GATE_REGISTER=GOLD_REGISTER")
    parser.add_argument("--ignore", action="append", default=[],
                        help="glob of names left out, such as unused spare registers or scan ports")
    parser.add_argument("--expect", help="file of the changes that must be found, one name a line")
    arguments = parser.parse_args()

    random.seed(1)
    cells = read_liberty(arguments.liberty)
    directions = read_lef_directions(arguments.lef)
    hold = {}
    for item in arguments.hold:
        name, value = item.split("=")
        hold[name] = MASK if value == "1" else 0
    register_map = dict(item.split("=") for item in arguments.map)
    gold = Model(Netlist(arguments.gold), cells, directions, hold, {})
    gate = Model(Netlist(arguments.gate), cells, directions, hold, register_map)

    changes = []
    for key in sorted(set(gate.registers) - set(gold.registers)):
        changes.append(("register added", key, gate.cone(gate.registers[key][1]["D"])))
    for key in sorted(set(gold.registers) - set(gate.registers)):
        changes.append(("register removed", key, set()))
    added = set(gate.registers) - set(gold.registers)
    for key in sorted(set(gold.registers) & set(gate.registers)):
        leaves = gate.cone(gate.registers[key][1]["D"])
        if gold.next_state(key) != gate.next_state(key):
            changes.append(("next state changed", key, leaves))
            continue
        # Random patterns can miss a narrow decode, so a cone that reads an
        # added register counts as changed too.
        if leaves & added:
            changes.append(("reads an added register", key, leaves))
            continue
        for pin in ("RESET_B", "CLK"):
            if gold.pin_value(key, pin) != gate.pin_value(key, pin):
                changes.append((f"{pin} changed", key, set()))
    for key in sorted(set(gold.sinks) | set(gate.sinks)):
        if key not in gate.sinks or key not in gold.sinks:
            changes.append(("pin connection changed", key, set()))
        elif gold.value(gold.sinks[key]) != gate.value(gate.sinks[key]):
            changes.append(("pin function changed", key, gate.cone(gate.sinks[key])))

    ignored = [change for change in changes if any(fnmatch.fnmatchcase(change[1], glob) for glob in arguments.ignore)]
    changes = [change for change in changes if change not in ignored]
    for kind, key, leaves in changes:
        feeds = ", ".join(sorted(leaves)) if leaves else "-"
        print(f"{kind:24} {key:40} from {feeds}")
    print(f"{len(changes)} changes, {len(ignored)} left out by --ignore, {len(gold.registers)} and "
          f"{len(gate.registers)} registers, {PATTERN_BITS} patterns")
    if arguments.expect:
        wanted = {line.split()[0] for line in open(arguments.expect) if line.strip() and not line.startswith("#")}
        found = {key for _, key, _ in changes}
        if wanted != found:
            print(f"FAIL: missing {sorted(wanted - found)}, unexpected {sorted(found - wanted)}")
            return 1
        print("PASS: the changes are those expected")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.exit(main())

import functools
import gzip
import os
import re
import sys


def fail(message):
    print(message)
    print("CHECK FAIL")
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\").strip()


# LIBERTY
def read_libs(paths):
    """Pin directions and output functions of every cell, and which cells hold state."""
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing library {path}")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = pin = None
            depth = cell_depth = pin_depth = 0
            for line in text:
                words = line.strip()
                found = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", words)
                if found and cell is None:
                    cell = {"inputs": [], "outputs": {}, "state": False}
                    cells[found.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    found = re.match(r"pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", words)
                    if found and pin is None:
                        pin = found.group(1)
                        pin_depth = depth
                    elif re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", words):
                        cell["state"] = True
                    elif pin is not None and words.startswith("direction"):
                        direction = words.split(":")[1].strip(" ;")
                        if direction == "input":
                            cell["inputs"].append(pin)
                        elif direction == "output":
                            cell["outputs"].setdefault(pin, None)
                    elif pin is not None and re.match(r"function\s*:", words):
                        cell["outputs"][pin] = words.split(":", 1)[1].strip(" ;\"")
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    for cell in cells.values():
        if any(function is None or re.search(r"\bIQN?\b", function) for function in cell["outputs"].values()):
            cell["state"] = True
    if not cells:
        fail("no cell read from the libraries")
    return cells


# CELL FUNCTIONS
@functools.lru_cache(maxsize=None)
def parse_function(function):
    """A Liberty function as a tree of pin, constant, not, and, xor and or nodes."""
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", function)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "!":
            return ("not", primary())
        if item == "(":
            node = operation(0)
            if take() != ")":
                raise ValueError(function)
        elif item in ("0", "1"):
            node = ("constant", int(item))
        elif re.match(r"[A-Za-z_]", item):
            node = ("pin", item)
        else:
            raise ValueError(function)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    # From the loosest operator to the tightest, with juxtaposition read as and
    operators = (("or", ("+", "|")), ("xor", ("^",)), ("and", ("*", "&")))

    def juxtaposed():
        return peek() in ("!", "(") or re.match(r"[A-Za-z_01]", peek())

    def operation(level):
        if level == len(operators):
            return primary()
        kind, symbols = operators[level]
        node = operation(level + 1)
        while peek() is not None and (peek() in symbols or kind == "and" and juxtaposed()):
            if peek() in symbols:
                take()
            node = (kind, node, operation(level + 1))
        return node

    node = operation(0)
    if position != len(items):
        raise ValueError(function)
    return node


# Values are 0, 1 or None for unknown
def t_not(a):
    return None if a is None else 1 - a


def t_and(a, b):
    if a == 0 or b == 0:
        return 0
    return None if a is None or b is None else 1


def t_or(a, b):
    if a == 1 or b == 1:
        return 1
    return None if a is None or b is None else 0


def t_xor(a, b):
    return None if a is None or b is None else a ^ b


def evaluate_function(function, values):
    """A Liberty function under ternary values of its pins."""
    operations = {"and": t_and, "xor": t_xor, "or": t_or}

    def value(node):
        if node[0] == "pin":
            if node[1] not in values:
                raise ValueError(f"{function}: pin {node[1]} unknown")
            return values[node[1]]
        if node[0] == "constant":
            return node[1]
        if node[0] == "not":
            return t_not(value(node[1]))
        return operations[node[0]](value(node[1]), value(node[2]))

    return value(parse_function(function))


def compile_function(function):
    """A Liberty function as a Python function of pin words, one bit per state, under the mask M."""
    symbols = {"and": "&", "xor": "^", "or": "|"}

    def text(node):
        if node[0] == "pin":
            return f"p[{node[1]!r}]"
        if node[0] == "constant":
            return "M" if node[1] else "0"
        if node[0] == "not":
            return f"(M ^ {text(node[1])})"
        return f"({text(node[1])} {symbols[node[0]]} {text(node[2])})"

    return eval(f"lambda p, M: {text(parse_function(function))}")


# NETLIST
def read_netlist(path, cells, top, nets_only=False):
    """Ports, instances and net drivers of the top module of a flat netlist.

    With nets_only, a concatenation or a constant on a pin of a library cell fails the read.
    """
    if not os.path.isfile(path):
        fail(f"missing netlist {path}")
    text = open(path).read()
    found = re.search(rf"^\s*module\s+{top}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not found:
        fail(f"{path}: no module {top}")
    design = {"inputs": set(), "outputs": set(), "instances": {}, "drivers": {}, "loads": {}}
    for statement in found.group(1).split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"(input|output)\s+(\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
        if head:
            kind = head.group(1) + "s"
            for name in head.group(5).split(","):
                name = plain(name)
                if head.group(2):
                    high, low = int(head.group(3)), int(head.group(4))
                    design[kind].update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                else:
                    design[kind].add(name)
            continue
        if re.match(r"(inout|wire|reg|supply[01]|tri)\b", statement):
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assignments are not read: {statement[:100]}")
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            fail(f"{path}: cannot read '{statement[:100]}'")
        master, name = instance.group(1), plain(instance.group(2))
        library = cells.get(master)
        # Macros and blocks have no library cell here, so their outputs stay unknown and their pins unread
        pins = {}
        if library:
            if nets_only and ("{" in instance.group(3) or "'" in instance.group(3)):
                fail(f"{path}: instance {name} has a concatenation or a constant on a pin")
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", instance.group(3)):
                if net.strip():
                    pins[pin] = plain(net)
        design["instances"][name] = (master, pins)
        for pin, net in pins.items():
            if library and pin in library["outputs"]:
                if net in design["drivers"]:
                    fail(f"{path}: net {net} has two drivers")
                design["drivers"][net] = (name, pin)
            else:
                design["loads"].setdefault(net, []).append((name, pin))
    if not design["instances"]:
        fail(f"{path}: no instance read")
    return design


class Connections:
    """Net drivers and pin nets of a read netlist, which a subclass may rewire."""

    def __init__(self, design):
        self.design = design
        self.drivers = design["drivers"]

    def net(self, instance, pin):
        return self.design["instances"][instance][1].get(pin)


def fan_in(connections, cells, nets):
    """Instances of the combinational fan-in cone of the nets, every net of the cone, and its leaf nets."""
    members = set()
    leaves = set()
    seen = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = connections.drivers.get(net)
        if driver is None:
            leaves.add(net)
            continue
        name, _ = driver
        library = cells[connections.design["instances"][name][0]]
        if library["state"]:
            leaves.add(net)
            continue
        members.add(name)
        pending.extend(connections.net(name, pin) for pin in library["inputs"] if connections.net(name, pin))
    return members, seen, leaves


def propagate(connections, cells, targets, values, leaf, gate):
    """Values of the target nets from their drivers' cell functions, added to values, which holds the nets given.

    leaf(net) gives the value of a net without a combinational driver, and gate(name, master, pin, inputs) that
    of an output pin from the values of its input pins (None on an open pin).
    """
    design = connections.design
    for target in targets:
        stack = [target]
        visiting = set()
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            driver = connections.drivers.get(net)
            if driver is None or cells[design["instances"][driver[0]][0]]["state"]:
                values[net] = leaf(net)
                stack.pop()
                continue
            name, pin = driver
            master = design["instances"][name][0]
            inputs = {input_pin: connections.net(name, input_pin) for input_pin in cells[master]["inputs"]}
            missing = [input_net for input_net in inputs.values() if input_net is not None and input_net not in values]
            if missing:
                if net in visiting:
                    raise KeyError(f"combinational loop through {net}")
                visiting.add(net)
                stack.extend(missing)
                continue
            input_values = {input_pin: None if input_net is None else values[input_net]
                            for input_pin, input_net in inputs.items()}
            values[net] = gate(name, master, pin, input_values)
            stack.pop()
    return values

#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

TOP = "manisa_vds"
TIE_PREFIX = "u_apb.u_revision_id.u_bit"
REGISTER = re.compile(r"^u_apb\.prdata_reg\[(\d+)\](\$.*)?$")
PORT = "prdata"
ID_DESIGN = 0x564453
ID_ADDRESS = 0x020
BITS = 8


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


# TERNARY LOGIC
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


def tokens(function):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", function)


def evaluate(function, values):
    """A Liberty function under ternary values of its pins."""
    items = tokens(function)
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
            return t_not(primary())
        if item == "(":
            value = either()
            if take() != ")":
                raise ValueError(function)
        elif item in ("0", "1"):
            value = int(item)
        elif re.match(r"[A-Za-z_]", item):
            if item not in values:
                raise ValueError(f"{function}: pin {item} unknown")
            value = values[item]
        else:
            raise ValueError(function)
        while peek() == "'":
            take()
            value = t_not(value)
        return value

    def product():
        value = primary()
        while peek() is not None and (peek() in ("*", "&", "!", "(") or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            value = t_and(value, primary())
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = t_xor(value, product())
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = t_or(value, exclusive())
        return value

    value = either()
    if position != len(items):
        raise ValueError(function)
    return value


# NETLIST
def read_netlist(path, cells):
    """Ports, instances and net drivers of the top module of a flat netlist."""
    if not os.path.isfile(path):
        fail(f"missing netlist {path}")
    text = open(path).read()
    found = re.search(rf"^\s*module\s+{TOP}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not found:
        fail(f"{path}: no module {TOP}")
    design = {"inputs": set(), "outputs": set(), "instances": {}, "drivers": {}, "loads": {}}
    for statement in found.group(1).split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
        if head:
            kind = "inputs" if head.group(1) == "input" else "outputs"
            for name in head.group(5).split(","):
                name = plain(name)
                if head.group(2):
                    high, low = int(head.group(3)), int(head.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        design[kind].add(f"{name}[{bit}]")
                else:
                    design[kind].add(name)
            continue
        if re.match(r"(wire|reg|supply[01]|tri)\b", statement):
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
            if "{" in instance.group(3) or "'" in instance.group(3):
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


def cone(design, cells, net):
    """Instances of the combinational fan-in cone of a net, and its leaf nets."""
    members = set()
    leaves = set()
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design["drivers"].get(net)
        if driver is None:
            leaves.add(net)
            continue
        name, _ = driver
        master, pins = design["instances"][name]
        if cells[master]["state"]:
            leaves.add(net)
            continue
        members.add(name)
        for pin in cells[master]["inputs"]:
            if pin in pins:
                pending.append(pins[pin])
    return members, seen, leaves


def simulate(design, cells, net, fixed, memo=None):
    """Ternary value of a net with the nets in fixed held, every other leaf unknown."""
    memo = {} if memo is None else memo
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if current in fixed:
            memo[current] = fixed[current]
            stack.pop()
            continue
        driver = design["drivers"].get(current)
        if driver is None or cells[design["instances"][driver[0]][0]]["state"]:
            memo[current] = None
            stack.pop()
            continue
        name, pin = driver
        master, pins = design["instances"][name]
        inputs = [pins.get(input_pin) for input_pin in cells[master]["inputs"]]
        missing = [input_net for input_net in inputs if input_net is not None and input_net not in memo]
        if missing:
            stack.extend(missing)
            continue
        values = {input_pin: (memo[pins[input_pin]] if input_pin in pins else None) for input_pin in cells[master]["inputs"]}
        memo[current] = evaluate(cells[master]["outputs"][pin], values)
        stack.pop()
    return memo[net]


# REGISTER TO PORT
def port_parity(design, cells, net, port):
    """Inversions from a register output to the port through buffers and inverters, or None."""
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net == port:
            return parity
        if net in seen:
            continue
        seen.add(net)
        for name, pin in design["loads"].get(net, []):
            master, pins = design["instances"][name]
            library = cells.get(master)
            if not library or library["state"] or library["inputs"] != [pin] or len(library["outputs"]) != 1:
                continue
            output, function = next(iter(library["outputs"].items()))
            if function == pin:
                step = 0
            elif function in (f"!{pin}", f"(!{pin})", f"{pin}'"):
                step = 1
            else:
                continue
            if output in pins:
                pending.append((pins[output], parity ^ step))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--revision", default="0x01", help="revision byte that the netlist must read")
    args = parser.parse_args()
    revision = int(args.revision, 0)
    if not 0 <= revision < 1 << BITS:
        fail(f"revision {args.revision} is not a byte")

    cells = read_libs(args.libs)
    design = read_netlist(args.netlist, cells)
    unknown = sorted({master for master, _ in design["instances"].values() if master not in cells})
    print(f"netlist {args.netlist}: {len(design['instances'])} instances, "
          f"{len(unknown)} masters without a library cell ({' '.join(unknown[:4])})")

    # TIE CELLS
    passed = True
    ties = {}
    for bit in range(BITS):
        name = f"{TIE_PREFIX}{bit}"
        if name not in design["instances"]:
            print(f"tie cell {name} missing")
            passed = False
            continue
        master, pins = design["instances"][name]
        outputs = cells.get(master, {}).get("outputs", {})
        if len(outputs) != 1 or next(iter(outputs.values())) not in ("0", "1"):
            print(f"tie cell {name} is a {master}, not a tie cell")
            passed = False
            continue
        pin, function = next(iter(outputs.items()))
        net = pins.get(pin)
        loads = design["loads"].get(net, []) if net else []
        # A tie whose bit a metal revision moved away may be left without loads
        if not loads and int(function) == (revision >> bit) & 1:
            print(f"tie cell {name} ({master}) drives nothing")
            passed = False
        ties[name] = (master, int(function), net)
    revision_nets = {net: name for name, (_, _, net) in ties.items() if net}

    # ID READ
    # The setup phase of a read of ID in functional mode, which loads the response register from the read mux
    fixed = {"psel": 1, "penable": 0, "pwrite": 0, "scan_en": 0}
    fixed.update({f"paddr[{bit}]": (ID_ADDRESS >> bit) & 1 for bit in range(12)})
    for port in fixed:
        if port not in design["inputs"]:
            fail(f"input port {port} missing")
    id_value = (ID_DESIGN << BITS) | revision
    print(f"ID read at 0x{ID_ADDRESS:03X} must give 0x{id_value:08X}")

    registers = {}
    for name, (master, pins) in design["instances"].items():
        found = REGISTER.match(name)
        if found and int(found.group(1)) < BITS:
            registers.setdefault(int(found.group(1)), []).append(name)

    reached_by = {}
    traced = 0
    for bit in range(BITS):
        expected = (revision >> bit) & 1
        own_tie = f"{TIE_PREFIX}{bit}"
        prefix = f"bit {bit}:"
        if len(registers.get(bit, [])) != 1:
            print(f"{prefix} {len(registers.get(bit, []))} registers named u_apb.prdata_reg[{bit}] FAIL")
            passed = False
            continue
        register = registers[bit][0]
        master, pins = design["instances"][register]
        data = pins.get("D")
        # The port reads the stored D through QN or Q and the buffers and inverters on the way out
        parities = set()
        for pin, function in cells[master]["outputs"].items():
            parity = port_parity(design, cells, pins[pin], f"{PORT}[{bit}]") if pin in pins else None
            if parity is not None:
                parities.add(parity ^ (1 if "IQN" in function else 0))
        if data is None or len(parities) != 1:
            print(f"{prefix} {register} has no D net or no single path to port {PORT}[{bit}] through buffers FAIL")
            passed = False
            continue
        wanted_d = expected ^ parities.pop()
        members, nets, _ = cone(design, cells, data)
        reached = sorted(revision_nets[net] for net in nets if net in revision_nets)
        moved = own_tie in ties and ties[own_tie][1] != expected
        if not moved:
            for name in reached:
                reached_by.setdefault(name, []).append(bit)
        problems = []
        if own_tie not in ties:
            wanted_ties = []
        elif not moved:
            wanted_ties = [own_tie]
        else:
            # A metal revision moves the bit from its own tie cell to one of the other kind in the same module
            wanted_ties = [name for name in reached if ties[name][1] == expected]
        if len(reached) != 1 or reached != wanted_ties:
            if own_tie not in ties:
                wanted_text = f"{own_tie}, which is missing"
            elif wanted_ties:
                wanted_text = wanted_ties[0]
            else:
                wanted_text = f"a tie-{'high' if expected else 'low'} cell of the module"
            problems.append(f"cone reaches {' '.join(reached) or 'no revision tie'}, not {wanted_text}")

        # The ID read must give the bit, and give its complement with the tie's output flipped
        def shown(value):
            return "X" if value is None else str(value ^ wanted_d ^ expected)

        value = simulate(design, cells, data, fixed)
        if value != wanted_d:
            problems.append(f"expected {expected}")
        tie_text = "no tie"
        if len(reached) == 1:
            tie_master, tie_value, tie_net = ties[reached[0]]
            tie_text = f"{reached[0]} ({tie_master}, tie-{'high' if tie_value else 'low'})"
            flipped = simulate(design, cells, data, {**fixed, tie_net: 1 - tie_value})
            if value is None or flipped != 1 - value:
                problems.append(f"reads {shown(flipped)} with the tie flipped")
        verdict = "FAIL" if problems else "pass"
        print(f"{prefix} register {register}, cone {len(members)} cells, tie {tie_text}, ID read gives "
              f"{shown(value)}{', ' + '; '.join(problems) if problems else ''} {verdict}")
        if problems:
            passed = False
        else:
            traced += 1

    for name, bits in sorted(reached_by.items()):
        if len(bits) > 1:
            print(f"tie cell {name} feeds bits {' '.join(map(str, bits))}")
            passed = False
    print(f"FIGURE id_bits_traced {traced}")
    print("CHECK PASS" if passed else "CHECK FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

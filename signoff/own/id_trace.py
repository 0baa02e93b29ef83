#!/usr/bin/env python3
import argparse
import re
import sys

from cell_netlist import Connections, evaluate_function, fail, fan_in, propagate, read_libs, read_netlist

TOP = "manisa_vds"
TIE_PREFIX = "u_apb.u_revision_id.u_bit"
REGISTER = re.compile(r"^u_apb\.prdata_reg\[(\d+)\](\$.*)?$")
PORT = "prdata"
ID_DESIGN = 0x564453
ID_ADDRESS = 0x020
BITS = 8


# TERNARY SIMULATION
def simulate(design, cells, net, fixed):
    """Ternary value of a net with the nets in fixed held, every other leaf unknown."""
    def gate(name, master, pin, inputs):
        return evaluate_function(cells[master]["outputs"][pin], inputs)

    return propagate(Connections(design), cells, [net], dict(fixed), lambda net: None, gate)[net]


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
    design = read_netlist(args.netlist, cells, TOP, nets_only=True)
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
        members, nets, _ = fan_in(Connections(design), cells, [data])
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

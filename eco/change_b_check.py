#!/usr/bin/env python3
import argparse
import itertools
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "own"))
from cell_netlist import (  # noqa: E402
    Connections, compile_function, fail, fan_in, propagate, read_libs, read_netlist,
)

TOP = "manisa_vds"
GROUPS = ("spare_apb_0", "spare_apb_1", "spare_apb_2")
GROUP_CONTENTS = {"SDFHx1": 2, "INVx1": 4, "NAND2x1": 4, "NOR2x1": 4, "AOI22x1": 2, "OAI22x1": 2,
                  "XOR2x1": 2, "BUFx4": 2, "TIELOx1": 1}
FLOP = "SDFHx1"
REVISION = 0x02
PRDATA_BITS = (0, 1, 2, 3)

# Register outputs that the cones may reach, and what they hold. vds_sync's second flop gives q on its QN.
SYNC_STAGES = {
    "u_apb.u_ack_sync.u_stage2": "cfg_ack_sync",
    "u_apb.u_fresh_sync.u_stage2": "core_fresh_sync",
    "u_apb.u_snap_req_sync.u_stage2": "snap_req_sync",
    "u_apb_reset.u_sync.u_stage2": "apb_sync_n",
}
APB_REGISTER = re.compile(r"^u_apb\.(\w+?)(?:\[(\d+)\])?\$\w+$")
WIDTHS = {
    "paddr": 12, "psel": 1, "penable": 1, "pwrite": 1, "pwdata": 32, "scan_en": 1,
    "pready_reg": 1, "pslverr_reg": 1, "prdata_reg": 32, "cfg_req": 1, "cfg_ack_sync": 1,
    "core_fresh_sync": 1, "snap_req_sync": 1, "snap_ack": 1, "apb_sync_n": 1, "config_op": 1,
    "config_probe_limit": 4, "error_flags": 3, "config_wait": 1, "tiles": 16, "last_children": 14,
    "last_parents": 12, "last_dropped": 14, "last_overflow": 14,
}

results = []


def report(name, passed, text):
    results.append(passed)
    print(f"{name}: {text} {'pass' if passed else 'FAIL'}")


def base_type(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


# MAP
def read_map(path):
    if not os.path.isfile(path):
        fail(f"missing map {path}")
    spares = {}
    moved = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "spare" and len(words) >= 4 and all("=" in word for word in words[3:]):
            name = words[1]
            if name in spares:
                fail(f"map line {number}: spare {name} named twice")
            inputs = dict(word.split("=", 1) for word in words[3:])
            if len(inputs) != len(words) - 3:
                fail(f"map line {number}: a pin of {name} named twice")
            spares[name] = {"type": words[2], "inputs": inputs, "line": number}
        elif words[0] == "pin" and len(words) == 5:
            if any(move["instance"] == words[1] and move["pin"] == words[2] for move in moved) \
                    or (words[1] in spares and words[2] in spares[words[1]]["inputs"]):
                fail(f"map line {number}: pin {words[1]}.{words[2]} named twice")
            moved.append({"instance": words[1], "pin": words[2], "old": words[3], "new": words[4], "line": number})
        else:
            fail(f"map line {number} not read: {line.strip()}")
    if not spares:
        fail(f"map {path}: no spare cell")
    return spares, moved


# CONNECTIONS WITH THE MAP APPLIED
class Patched(Connections):
    def __init__(self, design, cells, spares, moved):
        super().__init__(design)
        self.cells = cells
        self.pins = {}
        self.drivers = dict(design["drivers"])
        self.outputs = {}
        for name in spares:
            if name not in design["instances"]:
                continue
            master, pins = design["instances"][name]
            for pin in cells[master]["outputs"]:
                net = pins.get(pin) if design["loads"].get(pins.get(pin)) else None
                self.outputs[f"{name}/{pin}"] = net or f"{name}/{pin}"
                self.drivers[self.outputs[f"{name}/{pin}"]] = (name, pin)
        for name, spare in spares.items():
            for pin, source in spare["inputs"].items():
                self.pins[(name, pin)] = self.outputs.get(source, source)
        for move in moved:
            self.pins[(move["instance"], move["pin"])] = self.outputs.get(move["new"], move["new"])

    def net(self, instance, pin):
        return self.pins.get((instance, pin), self.design["instances"][instance][1].get(pin))


def source_exists(source, design, spares, cells):
    """A map source is a net of the netlist or an output pin of another mapped spare."""
    if "/" in source:
        name, pin = source.split("/", 1)
        if name not in spares or name not in design["instances"]:
            return f"{source} is not an output of a mapped spare"
        if pin not in cells[design["instances"][name][0]]["outputs"]:
            return f"{name} has no output {pin}"
        return None
    if source in design["drivers"] or source in design["inputs"]:
        return None
    return f"net {source} has no driver in the netlist"


def through_buffers(design, cells, net, backward):
    """Follows single-input buffers and inverters from a net, backward to its source or forward to its loads."""
    reached = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net in reached:
            continue
        reached.add(net)
        if backward:
            driver = design["drivers"].get(net)
            if driver:
                master, pins = design["instances"][driver[0]]
                library = cells[master]
                if not library["state"] and len(library["inputs"]) == 1 and library["inputs"][0] in pins:
                    pending.append(pins[library["inputs"][0]])
        else:
            for name, pin in design["loads"].get(net, []):
                master, pins = design["instances"][name]
                library = cells.get(master)
                if library and not library["state"] and library["inputs"] == [pin]:
                    pending.extend(pins[output] for output in library["outputs"] if output in pins)
    return reached


# REFERENCE MODEL
# vds_apb with change B, for one pclk cycle: the next prdata_reg[3:0] and the next ERROR[3] (CONFIG_WAIT)
def reference(state):
    word = state["paddr"] >> 2
    setup = state["psel"] and not state["penable"]
    access = state["psel"] and state["penable"]
    reset_n = state["apb_sync_n"] or state["scan_en"]
    cfg_busy = state["cfg_req"] or state["cfg_ack_sync"]
    config_write_seen = state["psel"] and state["pwrite"] and word == 0
    write_done = access and state["pready_reg"] and state["pwrite"]
    respond = setup or (access and not state["pready_reg"])

    error = state["error_flags"] | state["config_wait"] << 3
    read_value = {
        0: state["config_probe_limit"] << 8 | state["config_op"],
        1: (error != 0) << 2 | (not state["core_fresh_sync"]) << 1 | cfg_busy,
        2: error,
        3: state["tiles"],
        4: state["last_children"],
        5: state["last_parents"],
        6: state["last_dropped"],
        7: state["last_overflow"],
        8: 0x564453 << 8 | REVISION,
    }.get(word, 0)
    prdata_next = (0 if state["pwrite"] else read_value) if respond else state["prdata_reg"]

    # Set when a CONFIG write waits for the core (C2), cleared by a write of 1 to ERROR[3]
    waits = respond and config_write_seen and cfg_busy
    cleared = write_done and word == 2 and state["pwdata"] >> 3 & 1
    config_wait_next = int(bool(reset_n and (waits or (state["config_wait"] and not cleared))))
    return prdata_next, config_wait_next


# STATES
PHASES = {"idle": (0, 0, None), "setup": (1, 0, None), "access waiting": (1, 1, 0), "access completing": (1, 1, 1)}
WORDS = list(range(9)) + [9, 0x100, 0x3FF]


def random_state(generator):
    return {name: generator.getrandbits(width) for name, width in WIDTHS.items()}


def targeted_states(generator):
    """Every phase, direction, word and ERROR content, with the busy, reset and W1C inputs, the rest random."""
    states = []
    for phase, pwrite, word, error, config_wait, cfg_req, cfg_ack, sync_n, clear in itertools.product(
            PHASES, (0, 1), WORDS, range(8), (0, 1), (0, 1), (0, 1), (0, 1), (0, 1)):
        state = random_state(generator)
        psel, penable, pready = PHASES[phase]
        state.update(psel=psel, penable=penable, pwrite=pwrite, error_flags=error, config_wait=config_wait,
                     cfg_req=cfg_req, cfg_ack_sync=cfg_ack, apb_sync_n=sync_n, scan_en=0)
        state["paddr"] = word << 2 | state["paddr"] & 3
        state["pwdata"] = state["pwdata"] & ~8 | clear << 3
        if pready is not None:
            state["pready_reg"] = pready
        states.append(state)
    return states


def random_states(generator, count):
    states = []
    for _ in range(count):
        state = random_state(generator)
        # Mapped words most of the time, so that every read value is seen often
        if generator.random() < 0.8:
            state["paddr"] = generator.choice(WORDS[:9]) << 2 | state["paddr"] & 3
        state["scan_en"] = int(generator.random() < 0.1)
        states.append(state)
    return states


# LEAVES
def leaf_meaning(patched, net, flop):
    """The model variable, bit and inversion that a cone's leaf net carries, or None."""
    if net in patched.design["inputs"]:
        found = re.match(r"^(\w+)(?:\[(\d+)\])?$", net)
        return (found.group(1), int(found.group(2) or 0), False) if found else None
    driver = patched.drivers.get(net)
    if driver is None:
        return None
    name, pin = driver
    if name == flop and pin == "QN":
        return ("config_wait", 0, True)
    if name in SYNC_STAGES and pin == "QN":
        return (SYNC_STAGES[name], 0, False)
    found = APB_REGISTER.match(name)
    if found and pin in ("Q", "QN"):
        return (found.group(1), int(found.group(2) or 0), pin == "QN")
    return None


def evaluate(patched, cells, targets, leaf_words, mask, functions):
    """Bit-parallel values of the target nets over every state, the leaves given."""
    def leaf(net):
        raise KeyError(f"net {net} has no driver and no meaning")

    def gate(name, master, pin, inputs):
        if None in inputs.values():
            raise KeyError(f"{name} has an open input")
        if (master, pin) not in functions:
            functions[(master, pin)] = compile_function(cells[master]["outputs"][pin])
        return functions[(master, pin)](inputs, mask)

    return propagate(patched, cells, targets, dict(leaf_words), leaf, gate)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--map", default="eco/change_b_map.txt")
    parser.add_argument("--random", type=int, default=20000, help="random states besides the targeted ones")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    spares, moved = read_map(args.map)
    cells = read_libs(args.libs)
    design = read_netlist(args.netlist, cells, TOP)
    print(f"netlist {args.netlist}: {len(design['instances'])} instances; map {args.map}: "
          f"{len(spares)} spare cells, {len(moved)} pins moved")

    # NAMES
    problems = []
    for name, spare in spares.items():
        if name not in design["instances"]:
            problems.append(f"spare {name} missing")
            continue
        library = cells.get(design["instances"][name][0])
        for pin, source in spare["inputs"].items():
            if library is None or pin not in library["inputs"]:
                problems.append(f"{name} has no input {pin}")
            problem = source_exists(source, design, spares, cells)
            if problem:
                problems.append(f"{name}.{pin}: {problem}")
    for move in moved:
        name, pin = move["instance"], move["pin"]
        if name not in design["instances"]:
            problems.append(f"instance {name} missing")
            continue
        master, pins = design["instances"][name]
        if pin not in cells.get(master, {}).get("inputs", []):
            problems.append(f"{name} ({master}) has no input {pin}")
        elif pins.get(pin) != move["old"]:
            problems.append(f"{name}.{pin} is on {pins.get(pin)}, not {move['old']}")
        problem = source_exists(move["new"], design, spares, cells)
        if problem:
            problems.append(f"{name}.{pin}: {problem}")
    named_nets = {source for spare in spares.values() for source in spare["inputs"].values() if "/" not in source}
    named_nets |= {move["old"] for move in moved} | {move["new"] for move in moved if "/" not in move["new"]}
    named_pins = sum(len(spare["inputs"]) for spare in spares.values()) + len(moved)
    report("names", not problems,
           f"{len(named_nets)} nets and {named_pins} pins named" + "".join(f"; {problem}" for problem in problems))
    if problems:
        fail("the map does not fit the netlist")

    # SPARES UNUSED AS PLACED
    problems = []
    flops = []
    for name, spare in spares.items():
        group = next((group for group in GROUPS if name.startswith(group + "_")), None)
        master, pins = design["instances"][name]
        library = cells[master]
        if group is None:
            problems.append(f"{name} is not in a group of the APB block")
            continue
        if base_type(master) != spare["type"]:
            problems.append(f"{name} is a {master}, not a {spare['type']}")
        tie = f"{group}_tie"
        tie_driver = design["drivers"].get(tie)
        if not tie_driver or tie_driver[0] != f"{group}_tielo":
            problems.append(f"{tie} is not driven by {group}_tielo")
        if base_type(master) == FLOP:
            flops.append(name)
            if set(spare["inputs"]) != {"D"}:
                problems.append(f"{name}: only D may be mapped, not {' '.join(sorted(set(spare['inputs']) - {'D'}))}")
            if pins.get("D") != tie:
                problems.append(f"{name}.D is on {pins.get('D')}, not {tie}")
            if "pclk" not in through_buffers(design, cells, pins.get("CLK"), True):
                problems.append(f"{name}.CLK ({pins.get('CLK')}) is not an ungated leaf of pclk")
            if "scan_en" not in through_buffers(design, cells, pins.get("SE"), True):
                problems.append(f"{name}.SE ({pins.get('SE')}) is not on scan_en")
            chain_in = through_buffers(design, cells, pins.get("SI"), True)
            if not any(net in design["inputs"] or (net in design["drivers"] and
                       cells[design["instances"][design["drivers"][net][0]][0]]["state"]) for net in chain_in):
                problems.append(f"{name}.SI ({pins.get('SI')}) is not on a scan chain")
            # QN may pass buffers on its way to the next SI or to scan_out, and must have no other load
            chain_out = through_buffers(design, cells, pins.get("QN"), False)
            chain_loads = []
            other_loads = []
            for net in chain_out:
                for load_name, load_pin in design["loads"].get(net, []):
                    load = cells.get(design["instances"][load_name][0])
                    if load and load["state"] and load_pin == "SI":
                        chain_loads.append(load_name)
                    elif not (load and not load["state"] and load["inputs"] == [load_pin]):
                        other_loads.append(f"{load_name}.{load_pin}")
            if other_loads or not (chain_loads or chain_out & design["outputs"]):
                problems.append(f"{name}.QN ({pins.get('QN')}) is not only on a scan chain"
                                + (f": {' '.join(other_loads)}" if other_loads else ""))
        else:
            for pin in library["inputs"]:
                if pins.get(pin) != tie:
                    problems.append(f"{name}.{pin} is on {pins.get(pin)}, not {tie}")
                if pin not in spare["inputs"]:
                    problems.append(f"{name}.{pin} is not mapped")
            for pin in library["outputs"]:
                if design["loads"].get(pins.get(pin)):
                    problems.append(f"{name}.{pin} drives {pins.get(pin)}")
    if len(flops) != 1:
        problems.append(f"{len(flops)} spare flops mapped, CONFIG_WAIT needs exactly one")
    report("spares", not problems, f"{len(spares)} cells of {' '.join(GROUPS)}, unused in the netlist"
           + "".join(f"; {problem}" for problem in problems))

    # CELL COUNTS
    problems = []
    available = {}
    for group in GROUPS:
        contents = {}
        for name, (master, _) in design["instances"].items():
            if name.startswith(group + "_"):
                contents[base_type(master)] = contents.get(base_type(master), 0) + 1
        for cell_type in sorted(set(contents) | set(GROUP_CONTENTS)):
            if contents.get(cell_type, 0) != GROUP_CONTENTS.get(cell_type, 0):
                problems.append(f"{group} holds {contents.get(cell_type, 0)} {cell_type}, "
                                f"not {GROUP_CONTENTS.get(cell_type, 0)}")
            available[cell_type] = available.get(cell_type, 0) + contents.get(cell_type, 0)
    used = {}
    for spare in spares.values():
        used[spare["type"]] = used.get(spare["type"], 0) + 1
    short = {cell_type: count - available.get(cell_type, 0) for cell_type, count in used.items()
             if count > available.get(cell_type, 0)}
    problems += [f"{count} {cell_type} short" for cell_type, count in short.items()]
    counts = ", ".join(f"{cell_type} {used.get(cell_type, 0)} of {available.get(cell_type, 0)}"
                       for cell_type in GROUP_CONTENTS)
    report("counts", not problems, f"used {sum(used.values())} of {sum(available.values())} ({counts})"
           + "".join(f"; {problem}" for problem in problems))

    # FUNCTION
    flop = flops[0] if len(flops) == 1 else None
    patched = Patched(design, cells, spares, moved)
    registers = {}
    for name in design["instances"]:
        found = re.match(r"^u_apb\.prdata_reg\[(\d+)\]\$\w+$", name)
        if found and int(found.group(1)) in PRDATA_BITS:
            registers[int(found.group(1))] = name
    targets = {f"prdata_reg[{bit}] D": patched.net(registers[bit], "D") for bit in PRDATA_BITS if bit in registers}
    if flop:
        targets["CONFIG_WAIT D"] = patched.net(flop, "D")
    if len(targets) != len(PRDATA_BITS) + 1 or None in targets.values():
        report("function", False, "a target register or its D net is missing")
        fail("the cones cannot be evaluated")

    _, _, leaves = fan_in(patched, cells, targets.values())
    meanings = {net: leaf_meaning(patched, net, flop) for net in leaves}
    unknown = sorted(net for net, meaning in meanings.items() if meaning is None or meaning[0] not in WIDTHS)
    if unknown:
        report("leaves", False, f"{len(leaves)} leaves, without a meaning in the model: {' '.join(unknown)}")
        fail("the cones cannot be evaluated")
    report("leaves", True, f"{len(leaves)} ports and register outputs reached")

    generator = random.Random(args.seed)
    groups = {"targeted": targeted_states(generator), "random": random_states(generator, args.random)}
    functions = {}
    for label, states in groups.items():
        mask = (1 << len(states)) - 1
        leaf_words = {}
        for net, (variable, bit, inverted) in meanings.items():
            word = 0
            for index, state in enumerate(states):
                word |= ((state[variable] >> bit & 1) ^ inverted) << index
            leaf_words[net] = word
        try:
            values = evaluate(patched, cells, targets.values(), leaf_words, mask, functions)
        except KeyError as error:
            report("function", False, str(error.args[0]))
            continue
        expected = {name: 0 for name in targets}
        for index, state in enumerate(states):
            prdata_next, config_wait_next = reference(state)
            for bit in PRDATA_BITS:
                expected[f"prdata_reg[{bit}] D"] |= (prdata_next >> bit & 1) << index
            expected["CONFIG_WAIT D"] |= config_wait_next << index
        for name, net in targets.items():
            differ = values[net] ^ expected[name]
            text = f"{name} ({net}) against the model, {len(states)} {label} states, {bin(differ).count('1')} differ"
            if differ:
                index = (differ & -differ).bit_length() - 1
                state = states[index]
                text += (f", first: word 0x{state['paddr'] >> 2:03X} psel {state['psel']} penable "
                         f"{state['penable']} pready_reg {state['pready_reg']} pwrite {state['pwrite']} "
                         f"ERROR 0x{state['error_flags'] | state['config_wait'] << 3:X} cfg_req {state['cfg_req']} "
                         f"cfg_ack_sync {state['cfg_ack_sync']} reset_n {state['apb_sync_n'] | state['scan_en']} "
                         f"pwdata[3] {state['pwdata'] >> 3 & 1}, netlist {values[net] >> index & 1}")
            report("function", not differ, text)

    print("CHECK PASS" if all(results) else "CHECK FAIL")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()

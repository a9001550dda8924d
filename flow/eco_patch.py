#!/usr/bin/env python3
"""Functional patch of the routed netlist from the resynthesized one."""

import argparse
import collections
import hashlib
import os
import re
import sys

from eco_netlist import Library, Netlist, compile_function

# A lane's operand register in its execute stage (bits 90 to 153)
OPERAND_REGISTER = re.compile(r"(u_lane_[ab])\.execute_stage\[(9\d|1[0-4]\d|15[0-3])\]$")

sys.setrecursionlimit(100000)

INVERTER = "INVx1_ASAP7_75t_R"
MAX_VARIABLES = 12


def variable_masks(count):
    width = 1 << count
    masks = []
    for index in range(count):
        mask = 0
        for row in range(width):
            if row >> index & 1:
                mask |= 1 << row
        masks.append(mask)
    return masks, width


class Design:
    """A netlist with its drivers, loads and the buffer-free view of its nets."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name in netlist.inputs:
            self.driver[name] = ("port", name)
        for name, (cell, pins) in netlist.instances.items():
            info = library.cells.get(cell)
            if info is None and not any(pins.values()):
                continue
            for pin, net in pins.items():
                if net is None or net.startswith("CONST"):
                    continue
                if info is None:
                    raise SystemExit(f"eco_patch: cell {cell} of {name} is in no library")
                if pin.split("[")[0] in info["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.output_ports = set(netlist.outputs)
        self.canon_memo = {}
        self.kind_memo = {}

    def cell_kind(self, cell):
        """buffer, inverter, tie0, tie1, logic or other for a cell type."""
        if cell in self.kind_memo:
            return self.kind_memo[cell]
        info = self.library.cells.get(cell)
        kind = "other"
        if info is not None and self.library.combinational(cell):
            kind = "logic"
            if len(info["outputs"]) == 1:
                output = next(iter(info["outputs"]))
                if not info["inputs"]:
                    value = self.library.truth_table(cell, output, {}, 1)
                    kind = "tie1" if value else "tie0"
                elif len(info["inputs"]) == 1:
                    value = self.library.truth_table(cell, output, {info["inputs"][0]: 2}, 2)
                    kind = {2: "buffer", 1: "inverter"}.get(value, "logic")
        self.kind_memo[cell] = kind
        return kind

    def canon(self, net):
        """The net at the head of a chain of buffers and inverters, and the parity of the inverters."""
        if net in ("CONST0", "CONST1"):
            return ("CONST", 1 if net == "CONST1" else 0)
        path = []
        parity = 0
        while True:
            if net in self.canon_memo:
                root, tail = self.canon_memo[net]
                result = (root, tail ^ parity)
                break
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                result = (net, parity)
                break
            cell = self.netlist.instances[source[0]][0]
            kind = self.cell_kind(cell)
            if kind in ("tie0", "tie1"):
                result = ("CONST", parity ^ (kind == "tie1"))
                break
            if kind not in ("buffer", "inverter"):
                result = (net, parity)
                break
            path.append((net, parity))
            pins = self.netlist.instances[source[0]][1]
            input_pin = self.library.cells[cell]["inputs"][0]
            parity ^= kind == "inverter"
            net = pins[input_pin]
        for visited, visited_parity in path:
            self.canon_memo[visited] = (result[0], result[1] ^ visited_parity)
        self.canon_memo[net] = (result[0], result[1] ^ parity) if result[0] != "CONST" else result
        return result


class Simulator:
    """Values of every net over a set of patterns, from values given to the
    registers, macros and ports by name, so two netlists see the same ones."""

    def __init__(self, design, width, seed):
        self.design = design
        self.width = width
        self.full = (1 << width) - 1
        self.seed = seed
        self.values = {}
        self.functions = {}

    def random(self, key):
        digest = hashlib.shake_128(f"{self.seed}:{key}".encode()).digest(self.width // 8)
        return int.from_bytes(digest, "little")

    def source(self, key):
        """A register's state, a macro's output or a port, by name. In half
        the patterns a lane's operand is the complement of its old value with
        a few bits flipped, so the sum's carries run far, as random words
        seldom make them; a net that equals a sum bit only on short carries
        then shows its difference."""
        operand = OPERAND_REGISTER.match(key)
        if not operand:
            return self.random(key)
        lane, bit = operand.group(1), int(operand.group(2)) - 90
        old = self.random(f"{lane}.old_value[{bit}]")
        far = self.random(f"{lane}.carries")
        flips = self.full
        for round_ in range(4):
            flips &= self.random(f"{lane}.flips[{bit}].{round_}")
        return (((self.full ^ old) ^ flips) & far) | (self.random(key) & (self.full ^ far))

    def function(self, cell, output):
        key = (cell, output)
        if key not in self.functions:
            info = self.design.library.cells[cell]
            self.functions[key] = compile_function(info["outputs"][output], info["inputs"])
        return self.functions[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in ("CONST0", "CONST1"):
            return self.full if net == "CONST1" else 0
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.design.driver.get(current)
            if source is None:
                self.values[current] = 0
                stack.pop()
                continue
            if source[0] == "port":
                self.values[current] = self.source(current)
                stack.pop()
                continue
            instance, pin = source
            cell, pins = self.design.netlist.instances[instance]
            if self.design.cell_kind(cell) == "other":
                if pin in ("Q", "QN"):
                    state = self.source(instance.split("$")[0])
                    self.values[current] = state if pin == "Q" else self.full ^ state
                else:
                    self.values[current] = self.source(f"{instance}/{pin}")
                stack.pop()
                continue
            inputs = [pins.get(name) or "CONST0" for name in self.design.library.cells[cell]["inputs"]]
            missing = [name for name in inputs if name not in self.values and not name.startswith("CONST")]
            if missing:
                stack.extend(missing)
                continue
            arguments = [self.values.get(name) if not name.startswith("CONST") else
                         (self.full if name == "CONST1" else 0) for name in inputs]
            self.values[current] = self.function(cell, pin)(*arguments, self.full)
            stack.pop()
        return self.values[net]


def fan_in(design, nets):
    """Every net in the combinational fan-in of the given nets."""
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("CONST"):
            continue
        seen.add(net)
        source = design.driver.get(net)
        if source is None or source[0] == "port":
            continue
        cell, pins = design.netlist.instances[source[0]]
        if design.cell_kind(cell) == "other":
            continue
        for name in design.library.cells[cell]["inputs"]:
            if pins.get(name):
                stack.append(pins[name])
    return seen


def gate_function(library, cell, output, literals):
    """Truth table of a gate output over the distinct roots of its inputs.

    literals maps each input pin to (root, parity). Returns the sorted roots
    and the table, or None where the gate has too many distinct inputs."""
    roots = sorted({root for root, _ in literals.values() if root != "CONST"})
    if len(roots) > MAX_VARIABLES:
        return None
    masks, width = variable_masks(len(roots))
    full = (1 << width) - 1
    values = {}
    for pin, (root, parity) in literals.items():
        if root == "CONST":
            values[pin] = full if parity else 0
        else:
            values[pin] = masks[roots.index(root)] ^ (full if parity else 0)
    return tuple(roots), library.truth_table(cell, output, values, width), full, masks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="netlist of the routed database")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("registers", help="registers whose next state changes, one a line (NAME or NAME:data)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells and macros")
    parser.add_argument("--edits", required=True, help="Tcl file of the edits to write")
    parser.add_argument("--report", required=True, help="summary to write")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--last-select", action="append", default=[], metavar="LANE",
                        help="lane whose new_value takes the saturating sum through one last select a bit")
    parser.add_argument("--patterns", type=int, default=4096, help="patterns of the simulation check")
    parser.add_argument("--seed", default="lynden")
    args = parser.parse_args()

    library = Library()
    for path in args.lib:
        library.read(path)
    print(f"eco_patch: {len(library.cells)} library cells read")

    routed = Design(Netlist.read(args.routed, args.top), library)
    patched = Design(Netlist.read(args.patched, args.top), library)
    print(f"eco_patch: routed netlist {len(routed.netlist.instances)} instances, "
          f"patched netlist {len(patched.netlist.instances)}")

    with open(args.registers) as handle:
        registers = [line.strip().split(":")[0] for line in handle if line.strip()]
    for register in registers:
        if register not in routed.netlist.instances or register not in patched.netlist.instances:
            sys.exit(f"eco_patch: register {register} is missing from a netlist")
    print(f"eco_patch: {len(registers)} registers change their next state")

    # Index the routed gates by the roots of their inputs
    index = collections.defaultdict(list)
    for name, (cell, pins) in routed.netlist.instances.items():
        if routed.cell_kind(cell) != "logic":
            continue
        info = library.cells[cell]
        literals = {pin: routed.canon(pins.get(pin) or "CONST0") for pin in info["inputs"]}
        roots = tuple(sorted({root for root, _ in literals.values() if root != "CONST"}))
        index[roots].append((name, cell, literals))

    # Match each net of the patched cones to a routed root and parity,
    # starting from registers, ports, macros and constants, whose names agree
    match_memo = {}

    def source_match(instance, pin):
        if instance == "port":
            return routed.canon(pin) if pin in routed.driver or pin in routed.output_ports else None
        if instance not in routed.netlist.instances:
            return None
        cell, pins = routed.netlist.instances[instance]
        if pin in pins and pins[pin] is not None:
            return routed.canon(pins[pin])
        other = {"Q": "QN", "QN": "Q"}.get(pin)
        if other and pins.get(other):
            root, parity = routed.canon(pins[other])
            return (root, parity ^ 1)
        return None

    def match(net):
        if net in match_memo:
            return match_memo[net]
        if net in ("CONST0", "CONST1"):
            result = ("CONST", int(net == "CONST1"))
            match_memo[net] = result
            return result
        source = patched.driver.get(net)
        result = None
        if source is None:
            result = None
        elif source[0] == "port":
            result = source_match("port", source[1])
        else:
            instance, pin = source
            cell, pins = patched.netlist.instances[instance]
            kind = patched.cell_kind(cell)
            if kind == "other":
                result = source_match(instance, pin)
            elif kind in ("tie0", "tie1"):
                result = ("CONST", int(kind == "tie1"))
            else:
                literals = {}
                for input_pin in library.cells[cell]["inputs"]:
                    literal = match(pins.get(input_pin) or "CONST0")
                    if literal is None:
                        break
                    literals[input_pin] = literal
                else:
                    result = match_gate(cell, pin, literals)
        match_memo[net] = result
        return result

    def match_gate(cell, output, literals):
        function = gate_function(library, cell, output, literals)
        if function is None:
            return None
        roots, table, full, masks = function
        if table == 0:
            return ("CONST", 0)
        if table == full:
            return ("CONST", 1)
        for position, mask in enumerate(masks):
            if table == mask:
                return (roots[position], 0)
            if table == full ^ mask:
                return (roots[position], 1)
        for name, candidate_cell, candidate_literals in index.get(roots, ()):
            for candidate_output in library.cells[candidate_cell]["outputs"]:
                candidate = gate_function(library, candidate_cell, candidate_output, candidate_literals)
                if candidate is None or candidate[0] != roots:
                    continue
                net = routed.netlist.instances[name][1].get(candidate_output)
                if net is None:
                    continue
                if candidate[1] == table:
                    return (net, 0)
                if candidate[1] == full ^ table:
                    return (net, 1)
        return None

    # Build the patched cones in the routed netlist, reusing every match
    new_cells = []
    new_nets = []
    connections = []
    realized = {}
    inverted = {}
    cloned = {}
    counter = collections.Counter()
    inverted_nets = collections.defaultdict(list)
    buffered_nets = collections.defaultdict(list)
    for net in sorted(routed.driver):
        root, parity = routed.canon(net)
        if parity == 1 and root != "CONST":
            inverted_nets[root].append(net)
        elif parity == 0 and net != root and root != "CONST":
            source = routed.netlist.instances[routed.driver[net][0]][1]
            if root in source.values():
                buffered_nets[root].append(net)

    def new_net():
        counter["net"] += 1
        name = f"{args.prefix}net_{counter['net']}"
        new_nets.append(name)
        return name

    def new_cell(master, origin):
        counter["cell"] += 1
        name = f"{args.prefix}{counter['cell']}"
        new_cells.append((name, master, origin))
        return name

    def root_net(literal):
        root, parity = literal
        if root == "CONST":
            key = ("CONST", parity)
            if key not in inverted:
                tie = new_cell("TIEHIx1_ASAP7_75t_R" if parity else "TIELOx1_ASAP7_75t_R", "constant")
                net = new_net()
                connections.append((tie, "H" if parity else "L", net))
                inverted[key] = net
            return inverted[key]
        if parity == 0:
            # Keep a port's input buffer: take the net behind it
            if routed.driver.get(root, (None,))[0] == "port" and buffered_nets.get(root):
                return buffered_nets[root][0]
            return root
        if inverted_nets.get(root):
            return inverted_nets[root][0]
        if root not in inverted:
            cell = new_cell(INVERTER, f"inverse of {root}")
            net = new_net()
            connections.append((cell, "A", root))
            connections.append((cell, "Y", net))
            inverted[root] = net
        return inverted[root]

    def realize(net):
        if net in realized:
            return realized[net]
        literal = match(net)
        if literal is not None:
            result = root_net(literal)
            counter["reused"] += 1
        else:
            source = patched.driver.get(net)
            if source is None or source[0] == "port":
                sys.exit(f"eco_patch: patched net {net} has no match and no gate to copy")
            instance, pin = source
            cell, pins = patched.netlist.instances[instance]
            if patched.cell_kind(cell) not in ("logic", "buffer", "inverter"):
                sys.exit(f"eco_patch: patched net {net} comes from {instance} ({cell}), "
                         "which has no counterpart in the routed netlist")
            if instance not in cloned:
                copy = new_cell(cell, instance)
                cloned[instance] = copy
                for input_pin in library.cells[cell]["inputs"]:
                    connections.append((copy, input_pin, realize(pins.get(input_pin) or "CONST0")))
            copy = cloned[instance]
            result = new_net()
            connections.append((copy, pin, result))
        realized[net] = result
        return result

    reconnected = []
    lanes = tuple(f"{lane}.new_value[" for lane in args.last_select)
    for register in registers:
        if register.startswith(lanes):
            continue
        _, pins = patched.netlist.instances[register]
        target = realize(pins["D"])
        old = routed.netlist.instances[register][1]["D"]
        if target != old:
            reconnected.append((register, "D", old, target))
    copied = len(new_cells)
    print(f"eco_patch: {copied} cells copied from the patched cones outside the lanes")

    # Simulate both netlists from the same register, macro and port values
    routed_values = Simulator(routed, args.patterns, args.seed)
    patched_values = Simulator(patched, args.patterns, args.seed)
    full = routed_values.full

    def register_named(prefix):
        names = [name for name in routed.netlist.instances if name.startswith(prefix + "$")]
        if len(names) != 1:
            sys.exit(f"eco_patch: {len(names)} registers named {prefix}")
        return names[0]

    def state_literal(prefix):
        name = register_named(prefix)
        root, parity = routed.canon(routed.netlist.instances[name][1]["QN"])
        return (root, parity ^ 1)

    def gate(master, inputs, output="Y"):
        cell = new_cell(master, "last select")
        for pin, net in inputs.items():
            connections.append((cell, pin, net))
        net = new_net()
        connections.append((cell, output, net))
        return net

    # Add the saturating sum to each lane after its frozen result select:
    # new_value = opcode 10 ? (overflow ? clamp : sum) : frozen result.
    # The sum nets are the lane's own adder outputs, found by simulation.
    for lane in args.last_select:
        width = 64
        old_value = [state_literal(f"{lane}.old_value[{bit}]") for bit in range(width)]
        operand = [state_literal(f"{lane}.execute_stage[{90 + bit}]") for bit in range(width)]
        opcode = [state_literal(f"{lane}.execute_stage[{154 + bit}]") for bit in range(4)]

        def literal_value(literal):
            root, parity = literal
            value = routed_values.value(root)
            return full ^ value if parity else value

        old_words = [literal_value(literal) for literal in old_value]
        operand_words = [literal_value(literal) for literal in operand]
        sums = [0] * width
        carries = [0] * width
        for pattern in range(args.patterns):
            first = sum(((old_words[bit] >> pattern) & 1) << bit for bit in range(width))
            second = sum(((operand_words[bit] >> pattern) & 1) << bit for bit in range(width))
            total = first + second
            for bit in range(width):
                sums[bit] |= ((total >> bit) & 1) << pattern
                low = (1 << bit) - 1
                carries[bit] |= ((((first & low) + (second & low)) >> bit) & 1) << pattern

        registers_here = [register_named(f"{lane}.new_value[{bit}]") for bit in range(width)]
        frozen = [routed.netlist.instances[name][1]["D"] for name in registers_here]
        cone = fan_in(routed, frozen)
        by_value = collections.defaultdict(list)
        for net in cone:
            by_value[routed_values.value(net)].append(net)

        def find(value):
            """A net of the cone with this value, or its complement: (net, parity)."""
            for wanted, parity in ((value, 0), (full ^ value, 1)):
                candidates = by_value.get(wanted, [])
                if candidates:
                    roots = [net for net in candidates if routed.canon(net) == (net, 0)]
                    return (sorted(roots or candidates)[0], parity)
            return None

        # Sum bits that the frozen select folds into its own gates are
        # rebuilt from the half-sum and the carry into the bit
        sum_nets = []
        rebuilt = []
        for bit in range(width):
            # Adder outputs are weak cells on the loop: take each sum through
            # a cell of its own beside the adder, so the new load does not
            # slow the frozen path
            found = find(sums[bit])
            if found:
                master = "BUFx2_ASAP7_75t_SL" if found[1] == 0 else "INVx2_ASAP7_75t_SL"
                sum_nets.append(gate(master, {"A": found[0]}))
                continue
            half = find(old_words[bit] ^ operand_words[bit])
            if half is None:
                half = (gate("XOR2x2_ASAP7_75t_SL", {"A": root_net(old_value[bit]), "B": root_net(operand[bit])}), 0)
            carry = find(carries[bit]) if bit else ("CONST", 0)
            if carry is None:
                sys.exit(f"eco_patch: no net of {lane} carries the carry into bit {bit}")
            if carry[0] == "CONST":
                sum_nets.append(root_net((half[0], half[1] ^ carry[1])))
            else:
                master = "XNOR2x2_ASAP7_75t_SL" if half[1] ^ carry[1] else "XOR2x2_ASAP7_75t_SL"
                sum_nets.append(gate(master, {"A": half[0], "B": carry[0]}))
            rebuilt.append(bit)
        print(f"eco_patch: {lane}: {len(rebuilt)} sum bits rebuilt: {rebuilt}")

        is_ten = gate("AND4x1_ASAP7_75t_R", {"A": root_net(opcode[3]), "B": root_net((opcode[2][0], opcode[2][1] ^ 1)),
                                             "C": root_net(opcode[1]), "D": root_net((opcode[0][0], opcode[0][1] ^ 1))})
        not_ten = gate("INVx1_ASAP7_75t_R", {"A": is_ten})
        same_sign = gate("XNOR2x2_ASAP7_75t_R", {"A": root_net(old_value[63]), "B": root_net(operand[63])})
        ten_same_sign = gate("AND2x2_ASAP7_75t_R", {"A": is_ten, "B": same_sign})

        # Take the overflow flag from the carry into bit 63 rather than from
        # the sum bit, which comes a gate and the sum's buffer later. With
        # equal signs, bit 63 of the sum is that carry.
        carry_top = find(carries[width - 1])
        if carry_top is None:
            sys.exit(f"eco_patch: no net of {lane} carries the carry into bit {width - 1}")
        master = "XNOR2x2_ASAP7_75t_SL" if carry_top[1] else "XOR2x2_ASAP7_75t_SL"
        sign_flip = gate(master, {"A": carry_top[0], "B": root_net(old_value[63])})
        # Each flag drives all 64 selects, so both come from x6 gates
        take_clamp = gate("AND2x6_ASAP7_75t_SL", {"A": ten_same_sign, "B": sign_flip})
        no_overflow = gate("NAND2x1_ASAP7_75t_SL", {"A": same_sign, "B": sign_flip})
        take_sum = gate("AND2x6_ASAP7_75t_SL", {"A": is_ten, "B": no_overflow})
        # The clamp value fans out to 63 selects: give it a buffer of its
        # own, so the register's existing loads keep their wire
        clamp_low = gate("BUFx4_ASAP7_75t_R", {"A": root_net((old_value[63][0], old_value[63][1] ^ 1))})
        clamp_high = root_net(old_value[63])
        for bit in range(width):
            target = gate("AO222x2_ASAP7_75t_SL", {
                "A1": frozen[bit], "A2": not_ten,
                "B1": sum_nets[bit], "B2": take_sum,
                "C1": clamp_high if bit == width - 1 else clamp_low, "C2": take_clamp})
            reconnected.append((registers_here[bit], "D", frozen[bit], target))
        print(f"eco_patch: {lane}: {len(new_cells) - copied} cells in the last select so far")

    # Check every changed register against the patched netlist by simulation
    new_drivers = {}
    new_inputs = collections.defaultdict(dict)
    masters = {name: master for name, master, _ in new_cells}
    for cell, pin, net in connections:
        info = library.cells[masters[cell]]
        if pin in info["outputs"]:
            new_drivers[net] = (cell, pin)
        else:
            new_inputs[cell][pin] = net

    def edited_value(net, memo={}):
        if net in memo:
            return memo[net]
        if net not in new_drivers:
            return routed_values.value(net)
        cell, pin = new_drivers[net]
        info = library.cells[masters[cell]]
        arguments = [edited_value(new_inputs[cell][name]) for name in info["inputs"]]
        memo[net] = routed_values.function(masters[cell], pin)(*arguments, full)
        return memo[net]

    mismatches = []
    for register, pin, _, target in reconnected:
        expected = patched_values.value(patched.netlist.instances[register][1][pin])
        if edited_value(target) != expected:
            mismatches.append(register)
    for register in registers:
        if register not in {name for name, _, _, _ in reconnected}:
            expected = patched_values.value(patched.netlist.instances[register][1]["D"])
            if routed_values.value(routed.netlist.instances[register][1]["D"]) != expected:
                mismatches.append(register)
    if mismatches:
        sys.exit(f"eco_patch: {len(mismatches)} registers differ from the patched netlist in simulation, "
                 f"such as {mismatches[0]}")
    print(f"eco_patch: every changed register equals the patched netlist over {args.patterns} patterns")

    # Sweep the routed gates that the reconnection leaves without loads
    loads = {net: len(pins) for net, pins in routed.loads.items()}
    for _, _, net in connections:
        loads[net] = loads.get(net, 0) + 1
    for _, _, old, target in reconnected:
        loads[old] -= 1
        loads[target] = loads.get(target, 0) + 1
    removed = []
    queue = [old for _, _, old, _ in reconnected]
    while queue:
        net = queue.pop()
        if loads.get(net, 0) > 0 or net in routed.output_ports:
            continue
        source = routed.driver.get(net)
        if source is None or source[0] == "port" or source[0] in removed:
            continue
        cell, pins = routed.netlist.instances[source[0]]
        if routed.cell_kind(cell) not in ("logic", "buffer", "inverter"):
            continue
        outputs = [pins.get(pin) for pin in library.cells[cell]["outputs"]]
        if any(loads.get(out, 0) > 0 or out in routed.output_ports for out in outputs if out):
            continue
        removed.append(source[0])
        for pin in library.cells[cell]["inputs"]:
            input_net = pins.get(pin)
            if input_net and not input_net.startswith("CONST"):
                loads[input_net] -= 1
                queue.append(input_net)

    # Write the edits for the layout stage
    def braced(text):
        return "{" + text + "}"

    with open(args.edits, "w") as handle:
        handle.write("# Netlist edits of the engineering change\n\n")
        handle.write("set eco_new_cells {\n")
        for name, master, _ in new_cells:
            handle.write(f"    {{{braced(name)} {master}}}\n")
        handle.write("}\n\nset eco_new_nets {\n")
        for name in new_nets:
            handle.write(f"    {braced(name)}\n")
        handle.write("}\n\nset eco_new_pins {\n")
        for cell, pin, net in connections:
            handle.write(f"    {{{braced(cell)} {pin} {braced(net)}}}\n")
        handle.write("}\n\nset eco_moved_pins {\n")
        for register, pin, old, target in reconnected:
            handle.write(f"    {{{braced(register)} {pin} {braced(old)} {braced(target)}}}\n")
        handle.write("}\n\nset eco_removed_cells {\n")
        for name in removed:
            handle.write(f"    {braced(name)}\n")
        handle.write("}\n")

    groups = collections.Counter()
    for register in registers:
        groups[register.split(".")[0]] += 1
    masters = collections.Counter(master for _, master, _ in new_cells)
    lines = [
        f"registers {len(registers)} ({', '.join(f'{k} {v}' for k, v in sorted(groups.items()))})",
        f"registers_reconnected {len(reconnected)}",
        f"nets_reused {counter['reused']}",
        f"cells_added {len(new_cells)}",
        f"nets_added {len(new_nets)}",
        f"cells_removed {len(removed)}",
        "added_masters " + " ".join(f"{m}:{n}" for m, n in masters.most_common()),
    ]
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        handle.write("\n# added cell, master, copied from\n")
        for name, master, origin in new_cells:
            handle.write(f"{name} {master} {origin}\n")
        handle.write("\n# removed cells\n")
        for name in removed:
            handle.write(f"{name} {routed.netlist.instances[name][0]}\n")
    for line in lines:
        print(f"eco_patch: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

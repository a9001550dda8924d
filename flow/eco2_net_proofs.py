#!/usr/bin/env python3
"""Prove nets of a gate-level netlist equal to RTL expressions of the registers and ports behind them."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

from eco_netlist import Library, Netlist

# Register buses of each unit, as RTL names over the netlist's flops
UNITS = {
    "lane_a": {"opcode": ("u_lane_a.execute_stage", 154, 4), "old_value": ("u_lane_a.old_value", 0, 64),
               "compare": ("u_lane_a.execute_stage", 26, 64)},
    "lane_b": {"opcode": ("u_lane_b.execute_stage", 154, 4), "old_value": ("u_lane_b.old_value", 0, 64),
               "compare": ("u_lane_b.execute_stage", 26, 64)},
    "ingress": {"cmd_data": ("cmd_data", 0, 8)},
    "ring": {"ring_in_data": ("ring_in_data", 0, 8), "control": ("u_ring.control", 0, 2),
             "scratch": ("u_ring.scratch", 0, 32), "status_copy": ("u_ring.status_copy", 0, 114)},
}


def verilog_function(function, pins):
    """A Liberty function as a Verilog expression of the pins' wires."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"[A-Za-z_]\w*", lambda match: pins[match.group(0)], text)


def cone_module(netlist, library, net, unit):
    """The net's fan-in cone as a Verilog module of the unit's register bits."""
    driver = {}
    for name, (cell, pins) in netlist.instances.items():
        outputs = library.cells.get(cell, {}).get("outputs", {})
        for pin, target in pins.items():
            if pin in outputs and target is not None:
                driver[target] = (name, pin)
    flops = {}
    for bus, (register, offset, width) in UNITS[unit].items():
        for bit in range(width):
            flops[f"{register}[{offset + bit}]"] = f"{bus}[{bit}]"

    def wire(name):
        return "n_" + re.sub(r"\W", "_", name)

    assigns, seen, stack, leaves = [], set(), [net], {}
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in flops:
            leaves[current] = flops[current]
            continue
        if current not in driver:
            raise ValueError(f"{current} in the cone of {net} has no driver and is not a bit of {unit}")
        instance, pin = driver[current]
        cell = netlist.instances[instance][0]
        entry = library.cells[cell]
        if entry["sequential"]:
            match = re.fullmatch(r"(.+?\[\d+\])\$_\w+", instance)
            register = match.group(1) if match else instance
            if register not in flops:
                raise ValueError(f"{instance} in the cone of {net} is a register outside {unit}")
            value = flops[register]
            leaves[current] = f"~{value}" if pin == "QN" else value
            continue
        inputs = {name: netlist.instances[instance][1][name] for name in entry["inputs"]}
        assigns.append(f"  assign {wire(current)} = "
                       f"{verilog_function(entry['outputs'][pin], {k: wire(v) for k, v in inputs.items()})};")
        stack += inputs.values()
    ports = [f"input [{width - 1}:0] {bus}" for bus, (_, _, width) in UNITS[unit].items()]
    lines = [f"  wire {wire(name)};" for name in sorted(seen)]
    lines += [f"  assign {wire(name)} = {value};" for name, value in sorted(leaves.items())]
    return ports, lines + assigns, wire(net), len(assigns)


def prove(netlist, library, net, unit, expression, folder):
    ports, body, output, cells = cone_module(netlist, library, net, unit)
    source = os.path.join(folder, "proof.v")
    with open(source, "w") as handle:
        handle.write(f"module proof({', '.join(ports)}, output same);\n" + "\n".join(body) +
                     f"\n  assign same = ({output}) == ({expression});\nendmodule\n")
    result = subprocess.run(["yosys", "-q", "-p", f"read_verilog -sv {source}; prep -top proof; "
                             "sat -prove same 1 -verify -show-inputs"], capture_output=True, text=True)
    return result.returncode == 0, cells, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("proofs", help="file of NET UNIT EXPRESSION lines")
    parser.add_argument("netlist", help="gate-level Verilog")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--self-test", action="store_true", help="each expression inverted must fail")
    args = parser.parse_args()
    for path in [args.proofs, args.netlist] + args.lib:
        if not os.path.isfile(path):
            print(f"net_proofs: FAIL, {path} is missing")
            return 1
    library = Library()
    for path in args.lib:
        library.read(path)
    netlist = Netlist.read(args.netlist, args.top)
    entries = []
    with open(args.proofs) as handle:
        for line in handle:
            text = line.split("#")[0].strip()
            if text:
                net, unit, expression = text.split(None, 2)
                if unit not in UNITS:
                    print(f"net_proofs: FAIL, unknown unit {unit}")
                    return 1
                entries.append((net, unit, expression))
    if not entries:
        print(f"net_proofs: FAIL, {args.proofs} names no net")
        return 1
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for net, unit, expression in entries:
            if args.self_test:
                expression = f"~({expression})"
            try:
                proved, cells, log = prove(netlist, library, net, unit, expression, folder)
            except (ValueError, KeyError) as error:
                proved, cells, log = False, 0, str(error)
            if proved == (not args.self_test):
                verdict = "fails as it must" if args.self_test else "proved"
                print(f"net_proofs: {net} ({cells} cells) {verdict}: {expression}")
            else:
                failed += 1
                print(f"net_proofs: FAIL, {net}: {expression}\n{log[-1500:]}")
    print(f"net_proofs: {len(entries) - failed} of {len(entries)} {'failed as they must' if args.self_test else 'proved'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

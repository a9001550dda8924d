#!/usr/bin/env python3
"""Map a metal-layer patch onto the nearest free spare gates of the start layout."""

import argparse
import math
import re
import sys

from defread import read_def, read_lefs

ROLES = {"inv": "INVx2", "buf": "BUFx2", "nand2": "NAND2x1", "nor2": "NOR2x1", "aoi22": "AOI22x1",
         "oai22": "OAI22x1", "xor2": "XOR2x1", "ao22": "AO22x1"}
SPARE_NAME = re.compile(r"spare_(\w+?)_(\d\d)_(\w+)")


def read_patch(path):
    """Gates and tied pins of the patch file, in file order."""
    gates, ties = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#")[0].strip()
            if not text:
                continue
            head, arrow, tail = text.partition("->")
            words = head.split()
            loads = [tuple(load.split("/")) for load in tail.split()]
            if any(len(load) != 2 for load in loads):
                raise ValueError(f"line {number}: a load is not INSTANCE/PIN")
            if words[0] == "gate" and len(words) >= 4 and words[2] in ROLES:
                pins = {}
                for word in words[3:]:
                    pin, equals, net = word.partition("=")
                    if not equals or not net:
                        raise ValueError(f"line {number}: '{word}' is not PIN=NET")
                    pins[pin] = net
                gates.append({"name": words[1], "role": words[2], "pins": pins, "loads": loads})
            elif words[0] == "tie" and len(words) == 2 and arrow and loads:
                ties.append({"name": words[1], "loads": loads})
            else:
                raise ValueError(f"line {number}: cannot read '{text}'")
    return gates, ties


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch", help="the patch file")
    parser.add_argument("def_file", help="the start layout's DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="Tcl file of the edits, for the layout stage")
    parser.add_argument("--report", required=True, help="the spares taken, by gate, group and role")
    args = parser.parse_args()

    masters = read_lefs(args.lef)[0]
    print(f"eco2_spares: reading {args.def_file}")
    design = read_def(args.def_file, nets=True)
    gates, ties = read_patch(args.patch)
    print(f"eco2_spares: {len(gates)} gates and {len(ties)} tied pins in {args.patch}")

    # Index every pin's net, each net's driver and the free spares
    net_of = {}
    driver = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            component = design.components.get(inst)
            if component and masters.get(component["master"], {}).get("pins", {}).get(pin) == "OUTPUT":
                driver[net] = inst
    free = {}
    for name, component in design.components.items():
        match = SPARE_NAME.fullmatch(name)
        if match and match.group(3) in ROLES:
            free[name] = (match.group(1), match.group(2), match.group(3))

    def place(inst):
        component = design.components[inst]
        return component["x"] / design.units, component["y"] / design.units

    def nearest(role, points):
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        candidates = [(math.hypot(place(name)[0] - x, place(name)[1] - y), name)
                      for name, (_, _, spare_role) in free.items() if spare_role == role]
        if not candidates:
            raise ValueError(f"no free {role} spare is left")
        return min(candidates)

    failures = []
    mapped = {}
    lines = ["# Edits of the metal-layer patch, written by flow/eco2_spares.py; do not edit"]
    gate_edits, moves, tied = [], [], []
    report = []
    for gate in gates:
        # Take the nearest free spare of the role to the drivers of the
        # inputs and the loads of the output
        points = []
        for pin, net in gate["pins"].items():
            if net.startswith("@"):
                if net[1:] not in mapped:
                    failures.append(f"{gate['name']} reads {net}, which no earlier gate makes")
                    continue
                points.append(place(mapped[net[1:]]))
            elif net != "low":
                if net not in design.nets:
                    failures.append(f"{gate['name']} reads {net}, which the start layout does not have")
                    continue
                if net in driver:
                    points.append(place(driver[net]))
        for inst, pin in gate["loads"]:
            if inst not in design.components:
                failures.append(f"{gate['name']} drives {inst}, which the start layout does not have")
                continue
            points.append(place(inst))
        if not points:
            failures.append(f"{gate['name']} has nothing placed to map it near")
            continue
        distance, spare = nearest(gate["role"], points)
        group, cluster, role = free.pop(spare)
        mapped[gate["name"]] = spare
        master = masters[design.components[spare]["master"]]
        inputs = [pin for pin, direction in master["pins"].items() if direction == "INPUT"]
        outputs = [pin for pin, direction in master["pins"].items() if direction == "OUTPUT"]
        if sorted(inputs) != sorted(gate["pins"]) or len(outputs) != 1:
            failures.append(f"{gate['name']} gives pins {sorted(gate['pins'])}, {spare} has {sorted(inputs)}")
            continue
        connections = []
        for pin in inputs:
            net = gate["pins"][pin]
            if net == "low":
                net = f"spare_{group}_{cluster}_low"
            elif net.startswith("@"):
                net = f"eco2_{net[1:]}"
            connections += [pin, net]
        gate_edits.append(f"    {{{spare} eco2_{gate['name']} {outputs[0]} {{{' '.join(connections)}}}}}")
        for inst, pin in gate["loads"]:
            old = net_of.get((inst, pin))
            if old is None:
                failures.append(f"{inst}/{pin} is on no net in the start layout")
                continue
            moves.append(f"    {{{inst} {pin} {old} eco2_{gate['name']}}}")
        report.append(f"{gate['name']} {gate['role']} {spare} {group} {cluster} {distance:.1f}")
        print(f"eco2_spares: {gate['name']} on {spare}, {distance:.1f} um from its pins' mean place")

    for tie in ties:
        for inst, pin in tie["loads"]:
            old = net_of.get((inst, pin))
            if old is None:
                failures.append(f"{inst}/{pin} is on no net in the start layout")
                continue
            clusters = {}
            for name, component in design.components.items():
                match = SPARE_NAME.fullmatch(name)
                if match and match.group(3) == "tie":
                    x, y = place(name)
                    clusters[name] = math.hypot(x - place(inst)[0], y - place(inst)[1])
            tie_cell = min(clusters, key=clusters.get)
            group, cluster, _ = SPARE_NAME.fullmatch(tie_cell).groups()
            tied.append(f"    {{{inst} {pin} {old} spare_{group}_{cluster}_low}}")
            report.append(f"{tie['name']} tie {tie_cell} {group} {cluster} {clusters[tie_cell]:.1f}")
            print(f"eco2_spares: {inst}/{pin} tied low by {tie_cell}, {clusters[tie_cell]:.1f} um away")

    if failures:
        for failure in failures:
            print(f"eco2_spares: FAIL: {failure}")
        return 1
    lines.append("set eco2_gates {\n" + "\n".join(gate_edits) + "\n}")
    lines.append("set eco2_moves {\n" + "\n".join(moves) + "\n}")
    lines.append("set eco2_ties {\n" + "\n".join(tied) + "\n}")
    with open(args.edits, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.report, "w") as handle:
        handle.write("# gate role spare group cluster distance_um\n" + "\n".join(report) + "\n")
    print(f"eco2_spares: {len(gate_edits)} spare gates and {len(tied)} tied pins mapped, {len(moves)} load pins moved")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError) as error:
        print(f"eco2_spares: FAIL: {error}")
        sys.exit(1)

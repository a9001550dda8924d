#!/usr/bin/env python3
"""Spare cell census of a placed or routed layout."""

import argparse
import os
import re
import sys
from collections import defaultdict

from defread import read_def, read_lefs

GROUPS = ("spread", "lane_a", "lane_b", "scoreboard", "ingress", "response")
ROLES = {"inv": "INVx2", "buf": "BUFx2", "nand2": "NAND2x1", "nor2": "NOR2x1", "aoi22": "AOI22x1",
         "oai22": "OAI22x1", "xor2": "XOR2x1", "ao22": "AO22x1", "tie": "TIELOx1"}
SUFFIX = "_ASAP7_75t_L"
SPARE_NAME = re.compile(rf"spare_({'|'.join(GROUPS)})_(\d\d)_({'|'.join(ROLES)})")


def census(def_path, lefs, expect=None, region=False):
    masters = read_lefs(lefs)[0]
    print(f"check: reading {def_path}")
    design = read_def(def_path, nets=True)
    failures = []
    if "NETS" not in design.declared:
        failures.append("the DEF has no NETS section, so the tie connections cannot be checked")
    for section, text in design.unparsed:
        failures.append(f"cannot parse in {section}: {text[:80]}")
    spares = sorted(name for name in design.components if name.startswith("spare_"))
    print(f"check: {len(design.components)} cells, {len(design.nets)} nets, {len(spares)} named spare_")
    if not spares:
        return failures + ["the DEF holds no spare cell"]

    # Index the spares' connections
    net_of = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            if inst.startswith("spare_"):
                net_of[(inst, pin)] = net

    counts = defaultdict(lambda: dict.fromkeys(ROLES, 0))
    clusters = defaultdict(set)
    boxes = {}
    gate_area = tie_area = 0.0
    for name in spares:
        match = SPARE_NAME.fullmatch(name)
        if not match:
            failures.append(f"{name} does not follow spare_<group>_<cluster>_<role>")
            continue
        group, cluster, role = match.groups()
        component = design.components[name]
        expected = ROLES[role] + SUFFIX
        if component["master"] != expected:
            failures.append(f"{name} has master {component['master']}, not {expected}")
        if component["status"] != "FIXED":
            failures.append(f"{name} is {component['status'] or 'unplaced'}, not FIXED")
        master = masters.get(component["master"])
        if master is None:
            failures.append(f"{name} is a {component['master']}, which no LEF defines")
            continue
        counts[group][role] += 1
        clusters[(group, cluster)].add(role)
        area = master["width"] * master["height"]

        # Check the tie output, the gate inputs and the gate output
        tie_net = f"spare_{group}_{cluster}_low"
        for pin, direction in master["pins"].items():
            net = net_of.get((name, pin))
            if role == "tie" and direction == "OUTPUT" and net != tie_net:
                failures.append(f"{name} drives {net or 'no net'}, not {tie_net}")
            elif role != "tie" and direction == "INPUT" and net != tie_net:
                failures.append(f"{name} input {pin} is on {net or 'no net'}, not {tie_net}")
            elif role != "tie" and direction == "OUTPUT" and net:
                loads = [f"{inst} {load}" for inst, load in design.nets[net] if (inst, load) != (name, pin)]
                if loads:
                    failures.append(f"{name} output {pin} drives {', '.join(loads)} on net {net}")
        if role == "tie":
            tie_area += area
        else:
            gate_area += area

        if component["x"] is not None:
            x, y = component["x"] / design.units, component["y"] / design.units
            box = boxes.get(group, (x, y, x, y))
            boxes[group] = (min(box[0], x), min(box[1], y),
                            max(box[2], x + master["width"]), max(box[3], y + master["height"]))

    for (group, cluster), roles in sorted(clusters.items()):
        for role in ROLES:
            if role not in roles:
                failures.append(f"cluster {group} {cluster} lacks its {role}")

    # Print the table of gates and ties per group
    header = ["group"] + list(ROLES.values())[:-1] + ["gates", "TIELOx1", "clusters"]
    rows = []
    for group in GROUPS:
        gates = [counts[group][role] for role in ROLES if role != "tie"]
        cluster_count = sum(1 for key in clusters if key[0] == group)
        rows.append([group] + gates + [sum(gates), counts[group]["tie"], cluster_count])
    rows.append(["total"] + [sum(row[column] for row in rows) for column in range(1, len(header))])
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(value).rjust(width) if column else str(value).ljust(width)
                               for column, (value, width) in enumerate(zip(row, widths))))
    gate_count = rows[-1][header.index("gates")]
    print(f"check: spare area {gate_area:.2f} um2 in gates, {tie_area:.2f} um2 in ties")

    if region:
        for group in GROUPS:
            if group in boxes:
                box = boxes[group]
                print(f"region: {group} from ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) um")
    if expect is not None:
        print(f"check: {gate_count} spare gates, {expect} expected")
        if gate_count != expect:
            failures.append(f"the layout holds {gate_count} spare gates, {expect} expected")
    return failures


# Cases in tests/cases, each with failures that the census must raise and no others
SELF_TESTS = [
    ("spares_broken.def", 24, [
        "cluster scoreboard 01 lacks its xor2",
        "spare_scoreboard_00_nand2 input B is on cmd_valid_buf, not spare_scoreboard_00_low",
        "spare_ingress_00_buf output Y drives probe_inv A",
        "spare_ingress_00_nor2 is PLACED, not FIXED",
        "spare_scoreboard_02_mux2 does not follow",
        "spare_ingress_00_aoi22 has master AOI22x1_ASAP7_75t_R, not AOI22x1_ASAP7_75t_L",
        "the layout holds 23 spare gates, 24 expected",
    ]),
    ("spares_none.def", None, ["the DEF holds no spare cell"]),
]


def self_test(lefs, cases):
    passed = failed = 0
    for def_name, expect, expected in SELF_TESTS:
        print(f"self-test: {def_name}")
        failures = census(os.path.join(cases, def_name), lefs, expect)
        for text in expected:
            if any(text in failure for failure in failures):
                passed += 1
                print(f"self-test: caught '{text}'")
            else:
                failed += 1
                print(f"self-test: MISSED '{text}'")
        for failure in failures:
            if not any(text in failure for text in expected):
                failed += 1
                print(f"self-test: UNEXPECTED '{failure}'")
    print(f"{passed} passed, {failed} failed")
    print("self-test: PASS" if not failed else "self-test: FAIL")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--expect", type=int, help="number of spare gates, ties aside")
    parser.add_argument("--region", action="store_true", help="print the box of each group's clusters")
    parser.add_argument("--self-test", action="store_true", help="run on the cases in tests/cases")
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    args = parser.parse_args()

    for path in args.lef + ([args.def_file] if args.def_file else []):
        if not os.path.isfile(path):
            print(f"check: {path} is missing")
            print("check: FAIL")
            return 1
    if args.self_test:
        return self_test(args.lef, args.cases)
    if not args.def_file:
        parser.error("give the DEF or --self-test")

    try:
        failures = census(args.def_file, args.lef, args.expect, args.region)
    except (ValueError, IndexError, KeyError) as error:
        failures = [f"cannot read {args.def_file}: {error}"]
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"check: FAIL, {len(failures)} {'check' if len(failures) == 1 else 'checks'} failed")
        return 1
    print("check: PASS, every spare cluster is complete, tied low and fixed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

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


def census(def_path, lefs, expect=None, region=False, used=frozenset()):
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

        # Check the tie output, the gate inputs and the gate output of a
        # free spare; a used one is judged against the change's plan
        tie_net = f"spare_{group}_{cluster}_low"
        for pin, direction in ([] if name in used else master["pins"].items()):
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


SEQUENTIAL = re.compile(r"(DFF|SDF|DLL|ICG|ASYNC)")


def read_plan(path):
    """Planned spare use by group and role, from the list-table titled 'Planned spare use'."""
    rows, inside, row = [], False, None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith(".. list-table::"):
                inside = text.endswith("Planned spare use")
                row = None
                continue
            if not inside:
                continue
            if text.startswith("* - "):
                row = [text[4:].strip()]
                rows.append(row)
            elif text.startswith("- ") and row is not None:
                row.append(text[2:].strip())
            elif text and not text.startswith(":") and not line.startswith(" "):
                inside = False
    if len(rows) < 2 or rows[0][:3] != ["group", "role", "gates"]:
        raise ValueError(f"{path} has no list-table 'Planned spare use' with columns group, role, gates")
    plan = {}
    for row in rows[1:]:
        if len(row) < 3 or row[1] not in ROLES or not row[2].isdigit():
            raise ValueError(f"{path}: cannot read the planned use row {row}")
        plan[(row[0], row[1])] = plan.get((row[0], row[1]), 0) + int(row[2])
    return plan


def change_census(def_path, start_path, lefs, plan_path, changed_path):
    """Used spares against the plan, their loads against the change, free spares against the start."""
    masters = read_lefs(lefs)[0]
    plan = read_plan(plan_path)
    with open(changed_path) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    if not changed:
        raise ValueError(f"{changed_path} lists no changed register")
    print(f"check: reading {start_path} and {def_path}")
    start = read_def(start_path, nets=True)
    design = read_def(def_path, nets=True)
    failures = []
    for layout, path in ((start, start_path), (design, def_path)):
        if "NETS" not in layout.declared:
            failures.append(f"{path} has no NETS section")
        for section, text in layout.unparsed:
            failures.append(f"cannot parse in {path} {section}: {text[:80]}")

    def connections(layout):
        pins = {}
        for net, terms in layout.nets.items():
            for inst, pin in terms:
                pins[(inst, pin)] = net
        return pins

    start_pins, pins = connections(start), connections(design)

    def direction(layout, inst, pin):
        component = layout.components.get(inst)
        master = masters.get(component["master"]) if component else None
        return master["pins"].get(pin) if master else None

    # Find the used spares: a gate with an input off its tie net or a loaded
    # output, and a tie whose net reaches a cell outside its cluster
    used, reach_from = {}, {}
    for name, component in sorted(design.components.items()):
        match = SPARE_NAME.fullmatch(name)
        if not match:
            continue
        group, cluster, role = match.groups()
        tie_net = f"spare_{group}_{cluster}_low"
        if role == "tie":
            loads = [(inst, pin) for inst, pin in design.nets.get(tie_net, [])
                     if not inst.startswith(f"spare_{group}_{cluster}_")]
            if loads:
                used[name] = (group, role)
                reach_from[name] = loads
            continue
        master = masters.get(component["master"], {"pins": {}})
        loads = []
        is_used = False
        for pin, pin_direction in master["pins"].items():
            net = pins.get((name, pin))
            if pin_direction == "INPUT" and net != tie_net:
                is_used = True
            elif pin_direction == "OUTPUT" and net:
                others = [term for term in design.nets[net] if term != (name, pin)]
                if others:
                    is_used = True
                    loads += others
        if is_used:
            used[name] = (group, role)
            reach_from[name] = loads
            if not loads:
                failures.append(f"{name} is wired but drives nothing")

    # Compare the use with the plan, group by group and role by role
    counts = {}
    for group, role in used.values():
        counts[(group, role)] = counts.get((group, role), 0) + 1
    for key in sorted(set(counts) | set(plan)):
        if counts.get(key, 0) > plan.get(key, 0):
            failures.append(f"{counts[key]} {key[1]} spares used in group {key[0]}, {plan.get(key, 0)} planned: an unplanned use")
        elif counts.get(key, 0) < plan.get(key, 0):
            failures.append(f"{counts.get(key, 0)} {key[1]} spares used in group {key[0]}, {plan[key]} planned")
    print(f"check: {len(used)} spares used, {sum(plan.values())} planned")
    for (group, role), count in sorted(counts.items()):
        print(f"  {group:<10} {role:<6} {count}")

    # Follow each used spare forward through the logic: it may reach only
    # registers whose next state the change alters, and no port
    for name, loads in sorted(reach_from.items()):
        queue, seen, outside = list(loads), set(), []
        while queue:
            inst, pin = queue.pop()
            if (inst, pin) in seen:
                continue
            seen.add((inst, pin))
            if inst == "PIN":
                outside.append(f"port {pin}")
                continue
            component = design.components.get(inst)
            if component is None:
                outside.append(f"{inst}, which the layout does not have")
                continue
            master = masters.get(component["master"])
            if master is None:
                outside.append(f"{inst}, a {component['master']} that no LEF defines")
                continue
            if master["class"] == "BLOCK" or SEQUENTIAL.match(component["master"]):
                if inst not in changed:
                    outside.append(f"{inst}/{pin}")
                continue
            for out_pin, pin_direction in master["pins"].items():
                net = pins.get((inst, out_pin))
                if pin_direction == "OUTPUT" and net:
                    queue += [term for term in design.nets[net] if term != (inst, out_pin)]
        for text in sorted(set(outside))[:5]:
            failures.append(f"{name} feeds {text}, outside the change")

    # Every spare keeps its master and place, and a free one its connections
    for name, component in sorted(start.components.items()):
        if not SPARE_NAME.fullmatch(name):
            continue
        now = design.components.get(name)
        if now is None:
            failures.append(f"{name} of the start is missing")
            continue
        for key in ("master", "status", "x", "y", "orient"):
            if now[key] != component[key]:
                failures.append(f"{name} changed its {key} from {component[key]} to {now[key]}")
        if name in used:
            continue
        master = masters.get(component["master"], {"pins": {}})
        for pin in master["pins"]:
            if master["pins"][pin] in ("INPUT", "OUTPUT") and start_pins.get((name, pin)) != pins.get((name, pin)):
                failures.append(f"free spare {name} pin {pin} moved from {start_pins.get((name, pin))} to {pins.get((name, pin))}")
    return failures, set(used)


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


# A metal-layer change on a clean start, with an unplanned use, a spare
# that feeds a register outside the change and a changed free spare
CHANGE_TEST = ("spares_change.def", "spares_change_start.def", "spares_change_plan.rst", "spares_change_registers.txt", [
    "1 nor2 spares used in group lane_a, 0 planned: an unplanned use",
    "spare_spread_00_xor2 feeds other_reg/D, outside the change",
    "spare_spread_00_inv changed its x from 2322 to 2376",
])


def self_test(lefs, cases):
    passed = failed = 0
    tests = [(def_name, expect, expected, None) for def_name, expect, expected in SELF_TESTS]
    tests.append((CHANGE_TEST[0], 16, CHANGE_TEST[4], CHANGE_TEST[1:4]))
    for def_name, expect, expected, change in tests:
        print(f"self-test: {def_name}")
        used = set()
        failures = []
        if change:
            failures, used = change_census(os.path.join(cases, def_name), *[os.path.join(cases, name) for name in change[:1]],
                                           lefs, *[os.path.join(cases, name) for name in change[1:]])
        failures += census(os.path.join(cases, def_name), lefs, expect, False, used)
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
    parser.add_argument("--start", help="DEF of the layout before a metal-layer change")
    parser.add_argument("--plan", help="document with the change's 'Planned spare use' table")
    parser.add_argument("--changed", help="registers whose next state the change alters, one a line")
    args = parser.parse_args()
    change = [args.start, args.plan, args.changed]
    if any(change) and not all(change):
        parser.error("a metal-layer change needs --start, --plan and --changed together")

    for path in args.lef + ([args.def_file] if args.def_file else []) + [path for path in change if path]:
        if not os.path.isfile(path):
            print(f"check: {path} is missing")
            print("check: FAIL")
            return 1
    if args.self_test:
        return self_test(args.lef, args.cases)
    if not args.def_file:
        parser.error("give the DEF or --self-test")

    try:
        failures, used = [], set()
        if args.start:
            failures, used = change_census(args.def_file, args.start, args.lef, args.plan, args.changed)
        failures += census(args.def_file, args.lef, args.expect, args.region, used)
    except (ValueError, IndexError, KeyError) as error:
        failures = [f"cannot read {args.def_file}: {error}"]
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"check: FAIL, {len(failures)} {'check' if len(failures) == 1 else 'checks'} failed")
        return 1
    if args.start:
        print("check: PASS, the used spares are the planned ones and feed only the change, and every free one is unchanged")
    print("check: PASS, every spare cluster is complete, fixed, and every free one tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())

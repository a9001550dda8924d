#!/usr/bin/env python3
"""Hold buffers of a routed layout by their final loads."""

import argparse
import json
import os
import re
import sys
import tempfile
from collections import Counter

from defread import read_def, read_lefs

HOLD_NAME = re.compile(r"hold[0-9]+")
CLASSES = ("scan input", "data input", "port")


def load_class(design, masters, inst, pin):
    if inst == "PIN":
        port = design.pins.get(pin)
        return "port" if port and port["direction"] == "OUTPUT" else None
    master = design.components[inst]["master"]
    if masters[master]["pins"].get(pin) != "INPUT":
        return None
    return "scan input" if master.startswith("SDF") and pin == "SI" else "data input"


def report(def_path, lefs):
    masters = read_lefs(lefs)[0]
    print(f"hold: reading {def_path}")
    design = read_def(def_path, nets=True)
    if "NETS" not in design.declared:
        return None, ["the DEF has no NETS section"]
    failures = [f"cannot parse in {section}: {text[:80]}" for section, text in design.unparsed]
    if len(design.nets) != design.declared["NETS"]:
        failures.append(f"the DEF declares {design.declared['NETS']} nets, {len(design.nets)} were read")

    # Count standard cells, taps, fillers and decaps aside
    cells, cell_area, unknown = 0, 0.0, []
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if master is None:
            unknown.append(name)
        elif master["class"] != "BLOCK" and master["subclass"] not in ("WELLTAP", "SPACER"):
            cells += 1
            cell_area += master["width"] * master["height"]
    if unknown:
        return None, failures + [f"{len(unknown)} cells have masters that no LEF defines, {unknown[0]} among them"]

    # Hold buffers may sit inside kept hierarchy, so the leaf name is matched
    holds = sorted(name for name in design.components if HOLD_NAME.fullmatch(name.rsplit("/", 1)[-1]))
    hold_set = set(holds)
    print(f"hold: {len(design.components)} cells, {len(design.nets)} nets, "
          f"{len(holds)} hold buffers among {cells} standard cells")

    # Sort the loads of every hold buffer
    net_of = {term: net for net, terms in design.nets.items() for term in terms}
    direct, feeds = {}, {}
    for name in holds:
        pins = masters[design.components[name]["master"]]["pins"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        net = net_of.get((name, outputs[0])) if outputs else None
        if net is None:
            failures.append(f"hold buffer {name} has no output net")
            continue
        direct[name], feeds[name] = set(), []
        for inst, pin in design.nets[net]:
            if inst == name:
                continue
            if inst in hold_set:
                feeds[name].append(inst)
                continue
            kind = load_class(design, masters, inst, pin)
            if kind is None:
                failures.append(f"hold buffer {name} meets {inst} {pin} on net {net}, which is no load")
            else:
                direct[name].add(kind)
    if failures:
        return None, failures

    # Follow each buffer through further hold buffers to its final loads
    reach = {}

    def final(name, path=()):
        if name in path:
            raise ValueError(f"hold buffers {' '.join(path)} form a loop")
        if name not in reach:
            reach[name] = set(direct[name]).union(*(final(load, path + (name,)) for load in feeds[name]))
        return reach[name]

    for name in holds:
        final(name)
    fed = {load for name in holds for load in feeds[name]}
    first = [name for name in holds if name not in fed]

    def figures(buffers, chains):
        used = Counter(design.components[name]["master"] for name in buffers)
        area = sum(count * masters[master]["width"] * masters[master]["height"] for master, count in used.items())
        return {"buffers": len(buffers), "chains": len(chains), "area_um2": round(area, 3),
                "masters": dict(sorted(used.items()))}

    result = {"def": def_path, "standard_cells": cells, "cell_area_um2": round(cell_area, 3), "classes": {}}
    for kind in CLASSES:
        entry = figures([name for name in holds if kind in reach[name]],
                        [name for name in first if kind in reach[name]])
        entry["driving"] = sum(1 for name in holds if kind in direct[name])
        result["classes"][kind] = entry
    result["total"] = figures(holds, first)
    result["chains_in_several_classes"] = sum(1 for name in first if len(reach[name]) > 1)
    result["driving_hold_buffers"] = sum(1 for name in holds if feeds[name])
    result["reaching_no_load"] = sum(1 for name in holds if not reach[name])
    return result, []


def show(result):
    total = result["total"]
    if not total["buffers"]:
        print("hold: the DEF holds no hold buffer")
        return
    print(f"  {'final load':<12}{'buffers':>9}{'driving':>9}{'chains':>9}{'area um2':>11}  masters")
    for kind, entry in list(result["classes"].items()) + [("all", total)]:
        used = ", ".join(f"{master} {count}" for master, count in entry["masters"].items())
        print(f"  {kind:<12}{entry['buffers']:>9}{entry.get('driving', ''):>9}{entry['chains']:>9}"
              f"{entry['area_um2']:>11.2f}  {used}")
    print("hold: 'driving' counts the buffers that drive such a load themselves")
    several = result["chains_in_several_classes"]
    print(f"hold: a chain that reaches several classes is counted once in each, "
          f"{several} {'chain does' if several == 1 else 'chains do'}")
    print(f"hold: {result['driving_hold_buffers']} hold buffers drive another hold buffer")
    if result["reaching_no_load"]:
        print(f"hold: {result['reaching_no_load']} hold buffers reach no load")
    print(f"hold: the hold buffers are {100 * total['buffers'] / result['standard_cells']:.1f}% of the "
          f"{result['standard_cells']} standard cells and {100 * total['area_um2'] / result['cell_area_um2']:.1f}% "
          f"of their {result['cell_area_um2']:.1f} um2 (taps, fillers and decaps aside)")


# Figures of the case, and failures of the broken inputs
CASE_FIGURES = {
    "standard_cells": 13,
    "scan input": {"buffers": 3, "driving": 2, "chains": 2},
    "data input": {"buffers": 3, "driving": 2, "chains": 2},
    "port": {"buffers": 1, "driving": 1, "chains": 1},
    "total": {"buffers": 6, "chains": 4, "area_um2": 0.496,
              "masters": {"BUFx2_ASAP7_75t_R": 4, "BUFx4_ASAP7_75t_R": 2}},
    "chains_in_several_classes": 1,
    "driving_hold_buffers": 2,
}
BROKEN = {
    "hold_buffers_broken.def": ["hold buffer hold1 has no output net", "cannot parse in NETS: - capture_q ( capture_0"],
    "hold_buffers_case.def without NETS": ["the DEF has no NETS section"],
}


def self_test(lefs, cases):
    checks = []
    case = os.path.join(cases, "hold_buffers_case.def")
    print("self-test: hold_buffers_case.def")
    result, failures = report(case, lefs)
    checks += [(False, f"unexpected failure '{failure}'") for failure in failures]
    if result:
        show(result)
        for key, expected in CASE_FIGURES.items():
            figures = result["classes"].get(key, result.get(key))
            if isinstance(expected, dict):
                figures = {field: figures[field] for field in expected}
            ok = figures == expected
            checks.append((ok, f"{key} {expected}" + ("" if ok else f", got {figures}")))

    # Strip the case's NETS section into a scratch copy
    with open(case) as handle:
        stripped = re.sub(r"\nNETS .*?\nEND NETS", "", handle.read(), flags=re.S)
    with tempfile.TemporaryDirectory() as scratch:
        inputs = {"hold_buffers_broken.def": os.path.join(cases, "hold_buffers_broken.def"),
                  "hold_buffers_case.def without NETS": os.path.join(scratch, "no_nets.def")}
        with open(inputs["hold_buffers_case.def without NETS"], "w") as handle:
            handle.write(stripped)
        for label, expected in BROKEN.items():
            print(f"self-test: {label}")
            failures = report(inputs[label], lefs)[1]
            checks += [(any(text in failure for failure in failures), f"failure '{text}'") for text in expected]

    for ok, text in checks:
        print(f"self-test: {'passed' if ok else 'FAILED'} {text}")
    failed = sum(1 for ok, text in checks if not ok)
    print(f"{len(checks) - failed} passed, {failed} failed")
    print("self-test: PASS" if not failed else "self-test: FAIL")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--json", help="file for the figures")
    parser.add_argument("--self-test", action="store_true", help="run on the cases in tests/cases")
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    args = parser.parse_args()

    for path in args.lef + ([args.def_file] if args.def_file else []):
        if not os.path.isfile(path):
            print(f"FAIL: {path} is missing")
            return 1
    if args.self_test:
        return self_test(args.lef, args.cases)
    if not args.def_file:
        parser.error("give the routed DEF or --self-test")

    try:
        result, failures = report(args.def_file, args.lef)
    except (ValueError, IndexError, KeyError) as error:
        result, failures = None, [f"cannot read {args.def_file}: {error}"]
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"hold: FAIL, {len(failures)} {'problem' if len(failures) == 1 else 'problems'} in the DEF")
        return 1
    show(result)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=2)
            handle.write("\n")
        print(f"hold: figures written to {args.json}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Area, pin and threshold-voltage targets of a placed or routed design."""

import argparse
import os
import re
import sys

from check_floorplan import Check
from defread import read_def, read_lefs, read_settings

SLVT_LIMIT = 0.25

# Kit cell names end in the flavour of their threshold voltage
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")


class Targets(Check):
    def utilization_bounds(self):
        return self.routed_bounds(), "routed"

    def statements(self):
        for section, declared in self.design.declared.items():
            read = {"COMPONENTS": len(self.design.components), "PINS": len(self.design.pins),
                    "NETS": len(self.design.nets), "BLOCKAGES": None}[section]
            if read is not None and read != declared:
                self.fail(f"the DEF declares {declared} {section.lower()}, {read} were read")
        for section in ("COMPONENTS", "PINS"):
            if section not in self.design.declared:
                self.fail(f"the DEF has no {section} section")
        unplaced = [name for name, component in self.design.components.items() if component["x"] is None]
        for name in unplaced[:10]:
            self.fail(f"cell {name} is not placed")
        if len(unplaced) > 10:
            self.fail(f"{len(unplaced) - 10} more cells are not placed")

    def threshold_voltages(self):
        """Share of each flavour among the standard cells. Macros, taps, fillers
        and decaps are not counted; tie cells, clock gates and clock buffers are."""
        counts = dict.fromkeys(FLAVOURS.values(), 0)
        for name, component in self.design.components.items():
            master = self.masters.get(component["master"])
            if master is None or master["class"] == "BLOCK" or master["subclass"] in ("WELLTAP", "SPACER"):
                continue
            match = FLAVOUR_SUFFIX.search(component["master"])
            if not match:
                self.fail(f"cell {name} is a {component['master']}, whose threshold voltage is unknown")
                continue
            counts[FLAVOURS[match.group(1)]] += 1
        total = sum(counts.values())
        if total == 0:
            self.fail("the DEF holds no standard cell")
            return
        shares = {flavour: count / total for flavour, count in counts.items()}
        print(f"check: {total} standard cells: "
              + ", ".join(f"{flavour} {counts[flavour]} ({100 * shares[flavour]:.1f}%)" for flavour in counts))
        print(f"check: SLVT share {100 * shares['SLVT']:.1f}%, limit {100 * SLVT_LIMIT:.0f}%")
        if shares["SLVT"] > SLVT_LIMIT:
            self.fail(f"SLVT share {100 * shares['SLVT']:.1f}% is above the {100 * SLVT_LIMIT:.0f}% limit")

    def run(self):
        for step in (self.statements, self.utilization, self.pins, self.threshold_voltages):
            step()
        return self.failures


def check(def_path, settings_path, lefs, overrides=None):
    masters, layers, sites = read_lefs(lefs)
    print(f"check: reading {def_path}")
    design = read_def(def_path)
    settings = read_settings(settings_path)
    settings.update(overrides or {})
    print(f"check: {len(design.components)} cells, {len(design.pins)} pins")
    return Targets(design, masters, layers, sites, settings).run()


# Broken inputs in tests/cases, each with settings changed for the test and
# the failures that the check must raise. The case's filler and decap cells
# would bring utilization to 54.5%. The second run lowers the ceiling under
# the case's figure, so that the ceiling is seen to fail too.
SELF_TESTS = [
    ("targets_broken.def", {}, [
        "SLVT share 40.0% is above the 25% limit",
        "utilization 17.5% is below the 51.6% routed floor",
        "port rsp0_valid of 'response 0' is on the west edge, not the east",
        "cell lost_cell is not placed",
        "the DEF declares 15 components, 14 were read",
    ]),
    ("targets_broken.def", {"utilization_floor": 0.10, "utilization_ceiling": 0.15}, [
        "utilization 17.5% is above the 15.0% routed ceiling",
    ]),
]


def self_test(settings_path, lefs, cases):
    passed = failed = 0
    for def_name, overrides, expected in SELF_TESTS:
        print(f"self-test: {def_name} {overrides or ''}")
        failures = check(os.path.join(cases, def_name), settings_path, lefs, overrides)
        for text in expected:
            if any(text in failure for failure in failures):
                passed += 1
                print(f"self-test: caught '{text}'")
            else:
                failed += 1
                print(f"self-test: MISSED '{text}'")
    print(f"{passed} passed, {failed} failed")
    print("self-test: PASS" if not failed else "self-test: FAIL")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", help="placed or routed DEF")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--self-test", action="store_true", help="run on the cases in tests/cases")
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    args = parser.parse_args()

    for path in [args.settings] + args.lef + ([args.def_file] if args.def_file else []):
        if not os.path.isfile(path):
            print(f"check: {path} is missing")
            print("check: FAIL")
            return 1
    if args.self_test:
        return self_test(args.settings, args.lef, args.cases)
    if not args.def_file:
        parser.error("give the DEF or --self-test")

    try:
        failures = check(args.def_file, args.settings, args.lef)
    except (ValueError, IndexError, KeyError) as error:
        failures = [f"cannot read {args.def_file}: {error}"]
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"check: FAIL, {len(failures)} {'check' if len(failures) == 1 else 'checks'} failed")
        return 1
    print("check: PASS, utilization, pin edges and SLVT share met")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Floorplan and scan check of the placed design."""

import argparse
import os
import re
import sys

from defread import read_def, read_lefs, read_settings
from pins import INTERFACES, STRETCHES, matches

# Signals route on M1 to M7; M8 and M9 carry supply only
TOP_SIGNAL_LAYER = "M7"

# DEF orientations of R0 and MY, the two that keep the macros' M4 pins on track
DEF_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}


class Check:
    def __init__(self, design, masters, layers, sites, settings):
        self.design = design
        self.masters = masters
        self.layers = layers
        self.sites = sites
        self.settings = settings
        self.units = design.units
        self.failures = []

    def fail(self, message):
        self.failures.append(message)

    def box(self, name):
        """Placed box of a component in um, from its origin, size and orientation."""
        component = self.design.components[name]
        master = self.masters[component["master"]]
        width, height = master["width"], master["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["x"] / self.units, component["y"] / self.units
        return (x, y, x + width, y + height)

    def is_macro(self, name):
        return self.masters[self.design.components[name]["master"]]["class"] == "BLOCK"

    def core(self):
        """The rows' extent, or the die less the core margin where the DEF has no rows."""
        if not self.design.rows:
            margin = self.settings["core_margin"]
            die = [value / self.units for value in self.design.die]
            return (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
        boxes = []
        for row in self.design.rows:
            height = self.sites[row["site"]][1] * self.units
            boxes.append((row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + height))
        return tuple(value / self.units for value in (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                                      max(b[2] for b in boxes), max(b[3] for b in boxes)))

    def outline(self):
        die = [value / self.units for value in self.design.die]
        width, height = die[2] - die[0], die[3] - die[1]
        print(f"check: die {width:g} x {height:g} um")
        if abs(width - 2 * height) > 1e-6:
            self.fail(f"the die is {width:g} x {height:g} um, not twice as wide as tall")
        if (width, height) != (self.settings["die_width"], self.settings["die_height"]):
            self.fail(f"the die is {width:g} x {height:g} um, the settings give "
                      f"{self.settings['die_width']:g} x {self.settings['die_height']:g}")

    def utilization_bounds(self):
        """The placed design is held to the routed bounds less the growth that
        the clock tree and the repairs bring."""
        if "placement_growth" not in self.settings:
            self.fail("the settings give no placement_growth, so the placed utilization has no bounds")
            return None
        growth = self.settings["placement_growth"]
        return [value - growth for value in self.routed_bounds()], "placed"

    def routed_bounds(self):
        """Predicted figure, floor and ceiling of the routed utilization."""
        return [self.settings[key] for key in ("utilization_predicted", "utilization_floor", "utilization_ceiling")]

    def utilization(self):
        """Cells and macros over the core. Taps, fillers and decaps (LEF classes
        CORE WELLTAP and CORE SPACER) are left out, so a routed DEF gives the
        figure of the placed one. Spare cells count, and their share is shown."""
        core = self.core()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        cell_area = macro_area = tap_area = fill_area = spare_area = 0.0
        fill_cells = 0
        for name, component in self.design.components.items():
            master = self.masters.get(component["master"])
            if master is None:
                self.fail(f"cell {name} is a {component['master']}, which no LEF defines")
                continue
            area = master["width"] * master["height"]
            if master["class"] == "BLOCK":
                macro_area += area
            elif master["subclass"] == "WELLTAP" or component["master"] == self.settings["tap_cell"]:
                tap_area += area
            elif master["subclass"] == "SPACER":
                fill_area += area
                fill_cells += 1
            else:
                cell_area += area
                if name.startswith("spare_"):
                    spare_area += area
        used = (cell_area + macro_area) / core_area
        bounds = self.utilization_bounds()
        if bounds is None:
            return
        (predicted, floor, ceiling), stage = bounds
        print(f"check: utilization {100 * used:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
              f"core {core_area:.0f} um2), {stage} prediction {100 * predicted:.1f}%, "
              f"bounds {100 * floor:.1f}% to {100 * ceiling:.1f}%, outline basis {100 * self.settings['utilization_target']:.0f}%")
        print(f"check: spare cells {spare_area:.0f} um2 ({100 * spare_area / core_area:.2f} points of it); "
              f"left out of it: taps {tap_area:.0f} um2 ({100 * (used + tap_area / core_area):.1f}% with them), "
              f"{fill_cells} filler and decap cells {fill_area:.0f} um2")
        if used > ceiling:
            self.fail(f"utilization {100 * used:.1f}% is above the {100 * ceiling:.1f}% {stage} ceiling: "
                      f"the layout has outgrown the outline")
        if used < floor:
            self.fail(f"utilization {100 * used:.1f}% is below the {100 * floor:.1f}% {stage} floor: "
                      f"the layout has lost cells")

    def macros(self):
        halo = self.settings["macro_halo"]
        allowed = self.settings["macro_orientations"]
        core = self.core()
        macros = [name for name in self.design.components if self.is_macro(name)]
        cells = [name for name in self.design.components if not self.is_macro(name)]
        print(f"check: {len(macros)} macros, halo {halo:g} um, orientations {' '.join(allowed)}")
        boxes = {}
        for name in macros:
            component = self.design.components[name]
            if component["status"] not in ("FIXED", "COVER"):
                self.fail(f"macro {name} is not fixed")
            if component["x"] is None:
                continue
            orient = DEF_ORIENT.get(component["orient"], component["orient"])
            if orient not in allowed:
                self.fail(f"macro {name} has orientation {orient}, allowed are {' '.join(allowed)}")
            box = self.box(name)
            boxes[name] = box
            if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
                self.fail(f"macro {name} lies outside the core")
        for first in boxes:
            for second in boxes:
                if first < second and overlap(grow(boxes[first], halo - 1e-6), boxes[second]):
                    self.fail(f"macros {first} and {second} are closer than the {halo:g} um halo")
        intruders = 0
        for name in cells:
            component = self.design.components[name]
            if component["x"] is None:
                self.fail(f"cell {name} is not placed")
                continue
            box = self.box(name)
            for macro, macro_box in boxes.items():
                if overlap(grow(macro_box, halo - 1e-6), box):
                    intruders += 1
                    if intruders <= 10:
                        self.fail(f"cell {name} lies in the halo of {macro}")
        if intruders > 10:
            self.fail(f"{intruders - 10} more cells lie in macro halos")
        for macro, macro_box in boxes.items():
            halo_box = clip(grow(macro_box, halo), core)
            covered = any(not blockage["soft"] and contains([v / self.units for v in blockage["box"]], halo_box)
                          for blockage in self.design.blockages)
            if not covered:
                self.fail(f"macro {macro} has no placement blockage over its halo")

    def pins(self):
        die = [value / self.units for value in self.design.die]
        signal = {name: pin for name, pin in self.design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
        seen = set()
        for interface, stretch, patterns in INTERFACES:
            edge = STRETCHES[stretch]
            members = [name for name in signal if any(matches(name, pattern) for pattern in patterns)]
            if not members:
                self.fail(f"interface '{interface}' has no port in the design")
            wrong = []
            for name in members:
                seen.add(name)
                pin = signal[name]
                if pin["x"] is None:
                    self.fail(f"port {name} has no pin")
                    continue
                if side(pin["x"] / self.units, pin["y"] / self.units, die) != edge:
                    wrong.append(name)
            for name in wrong[:5]:
                pin = signal[name]
                self.fail(f"port {name} of '{interface}' is on the "
                          f"{side(pin['x'] / self.units, pin['y'] / self.units, die)} edge, not the {edge}")
            if len(wrong) > 5:
                self.fail(f"{len(wrong) - 5} more ports of '{interface}' are off the {edge} edge")
        for name in sorted(set(signal) - seen):
            self.fail(f"port {name} belongs to no interface")
        print(f"check: {len(seen)} signal pins on the edges of their interfaces")

    def scan(self):
        chains = int(self.settings["scan_chains"])
        die = [value / self.units for value in self.design.die]
        drivers = {}
        for net, terms in self.design.nets.items():
            for inst, pin in terms:
                if inst == "PIN":
                    port = self.design.pins.get(pin)
                    if port and port["direction"] == "INPUT":
                        drivers[net] = ("PIN", pin)
                    continue
                component = self.design.components.get(inst)
                if component is None:
                    continue
                direction = self.masters.get(component["master"], {"pins": {}})["pins"].get(pin)
                if direction == "OUTPUT":
                    drivers[net] = (inst, pin)
        net_of = {}
        for net, terms in self.design.nets.items():
            for term in terms:
                net_of[term] = net

        flops = {name for name, component in self.design.components.items()
                 if component["master"].startswith("SDF")}
        on_chain = set()
        for index in range(chains):
            out_port = f"scan_out[{index}]"
            pin = self.design.pins.get(out_port)
            if pin is None:
                self.fail(f"scan chain {index}: no port {out_port}")
                continue
            if pin["x"] is not None and side(pin["x"] / self.units, pin["y"] / self.units, die) != "south":
                self.fail(f"scan chain {index} ends at {out_port}, which is not on the south edge")
            net = net_of.get(("PIN", out_port))
            length = 0
            last = None
            while True:
                driver = drivers.get(net)
                if driver is None:
                    self.fail(f"scan chain {index}: net {net} has no driver")
                    break
                inst, pin_name = driver
                if inst == "PIN":
                    if pin_name != f"scan_in[{index}]":
                        self.fail(f"scan chain {index} starts at {pin_name}, not scan_in[{index}]")
                    break
                master = self.design.components[inst]["master"]
                if master.startswith("SDF"):
                    if inst in on_chain:
                        self.fail(f"scan chain {index} meets {inst} a second time")
                        break
                    on_chain.add(inst)
                    length += 1
                    last = last or inst
                    net = net_of.get((inst, "SI"))
                elif master.startswith("DLL"):
                    net = net_of.get((inst, "D"))
                elif re.match(r"(BUF|INV|CKINV|HB)", master):
                    net = net_of.get((inst, "A"))
                else:
                    self.fail(f"scan chain {index} passes {inst}, a {master}")
                    break
            if length == 0:
                self.fail(f"scan chain {index} holds no scan flop")
            elif "/" in last:
                self.fail(f"scan chain {index} ends on {last}, inside a synchronizer")
        left = len(flops - on_chain)
        if left:
            self.fail(f"{left} scan flops are on no chain")
        print(f"check: {chains} scan chains hold {len(on_chain)} of {len(flops)} scan flops")

    def routing(self):
        def span(text):
            low, high = text.split("-")
            return self.layers.index(low), self.layers.index(high)

        top = self.layers.index(TOP_SIGNAL_LAYER)
        if self.settings["top_signal_layer"] != TOP_SIGNAL_LAYER:
            self.fail(f"the top signal layer is {self.settings['top_signal_layer']}, not {TOP_SIGNAL_LAYER}")
        for key in ("signal_layers", "clock_layers"):
            low, high = span(self.settings[key])
            if low < self.layers.index("M1") or high > top:
                self.fail(f"{key.replace('_', ' ')} {self.settings[key]} leave M1 to M7")
        for layer in self.settings["supply_only_layers"]:
            for key in ("signal_layers", "clock_layers"):
                low, high = span(self.settings[key])
                if low <= self.layers.index(layer) <= high:
                    self.fail(f"{key.replace('_', ' ')} {self.settings[key]} reach the supply-only layer {layer}")
        for name, pin in self.design.pins.items():
            for layer in pin["layers"]:
                if pin["use"] in ("POWER", "GROUND"):
                    if layer != self.settings["power_pin_layer"]:
                        self.fail(f"supply pin {name} has a shape on {layer}, not {self.settings['power_pin_layer']}")
                elif self.layers.index(layer) > top:
                    self.fail(f"signal pin {name} lies on {layer}, above {TOP_SIGNAL_LAYER}")
        print(f"check: signals on {self.settings['signal_layers']}, clocks on {self.settings['clock_layers']}, "
              f"supply pins on {self.settings['power_pin_layer']}")

    def run(self):
        for step in (self.outline, self.utilization, self.macros, self.pins, self.scan, self.routing):
            step()
        return self.failures


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return (outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6
            and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6)


def side(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check(def_path, settings_path, lefs):
    masters, layers, sites = read_lefs(lefs)
    design = read_def(def_path, nets=True)
    settings = read_settings(settings_path)
    print(f"check: {def_path}: {len(design.components)} cells, {len(design.pins)} pins, {len(design.nets)} nets")
    return Check(design, masters, layers, sites, settings).run()


# Broken inputs in tests/cases, each with failures that the check must raise
SELF_TESTS = [
    ("floorplan_broken.def", None, [
        "has orientation MX",
        "lies in the halo of",
        "has no placement blockage over its halo",
        "port cmd_valid of 'commands' is on the east edge",
        "scan chain 0 ends at scan_out[0], which is not on the south edge",
        "scan chain 1 starts at scan_in[0]",
        "scan flops are on no chain",
        "utilization",
    ]),
    ("floorplan_broken.def", "settings_layers_broken.tcl", [
        "the top signal layer is M9, not M7",
        "signal layers M2-M9 leave M1 to M7",
        "signal layers M2-M9 reach the supply-only layer M8",
    ]),
]


def self_test(settings_path, lefs, cases):
    """Run the check on broken inputs; each must raise its failures."""
    passed = failed = 0
    for def_name, settings_name, expected in SELF_TESTS:
        def_path = os.path.join(cases, def_name)
        case_settings = os.path.join(cases, settings_name) if settings_name else settings_path
        print(f"self-test: {def_name} with {os.path.basename(case_settings)}")
        failures = check(def_path, case_settings, lefs)
        for text in expected:
            if any(text in failure for failure in failures):
                passed += 1
                print(f"self-test: caught '{text}'")
            else:
                failed += 1
                print(f"self-test: MISSED '{text}'")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", help="placed DEF")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--self-test", action="store_true", help="run on the cases in tests/cases")
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    args = parser.parse_args()

    for path in [args.settings] + args.lef + ([args.def_file] if args.def_file else []):
        if not os.path.isfile(path):
            print(f"FAIL: {path} is missing")
            return 1
    if args.self_test:
        return self_test(args.settings, args.lef, args.cases)
    if not args.def_file:
        parser.error("give the placed DEF or --self-test")

    failures = check(args.def_file, args.settings, args.lef)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"check: {len(failures)} failures")
        return 1
    print("check: floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Pin placement by interface and edge."""

import argparse
import re
import sys

from defread import read_def, read_lefs, read_settings

# Each interface takes a stretch of one edge. The pipeline enters from the
# west and leaves to the east, the fill port faces the host to the north,
# and the slow and test ports sit on the south edge beside the counter
# files and the clock entry. Interfaces of one stretch follow each other in
# the order given, west to east or south to north.
STRETCHES = {
    "west": "west",
    "north gap": "north",
    "east above data": "east",
    "south west": "south",
    "core clock entry": "south",
}
INTERFACES = [
    ("events", "west", ["event_valid", "event_ready", "event_data[*]"]),
    ("commands", "west", ["cmd_valid", "cmd_ready", "cmd_data[*]"]),
    ("fill requests", "north gap", ["north_req_*"]),
    ("fill data", "north gap", ["north_fill_*"]),
    ("response 0", "east above data", ["rsp0_*"]),
    ("response 1", "east above data", ["rsp1_*"]),
    ("register ring", "south west", ["ring_in_*", "ring_out_*"]),
    ("ring clock and reset", "south west", ["ring_clk", "ring_rst_n"]),
    ("scan chains", "south west", ["scan_in[*]", "scan_out[*]"]),
    ("test controls", "south west", ["scan_en", "test_mode"]),
    ("core reset and scan clock", "south west", ["core_rst_n", "scan_clk"]),
    ("core clock", "core clock entry", ["core_clk"]),
]

# Keep pins at least four M4 or M5 tracks apart, so each has room to leave
# the edge, and leave this much between interfaces and next to macros
LEAST_STEP = 4 * 0.048
INTERFACE_GAP = 2.0
MACRO_CLEARANCE = 3.0

# core_clk enters this far west of the data row, where its trunk can run
# north into the spine
CLOCK_ENTRY_OFFSET = 6.0


def matches(name, pattern):
    """Match a port name against a pattern in which only * is a wildcard."""
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def bit_key(name):
    """Order a bus by its index; scan bits interleave as scan_in[i], scan_out[i]."""
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if not match:
        return (name, -1, "")
    base, index = match.group(1), int(match.group(2))
    if base in ("scan_in", "scan_out"):
        return ("scan", index, base)
    return (base, index, "")


def assign(ports):
    """Map every signal port to exactly one interface."""
    groups = {}
    owner = {}
    for name, _, patterns in INTERFACES:
        members = []
        for pattern in patterns:
            found = sorted((p for p in ports if matches(p, pattern)), key=bit_key)
            if not found:
                raise SystemExit(f"pins: interface '{name}' pattern {pattern} matches no port")
            for port in found:
                if port in owner:
                    raise SystemExit(f"pins: {port} is in both '{owner[port]}' and '{name}'")
                owner[port] = name
            members.extend(found)
        groups[name] = sorted(members, key=bit_key) if name == "scan chains" else members
    missing = sorted(set(ports) - set(owner))
    if missing:
        raise SystemExit(f"pins: no interface takes {', '.join(missing)}")
    return groups


def macro_boxes(design, masters, role):
    """Boxes in um of the macros whose instance names hold the role."""
    boxes = []
    for name, component in design.components.items():
        if re.search(rf"(^|[./]){role}[\[_]", name) and component["x"] is not None:
            width, height = masters[component["master"]]["width"], masters[component["master"]]["height"]
            x, y = component["x"] / design.units, component["y"] / design.units
            boxes.append((x, y, x + width, y + height))
    if not boxes:
        raise SystemExit(f"pins: no placed macro of role {role}")
    return boxes


def stretches(design, masters):
    """The stretch of edge that each group of interfaces may use, from the macro rows."""
    width = (design.die[2] - design.die[0]) / design.units
    height = (design.die[3] - design.die[1]) / design.units
    north_west = macro_boxes(design, masters, "desc_sram") + macro_boxes(design, masters, "oper_sram")
    tags = macro_boxes(design, masters, "tag_sram")
    data = macro_boxes(design, masters, "data_sram")
    counters = macro_boxes(design, masters, "ctr_rf")
    data_west = min(box[0] for box in data)
    clock_x = data_west - CLOCK_ENTRY_OFFSET
    return {
        "west": (MACRO_CLEARANCE, height - MACRO_CLEARANCE),
        "north gap": (max(box[2] for box in north_west) + MACRO_CLEARANCE,
                      min(box[0] for box in tags) - MACRO_CLEARANCE),
        "east above data": (max(box[3] for box in data) + MACRO_CLEARANCE, height - MACRO_CLEARANCE),
        "south west": (max(box[2] for box in counters) + MACRO_CLEARANCE, clock_x - INTERFACE_GAP),
        "core clock entry": (clock_x, clock_x),
    }, width, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the floorplan with its macros")
    parser.add_argument("settings", help="flow settings (Tcl)")
    parser.add_argument("output", help="Tcl file of place_pin commands to write")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    masters, _, _ = read_lefs(args.lef)
    spans, width, height = stretches(design, masters)
    signal_ports = [name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")]
    print(f"pins: {len(signal_ports)} signal ports on a {width:g} x {height:g} um die")

    groups = assign(signal_ports)
    layer = {
        "west": settings["pin_layer_horizontal"],
        "east": settings["pin_layer_horizontal"],
        "north": settings["pin_layer_vertical"],
        "south": settings["pin_layer_vertical"],
    }

    # Spread the pins of each stretch evenly, interface after interface,
    # with a gap between interfaces
    lines = []
    for stretch, edge in STRETCHES.items():
        start, end = spans[stretch]
        members = [(name, groups[name]) for name, where, _ in INTERFACES if where == stretch]
        count = sum(len(ports) for _, ports in members)
        free = end - start - INTERFACE_GAP * (len(members) - 1)
        step = free / (count - 1) if count > 1 else 0.0
        if count > 1 and step < LEAST_STEP:
            raise SystemExit(f"pins: {count} pins on the {stretch} stretch ({start:.1f} to {end:.1f} um) "
                             f"stand {step:.3f} um apart; at least {LEAST_STEP:.3f} is needed")
        offset = start
        for name, ports in members:
            first = offset
            lines.append(f"# {name}: {len(ports)} pins on the {edge} edge")
            for port in ports:
                x, y = {
                    "west": (0.0, offset),
                    "east": (width, offset),
                    "south": (offset, 0.0),
                    "north": (offset, height),
                }[edge]
                lines.append(f"place_pin -pin_name {{{port}}} -layer {layer[edge]} "
                             f"-location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")
                offset += step
            print(f"pins: {name}: {len(ports)} on the {edge} edge, {first:.1f} to {offset - step:.1f} um")
            offset += INTERFACE_GAP - step

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pins: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

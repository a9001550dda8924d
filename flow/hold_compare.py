#!/usr/bin/env python3
"""Hold or setup slack of the flow's wire models against sign-off's, endpoint by endpoint."""

import argparse
import math
import os
import re
import sys

from defread import read_def, unescape

# Scan hops are classed by the distance from the launching flop, in um
HOP_CLASSES = [(0.0, 5.0), (5.0, 20.0), (20.0, 50.0), (50.0, math.inf)]

END_LINE = re.compile(r"^(\S+)(?:\s+\(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((VIOLATED|MET)\)$")


def read_flow(path):
    """Endpoint slacks in ps from the flow's endpoint report."""
    slacks = {}
    with open(path) as handle:
        for line in handle:
            match = END_LINE.match(line.strip())
            if match:
                slacks[unescape(match.group(1))] = float(match.group(4))
    if not slacks:
        raise ValueError(f"{path} holds no endpoint line")
    return slacks


def read_signoff(path, kind="min"):
    """Hold (min) or setup (max) slacks in ps and startpoints from sign-off's facts of one mode and corner."""
    slacks, starts = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != kind:
                continue
            if len(fields) != 7:
                raise ValueError(f"{path}:{number}: a slack line with {len(fields)} fields")
            pin = unescape(fields[5])
            slacks[pin] = 1000.0 * float(fields[4])
            starts[pin] = unescape(fields[6])
    if not slacks:
        raise ValueError(f"{path} holds no {kind} slack")
    return slacks, starts


def classify(pin, start, places, macros):
    """Class of an endpoint: output port, macro input, data pin, or a scan hop by its length."""
    if "/" not in pin:
        return "port"
    instance, name = pin.rsplit("/", 1)
    if instance in macros:
        return "macro input"
    if name != "SI":
        return "data"
    source = start.rsplit("/", 1)[0]
    if instance not in places or source not in places:
        raise ValueError(f"scan hop {start} to {pin} has an end that the DEF does not place")
    (x0, y0), (x1, y1) = places[source], places[instance]
    length = abs(x1 - x0) + abs(y1 - y0)
    for low, high in HOP_CLASSES:
        if low <= length < high:
            return f"scan hop {low:g} to {high:g} um" if high != math.inf else f"scan hop over {low:g} um"
    raise ValueError(f"hop length {length} fits no class")


def compare(flow_path, signoff_path, def_path, near, least, kind="min"):
    flow = read_flow(flow_path)
    signoff, starts = read_signoff(signoff_path, kind)
    design = read_def(def_path)
    places = {unescape(name): (c["x"] / design.units, c["y"] / design.units)
              for name, c in design.components.items() if c["x"] is not None}
    places.update({unescape(name): (p["x"] / design.units, p["y"] / design.units)
                   for name, p in design.pins.items() if p["x"] is not None})
    macros = {unescape(name) for name, c in design.components.items() if c["master"].startswith("fake")}
    common = sorted(set(flow) & set(signoff))
    missing = len(signoff) - len(common)
    print(f"compare: {len(flow)} flow endpoints, {len(signoff)} sign-off endpoints, {len(common)} in both")
    if missing > 0.01 * len(signoff):
        raise ValueError(f"{missing} sign-off endpoints are not in the flow's report")
    classes = {}
    for pin in common:
        name = classify(pin, starts[pin], places, macros)
        classes.setdefault(name, []).append((flow[pin] - signoff[pin], signoff[pin], pin))
    print(f"{'class':28} {'ends':>7} {'mean':>7} {'worst':>7} {'near':>6} {'near p50':>8} {'near p99':>8} "
          f"{'near worst':>10}  worst near endpoint")
    worst_class = None
    for name in sorted(classes):
        rows = classes[name]
        differences = [row[0] for row in rows]
        worst = max(rows)
        near_rows = sorted(row for row in rows if row[1] < near)
        if near_rows:
            worst_near = near_rows[-1]
            p50 = near_rows[len(near_rows) // 2][0]
            p99 = near_rows[min(len(near_rows) - 1, int(0.99 * len(near_rows)))][0]
        else:
            worst_near, p50, p99 = (float("nan"), 0.0, "none"), float("nan"), float("nan")
        print(f"{name:28} {len(rows):7d} {sum(differences) / len(rows):7.2f} {worst[0]:7.2f} "
              f"{len(near_rows):6d} {p50:8.2f} {p99:8.2f} {worst_near[0]:10.2f}  {worst_near[2]}")
        if len(near_rows) >= least and (worst_class is None or p99 > worst_class[1]):
            worst_class = (name, p99, worst_near[0], p50)
    if worst_class is None:
        raise ValueError(f"no class has {least} endpoints with a sign-off slack under {near:g} ps")
    largest = max(max(row[0] for row in rows if row[1] < near) for rows in classes.values()
                  if any(row[1] < near for row in rows))
    print(f"compare: near ends (sign-off slack under {near:g} ps), classes of {least} or more: the worst class "
          f"is {worst_class[0]}, where the flow reads {'hold' if kind == 'min' else 'setup'} {worst_class[3]:.2f} ps better than sign-off at the "
          f"median, {worst_class[1]:.2f} ps at the 99th percentile and {worst_class[2]:.2f} ps at most; "
          f"{largest:.2f} ps at most over every class")
    print(f"compare: margin for a repair on these wires before routing {math.ceil(worst_class[3]):d} ps "
          f"(the worst class's median), as the last repair {math.ceil(largest):d} ps (the largest difference)")
    return worst_class[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="the flow's endpoint report (report_checks -format end)")
    parser.add_argument("signoff", help="sign-off's timing facts of the same mode at FF, or at SS for setup")
    parser.add_argument("def_file", help="DEF of the layout, for hop lengths")
    parser.add_argument("--near", type=float, default=30.0, help="sign-off slack in ps under which an end is near")
    parser.add_argument("--least", type=int, default=50, help="near ends that a class needs to set a margin")
    parser.add_argument("--kind", choices=("min", "max"), default="min", help="hold (min) or setup (max)")
    args = parser.parse_args()
    for path in (args.flow, args.signoff, args.def_file):
        if not os.path.isfile(path):
            print(f"compare: FAIL, {path} is missing")
            return 1
    try:
        compare(args.flow, args.signoff, args.def_file, args.near, args.least, args.kind)
    except (ValueError, IndexError) as error:
        print(f"compare: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Clock muxes of a netlist in the functional mode, for the equivalence check."""

import argparse
import re
import sys

# The checker finds no relation between registers whose clock passes a
# clock mux cell, nor a multiplexer written out, where clock gates hang
# below it. The job holds the select (test_mode) at 0, under which each mux,
# an AO22 whose B1 is the inverse of A1 from the select inverter beside it,
# passes B2 alone. Each mux is checked for that wiring and then replaced by
# a plain connection from B2; any other wiring is refused.
MUXES = ("u_core_clock_mux", "u_ring_clock_mux")
CELL = re.compile(r"\n\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ALIAS = re.compile(r"^\s*assign\s+(\\\S+ |\S+)\s*=\s*(\\\S+ |[\w\[\]\.]+)\s*;", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--select", required=True, help="the input that the job holds at 0")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    aliases = {left.strip(): right.strip() for left, right in ALIAS.findall(text)}

    def root(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    cells = {}
    for match in CELL.finditer(text):
        cells[match.group(2).lstrip("\\")] = (match, dict(PIN.findall(match.group(3))))
    for mux in MUXES:
        if f"{mux}.u_mux" not in cells or f"{mux}.u_select" not in cells:
            sys.exit(f"clock_mux_view: {args.netlist} has no {mux}.u_mux and {mux}.u_select")
        match, pins = cells[f"{mux}.u_mux"]
        select_match, select = cells[f"{mux}.u_select"]
        wired = (match.group(1).startswith("AO22") and select_match.group(1).startswith("INV")
                 and root(pins.get("A1", "")) == args.select and root(select.get("A", "")) == args.select
                 and pins.get("B1") == select.get("Y"))
        if not wired:
            sys.exit(f"clock_mux_view: {mux} in {args.netlist} is not an AO22 selected by {args.select} "
                     "with B1 from the select inverter")
        text = text.replace(match.group(0), f"\n  assign {pins['Y']} = {pins['B2']};", 1)
        print(f"clock_mux_view: {mux} in {args.netlist} passes {root(pins['B2'])} with {args.select} at 0")
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

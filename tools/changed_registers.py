#!/usr/bin/env python3
"""Registers that differ in an equivalence report"""

import json
import sys


def main():
    report = json.load(open(sys.argv[1]))

    # The reason for the verdict lists every differing point. The diagnosis
    # lists only those that its own search reached, so it stands in only
    # where the report has no such reason and the diagnosis is complete.
    names = []
    reasons = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
    for reason in reasons:
        objects = reason.get("objects", [])
        if len(objects) != reason.get("objects_count"):
            print(f"changed_registers: {len(objects)} of {reason.get('objects_count')} points listed", file=sys.stderr)
            return 1
        for entry in objects:
            kind, _, point = entry.partition(" ")
            if kind != "differs":
                print(f"changed_registers: point not decided: {entry}", file=sys.stderr)
                return 1
            names.append(point)
    diagnosis = report.get("diagnosis", {})
    diagnosed = [point["golden"] for point in diagnosis.get("failing", [])]
    if reasons:
        outside = sorted(set(diagnosed) - set(names))
        if outside:
            print(f"changed_registers: the diagnosis names {outside[0]}, which the verdict does not list", file=sys.stderr)
            return 1
    elif diagnosed:
        if diagnosis.get("undecided"):
            print(f"changed_registers: the diagnosis left {diagnosis['undecided']} points undecided", file=sys.stderr)
            return 1
        names = diagnosed
    if report.get("verdict") != "EQUIVALENT" and not names:
        print(f"changed_registers: verdict {report.get('verdict')} lists no differing point", file=sys.stderr)
        return 1

    for name in names:
        print(name.split(":")[0])
    return 0


if __name__ == "__main__":
    sys.exit(main())

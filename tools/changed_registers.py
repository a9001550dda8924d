#!/usr/bin/env python3
"""Registers that differ in an equivalence report"""

import json
import sys


def main():
    report = json.load(open(sys.argv[1]))

    # The report lists the differing points either in its diagnosis or in
    # the reason for the verdict, depending on how the sweep ended
    names = []
    if "diagnosis" in report:
        names = [point["golden"] for point in report["diagnosis"]["failing"]]
    else:
        for reason in report.get("reasons", []):
            if reason.get("code") != "points-left":
                continue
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
    if report.get("verdict") != "EQUIVALENT" and not names:
        print(f"changed_registers: verdict {report.get('verdict')} lists no differing point", file=sys.stderr)
        return 1

    for name in names:
        print(name.split(":")[0])
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Design description of the patched copy"""

import argparse
import json
import sys
from pathlib import Path

PATH_KEYS = ("files", "inc", "spec", "model")
BENCH_PATH_KEYS = ("files", "inc", "data")
FLOW_PATH_KEYS = ("config", "sdc")


def prefixed(value, prefix):
    if value is None:
        return None
    if isinstance(value, list):
        return [prefix + item for item in value]
    return prefix + value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=Path, help="design.json of the patched copy")
    parser.add_argument("output", type=Path)
    parser.add_argument("--prefix", required=True, help="the copy's folder, relative to the project's root")
    args = parser.parse_args()

    prefix = args.prefix.rstrip("/") + "/"
    design = json.loads(args.source.read_text())

    # Point every file at the copy
    for key in PATH_KEYS:
        design[key] = prefixed(design.get(key), prefix)
    for key in BENCH_PATH_KEYS:
        design["bench"][key] = prefixed(design["bench"].get(key), prefix)
    for key in FLOW_PATH_KEYS:
        design["flow"][key] = prefixed(design["flow"].get(key), prefix)

    # Refuse a description that still names a file outside the copy
    missing = []
    for path in design["files"] + design["bench"]["files"] + design["bench"]["data"] + [design["spec"], design["model"]]:
        if not Path(path).exists():
            missing.append(path)
    if missing:
        print(f"design_json: {len(missing)} files missing in the copy, first {missing[0]}")
        return 1

    args.output.write_text(json.dumps(design, indent=1) + "\n")
    print(f"design_json: {args.output} names {len(design['files'])} RTL and {len(design['bench']['files'])} bench files under {prefix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

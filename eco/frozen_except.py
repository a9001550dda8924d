#!/usr/bin/env python3
"""Write the ECO configuration's frozen except list from the cells that the change removes."""

import argparse
import re
import sys

BEGIN = "# except: written by eco/frozen_except.py from the ECO's removed cells; do not edit by hand\n"


def removed_cells(report):
    """Names under the patch report's '# removed cells' heading, and the count it states."""
    names, stated, section = [], None, False
    with open(report) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("cells_removed "):
                stated = int(text.split()[1])
            elif text == "# removed cells":
                section = True
            elif text.startswith("#"):
                section = False
            elif section and text:
                names.append(text.split()[0])
    if stated is None:
        raise ValueError(f"{report} states no cells_removed figure")
    if stated != len(names):
        raise ValueError(f"{report} states {stated} removed cells and lists {len(names)}")
    return names


def except_block(names):
    lines = [BEGIN, "except = ["]
    row = ""
    for name in names:
        item = f'"{name}", '
        if len(row) + len(item) > 96:
            lines.append("          " + row.rstrip() if len(lines) > 2 else row.rstrip())
            row = ""
        row += item
    lines.append(("          " if len(lines) > 2 else "") + row.rstrip().rstrip(","))
    text = lines[0] + lines[1] + "\n".join(lines[2:]) + "]\n"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the ECO patch report (build/eco/patch/patch.rpt)")
    parser.add_argument("config", help="the ECO's sign-off configuration")
    parser.add_argument("--check", action="store_true", help="fail if the configuration's list differs")
    args = parser.parse_args()
    try:
        names = removed_cells(args.report)
    except (OSError, ValueError) as error:
        print(f"frozen-except: FAIL, {error}")
        return 1
    with open(args.config) as handle:
        text = handle.read()
    pattern = re.compile(r"(# except: written by [^\n]*\n)?except = \[[^\]]*\]\n")
    matches = pattern.findall(text)
    if len(matches) != 1:
        print(f"frozen-except: FAIL, {args.config} has {len(matches)} except lists, not one")
        return 1
    updated = pattern.sub(lambda match: except_block(names), text)
    if args.check:
        if updated != text:
            print(f"frozen-except: FAIL, the except list of {args.config} is not that of {args.report}")
            return 1
        print(f"frozen-except: the except list names the {len(names)} removed cells")
        return 0
    with open(args.config, "w") as handle:
        handle.write(updated)
    print(f"frozen-except: {len(names)} removed cells written to {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Which of a change's routed nets lie in the windows that a sign-off DRC run read."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def net_boxes(def_path, names):
    """Bounding box in um of each named net's routed wires in a DEF."""
    boxes, units, inside, current, points = {}, 1000, False, None, []
    with open(def_path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("NETS "):
                inside = True
            elif text.startswith("END NETS"):
                inside = False
            elif inside:
                if text.startswith("- "):
                    current = text.split()[1].replace("\\", "")
                    points = []
                if current in names:
                    wiring = re.sub(r"RECT\s*\([^)]*\)\s*\([^)]*\)|RECT\s*\([^)]*\)", "", text.split("+ USE")[0])
                    points += [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", wiring)]
                if text.endswith(";") and current in names:
                    if points:
                        xs, ys = [p[0] for p in points], [p[1] for p in points]
                        boxes[current] = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
                    current = None
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("drc_dir", help="the drc folder of a sign-off run, with its window GDS files")
    parser.add_argument("def_file", help="routed DEF of the change")
    parser.add_argument("nets", help="the change's nets, one a line")
    args = parser.parse_args()
    names = {line.strip() for line in open(args.nets) if line.strip()}
    windows = []
    for path in sorted(glob.glob(os.path.join(args.drc_dir, "window*.gds"))):
        # The window's GDS keeps the die's outline, so its extent is taken
        # from the first via layer, which only the window's wires draw
        layout = db.Layout()
        layout.read(path)
        index = layout.find_layer(21, 0)
        if index is None:
            print(f"drc_windows: FAIL, {path} has no V1 shapes to place the window by")
            return 1
        box = layout.top_cell().dbbox_per_layer(index)
        windows.append((os.path.basename(path), box.left, box.bottom, box.right, box.top))
    if not windows:
        print(f"drc_windows: FAIL, no window GDS in {args.drc_dir}")
        return 1
    boxes = net_boxes(args.def_file, names)
    # A net whose every load moved away keeps its driver and no wire
    for name in sorted(names - set(boxes)):
        print(f"{name:32} no wire")
    read = partly = unread = 0
    for name in sorted(boxes):
        x0, y0, x1, y1 = boxes[name]
        hits = [w for w in windows if w[1] <= x1 and w[3] >= x0 and w[2] <= y1 and w[4] >= y0]
        whole = [w for w in hits if w[1] <= x0 and w[3] >= x1 and w[2] <= y0 and w[4] >= y1]
        state = "read" if whole else "partly read" if hits else "not read"
        read += bool(whole)
        partly += bool(hits) and not whole
        unread += not hits
        print(f"{name:32} ({x0:7.2f} {y0:7.2f}) to ({x1:7.2f} {y1:7.2f}) um: {state}"
              + (f" in {', '.join(w[0] for w in hits)}" if hits else ""))
    print(f"drc_windows: {len(windows)} windows; of {len(boxes)} nets {read} lie wholly in a window, "
          f"{partly} partly, {unread} in none")
    return 0


if __name__ == "__main__":
    sys.exit(main())

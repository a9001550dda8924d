#!/usr/bin/env python3
"""Content stamp for a flow stage."""

import argparse
import hashlib
import os
import sys

from filelist import list_files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", help="stamp file, rewritten only when the inputs change")
    parser.add_argument("inputs", nargs="*", help="files whose content the stage depends on")
    parser.add_argument("--file-list", action="append", default=[], help="a source list; its files count too")
    parser.add_argument("--value", action="append", default=[], help="a setting that counts as input")
    parser.add_argument("--root", default=".", help="folder that relative paths in a file list start from")
    args = parser.parse_intermixed_args()

    inputs = list(args.inputs)
    for file_list in args.file_list:
        sources, includes = list_files(file_list, args.root)
        inputs.append(file_list)
        inputs.extend(sources)
        for folder in includes:
            inputs.extend(sorted(os.path.join(folder, name) for name in os.listdir(folder)
                                 if os.path.isfile(os.path.join(folder, name))))

    digest = hashlib.sha256()
    for value in args.value:
        digest.update(b"value\0" + value.encode() + b"\0")
    for path in inputs:
        if not os.path.isfile(path):
            print(f"stamp: input {path} is missing", file=sys.stderr)
            return 1
        # Hash the file's name without its folder, so a result folder can be
        # moved without making its stages stale
        digest.update(b"file\0" + os.path.basename(path).encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    line = digest.hexdigest() + "\n"

    old = None
    if os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            old = handle.read()
    if old != line:
        os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
        with open(args.stamp, "w") as handle:
            handle.write(line)
        print(f"stamp: {os.path.basename(args.stamp)} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

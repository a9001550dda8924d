#!/usr/bin/env python3
"""Source file list of the RTL."""

import os
import re
import sys


def list_files(file_list, root):
    """Expand a file list into its sources and include folders.

    Paths count from the repository root, else from the list's folder."""
    sources = []
    includes = []
    base = os.path.dirname(os.path.abspath(file_list))
    with open(file_list) as handle:
        for line in handle:
            line = re.sub(r"//.*$|#.*$", "", line).strip()
            if not line:
                continue
            match = re.match(r"^\+incdir\+(.+?)\+?$", line)
            if match:
                folder = match.group(1)
                if not os.path.isabs(folder):
                    candidate = os.path.join(root, folder)
                    folder = candidate if os.path.isdir(candidate) else os.path.join(base, folder)
                includes.append(folder)
                continue
            if not os.path.isabs(line):
                candidate = os.path.join(root, line)
                line = candidate if os.path.exists(candidate) else os.path.join(base, line)
            sources.append(line)
    return sources, includes


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: filelist.py FILE_LIST ROOT")
    sources, includes = list_files(sys.argv[1], sys.argv[2])
    print(" ".join([f"-I {folder}" for folder in includes] + sources))

#!/usr/bin/env python3
"""The design description of a patched copy of the sources, with paths from the project's root.

The bench runs from the project's root, so its data folders stay where they are.
"""

import json
import sys

source, root = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def moved(path):
    return f"{root}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=1)
sys.stdout.write("\n")

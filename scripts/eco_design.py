#!/usr/bin/env python3
"""Write the design description of the ECO's patched sources."""
import json
import sys

source, target, prefix = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    if path.split("/")[0] in ("rtl", "tb", "model"):
        return f"{prefix}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")

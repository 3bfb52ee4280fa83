# =============================================================================
# design_json.py : design.json of a patched copy, from the root
# =============================================================================

import json
import sys

design_file, folder = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(design_file))


def moved(path):
    return f"{folder}/{path}"


# The bench opens its cases from the root, where the copy's cases are too.
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")

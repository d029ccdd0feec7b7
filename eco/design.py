#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design.py  Design file of the patched copy
# ----------------------------------------------------------------------------

import json
import sys

source, target, root = sys.argv[1:4]

with open(source) as handle:
    design = json.load(handle)

design["files"] = [f"{root}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{root}/{path}" for path in design["bench"]["files"]]
design["bench"]["inc"] = [root if path == "." else f"{root}/{path}" for path in design["bench"]["inc"]]

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

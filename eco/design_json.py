#!/usr/bin/env python3
"""Design file of a patched copy: every RTL and bench path moved under the copy's folder."""

import json
import sys

design_file, folder = sys.argv[1:3]
design = json.load(open(design_file))
design["files"] = [f"{folder}/{path}" for path in design["files"]]
design["inc"] = [f"{folder}/{path}" for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [f"{folder}/{path}" for path in bench.get(key, [])]
json.dump(design, sys.stdout, indent=2)
print()

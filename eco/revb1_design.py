#!/usr/bin/env python3
# ==============================================================
# revb1_design.py : design description of the patched copy
# ==============================================================

import json
import sys
from pathlib import Path

# The copy's RTL, bench and cases replace the frozen ones, and every
# bench run reads its cases from the copy
source, copy, target = sys.argv[1:4]
design = json.loads(Path(source).read_text())
prefix = copy.rstrip("/") + "/"

design["files"] = [prefix + name for name in design["files"]]
bench = design["bench"]
bench["files"] = [prefix + name for name in bench["files"]]
bench["data"] = [prefix + name for name in bench["data"]]
bench["plusargs"] = [f"{entry} +cases={prefix}tests/cases/" for entry in bench["plusargs"]]
design["spec"] = "doc/specification.rst"
design["model"] = prefix + "model/dde_model.py"

Path(target).write_text(json.dumps(design, indent=2) + "\n")

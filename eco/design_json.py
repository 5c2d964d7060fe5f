#!/usr/bin/env python3
"""Point a patched copy's design description at the copy.

Usage: design_json.py SOURCE_ROOT OUTPUT

Reads SOURCE_ROOT/design.json and writes OUTPUT with every source, bench,
data, specification and model path under SOURCE_ROOT, the copy's root on the
bench's include path (its includes name tb/ from the root), and each bench
run reading its cases from the copy (+cases=).
"""

import json
import pathlib
import sys

source, output = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
design = json.loads((source / "design.json").read_text())
root = source.as_posix()


def moved(path):
    if not (source / path).exists():
        sys.exit(f"design_json: {source / path} does not exist")
    return f"{root}/{path}"


# Move every path into the copy
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
for key in ("spec", "model"):
    design[key] = moved(design[key])
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]] + [root]
bench["data"] = [moved(path) for path in bench["data"]]

# Read the copy's cases
bench["plusargs"] = [f"{args} +cases={root}/tests/cases" for args in bench["plusargs"]]

output.write_text(json.dumps(design, indent=2) + "\n")
print(f"design_json: {output} with {len(design['files'])} RTL files and {len(bench['plusargs'])} runs from {root}")

#!/usr/bin/env python3
# The ECO's design description: the patched copy's design.json with every
# source, bench and model file taken from the copy, written in place.
import json
import pathlib
import sys

source = pathlib.Path(sys.argv[1])
design = json.loads((source / "design.json").read_text())


def moved(path):
    copy = source / path
    if not copy.exists():
        sys.exit(f"eco_design: {path} is not in {source}")
    return str(copy)


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
(source / "design.json").write_text(json.dumps(design, indent=2) + "\n")

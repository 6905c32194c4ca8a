#!/usr/bin/env python3
# ============================================================================
# design_json.py : point the patched copy's design.json at the copy
# ============================================================================
"""Rewrite the RTL, bench and specification paths of a design.json so that
they name the files of the patched copy in which it stands.

Sign-off reads the files that design.json names from the project's root,
so the copy's design.json would name the frozen RTL and bench. Each path
of "files", "bench.files" and "spec" is prefixed with the copy's absolute
folder; every other entry (data, model, flow) keeps the project's file,
which the patches do not change. Fails if a rewritten path matches no file.

Usage: design_json.py DESIGN_JSON COPY_ROOT
"""
import glob
import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, root = sys.argv[1], os.path.abspath(sys.argv[2])
    with open(path) as handle:
        design = json.load(handle)

    def moved(name):
        new = os.path.join(root, name)
        if not glob.glob(new):
            sys.exit(f"design_json: {new} matches no file")
        return new

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["spec"] = moved(design["spec"])
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design_json: {path} names the RTL, bench and specification under {root}")


if __name__ == "__main__":
    main()

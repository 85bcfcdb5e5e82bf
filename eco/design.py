#!/usr/bin/env python3
"""Design description of a patched copy of the sources: python3 eco/design.py DESIGN COPY > COPY/design.json"""

import json
import pathlib
import sys

COPIED = ("rtl", "tb")


def moved(path, copy):
    return f"{copy}/{path}" if path.split("/")[0] in COPIED else path


def main():
    source, copy = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        design = json.load(handle)

    # Files that the patch adds go ahead of the top's own file, and files that it deletes leave the list.
    files = [name for name in design["files"] if pathlib.Path(copy, name).is_file()]
    listed = set(files)
    added = sorted(str(path.relative_to(copy)) for path in pathlib.Path(copy, "rtl").glob("*.sv"))
    added = [name for name in added if name not in listed]
    top_file = f"rtl/{design['top']}.sv"
    at = files.index(top_file) if top_file in files else len(files)
    files[at:at] = added
    design["files"] = [moved(name, copy) for name in files]
    design["inc"] = [moved(name, copy) for name in design.get("inc") or []]

    bench = design.get("bench")
    if bench:
        bench["files"] = [moved(name, copy) for name in bench["files"]]
        bench["inc"] = [moved(name, copy) for name in bench.get("inc") or []]

    for name in design["files"] + (bench["files"] if bench else []):
        if not pathlib.Path(name).is_file():
            sys.exit(f"design.py: {name} is missing")
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    for name in added:
        print(f"design.py: {name} added", file=sys.stderr)


if __name__ == "__main__":
    main()

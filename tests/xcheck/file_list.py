#!/usr/bin/env python3
"""File list of the four-state reset check: the design's RTL (from RTL_DIR), the SRAM model and the bench.

A third argument names another design description, such as that of a patched copy of the sources. Its files
outside rtl/ are taken as it names them."""

import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parents[2]
rtl_dir, output = sys.argv[1], sys.argv[2]
description = pathlib.Path(sys.argv[3]) if len(sys.argv) > 3 else root / "design.json"
design = json.loads(description.read_text())
lines = []
for name in design["files"]:
    path = pathlib.Path(name)
    if path.parts[0] == "rtl":
        lines.append(str(pathlib.Path(rtl_dir, *path.parts[1:])))
    else:
        lines.append(name)
lines += ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv", "tests/xcheck/pcmp_xcheck_tb.sv"]
pathlib.Path(output).write_text("\n".join(lines) + "\n")

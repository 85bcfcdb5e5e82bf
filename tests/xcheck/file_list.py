#!/usr/bin/env python3
"""File list of the four-state reset check: the design's RTL (from RTL_DIR), the SRAM model and the bench."""

import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parents[2]
rtl_dir, output = sys.argv[1], sys.argv[2]
design = json.loads((root / "design.json").read_text())
lines = []
for name in design["files"]:
    path = pathlib.Path(name)
    if path.parts[0] != "rtl":
        sys.exit(f"file_list: {name} is not under rtl/")
    lines.append(str(pathlib.Path(rtl_dir, *path.parts[1:])))
lines += ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv", "tests/xcheck/pcmp_xcheck_tb.sv"]
pathlib.Path(output).write_text("\n".join(lines) + "\n")

#!/usr/bin/env python3
"""Registers of two synthesis runs compared by name: python3 eco/registers.py OLD_DIR NEW_DIR OUT_DIR"""

import pathlib
import re
import sys


def results(folder):
    figures = {}
    for line in pathlib.Path(folder, "results.txt").read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in ("cells", "registers"):
            figures[words[0]] = int(words[1])
    return figures


def registers(folder):
    names = {}
    header = None
    for line in pathlib.Path(folder, "registers.tsv").read_text().splitlines():
        if not line.strip() or line.startswith("# generated"):
            continue
        fields = line.lstrip("# ").split("\t")
        if header is None:
            header = fields
            continue
        row = dict(zip(header, fields))
        if row.get("fate") == "kept":
            names[row["source"]] = row
    if not names:
        sys.exit(f"registers.py: no kept register in {folder}/registers.tsv")
    return names


def bus(name):
    """Group the bits of one register: u_x.word[3] gives u_x.word."""
    return re.sub(r"\[\d+\]$", "", name)


def main():
    old_dir, new_dir, out = sys.argv[1:4]
    start = sys.argv[4] if len(sys.argv) > 4 else "1.0"
    old, new = registers(old_dir), registers(new_dir)
    old_figures, new_figures = results(old_dir), results(new_dir)
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    common = sorted(set(new) & set(old))

    out = pathlib.Path(out)
    (out / "registers_new.txt").write_text("".join(f"{name}\n" for name in added))
    (out / "registers_common.txt").write_text("".join(f"{name}\n" for name in common))
    (out / "registers_removed.txt").write_text("".join(f"{name}\n" for name in removed))

    lines = [f"figure\trelease {start}\tpatched\tchange"]
    for key in ("cells", "registers"):
        lines.append(f"{key}\t{old_figures[key]}\t{new_figures[key]}\t{new_figures[key] - old_figures[key]:+d}")
    lines.append(f"registers in both\t{len(common)}")
    lines.append(f"registers new\t{len(added)}")
    lines.append(f"registers gone\t{len(removed)}")
    groups = {}
    for name in added:
        groups.setdefault(bus(name), 0)
        groups[bus(name)] += 1
    lines += [f"  new\t{name}\t{width} bits" for name, width in sorted(groups.items())]
    lines += [f"  gone\t{name}" for name in removed]
    text = "\n".join(lines) + "\n"
    (out / "registers.txt").write_text(text)
    sys.stdout.write(text)
    # Every register of the start release must still be there for the layout's ECO to keep its placement
    return 1 if removed else 0


if __name__ == "__main__":
    sys.exit(main())

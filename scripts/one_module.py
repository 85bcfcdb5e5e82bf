#!/usr/bin/env python3
"""One design unit per RTL file: python3 scripts/one_module.py FOLDER [FOLDER ...]

Every SystemVerilog file (*.sv) of each folder must declare exactly one module or one package (or one
interface, program, primitive, checker or configuration). Comments and string literals are removed
first, so a keyword in them does not count. The check fails on a file with two units or none, on an
unterminated comment or string, and on a missing folder or one without any *.sv file."""

import pathlib
import re
import sys

UNITS = ("module", "macromodule", "package", "interface", "program", "primitive", "checker", "config")
OPENING = re.compile(r"\b(" + "|".join(UNITS) + r")\s+(?:automatic\s+|static\s+)?([A-Za-z_][A-Za-z0-9_$]*)")
# the interface of a class (interface class NAME) is not a design unit
INTERFACE_CLASS = re.compile(r"\binterface\s+class\b")


def code_of(text):
    """The text without comments and string literals, or None where one of them is not closed."""
    out = []
    at = 0
    while at < len(text):
        if text.startswith("//", at):
            end = text.find("\n", at)
            at = len(text) if end == -1 else end
        elif text.startswith("/*", at):
            end = text.find("*/", at + 2)
            if end == -1:
                return None
            out.append(" ")
            at = end + 2
        elif text[at] == '"':
            end = at + 1
            while end < len(text) and text[end] != '"':
                if text[end] == "\n":
                    return None
                end += 2 if text[end] == "\\" else 1
            if end >= len(text):
                return None
            out.append('""')
            at = end + 1
        else:
            out.append(text[at])
            at += 1
    return "".join(out)


def units_of(path):
    code = code_of(path.read_text())
    if code is None:
        return None
    code = INTERFACE_CLASS.sub(" ", code)
    return [f"{kind} {name}" for kind, name in OPENING.findall(code)]


def main():
    folders = sys.argv[1:]
    if not folders:
        sys.exit("one_module: no folder named")
    failures = []
    checked = 0
    for folder in folders:
        root = pathlib.Path(folder)
        files = sorted(root.glob("*.sv")) if root.is_dir() else []
        if not files:
            failures.append(f"{folder}: no such folder, or it holds no *.sv file")
            continue
        for path in files:
            checked += 1
            units = units_of(path)
            if units is None:
                failures.append(f"{path}: a comment or string literal is not closed")
            elif len(units) != 1:
                failures.append(f"{path}: {len(units)} design units ({', '.join(units) or 'none'}), not one")
    for line in failures:
        print(f"one_module: FAIL {line}")
    if failures:
        sys.exit(1)
    print(f"one_module: PASS ({checked} files in {' '.join(folders)}, one design unit each)")


if __name__ == "__main__":
    main()

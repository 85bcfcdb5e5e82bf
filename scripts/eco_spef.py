"""Copy of a SPEF file without the nets of a list, for timing an ECO on the parasitics of the untouched nets."""

import argparse
import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# The timer grounds coupling capacitors when it reads them. The copy grounds them on the net's own node,
# because the other net may be one that the copy leaves out.
def grounded(section):
    key = section[0].split()[1]
    own = set()
    lines = []
    part = None
    for line in section:
        fields = line.split()
        if fields and fields[0] in ("*D_NET", "*CONN", "*CAP", "*RES", "*END"):
            part = fields[0]
        elif part == "*CONN" and len(fields) >= 2:
            own.add(fields[1])
        elif part == "*CAP" and len(fields) == 4:
            node = fields[1] if fields[1] in own or fields[1].startswith(key + ":") else fields[2]
            line = f"{fields[0]} {node} {fields[3]}\n"
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--drop", required=True, help="file of net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.drop) as handle:
        dropped = {unescape(line.strip()) for line in handle if line.strip()}

    names = {}
    kept = 0
    removed = 0
    with open(args.spef) as source, open(args.out, "w") as out:
        in_map = False
        skipping = False
        section = None
        for line in source:
            if section is not None:
                section.append(line)
                if line.startswith("*END"):
                    out.writelines(grounded(section))
                    section = None
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = unescape(fields[1])
                else:
                    in_map = False
            if line.startswith("*D_NET "):
                in_map = False
                key = line.split()[1]
                if names.get(key, unescape(key)) in dropped:
                    removed += 1
                    skipping = True
                else:
                    kept += 1
                    section = [line]
                continue
            if skipping:
                skipping = not line.startswith("*END")
                continue
            out.write(line)
    if not kept:
        sys.exit(f"eco_spef: no net of {args.spef} was kept")
    print(f"eco_spef: {kept} nets kept, {removed} dropped of {len(dropped)} listed")


if __name__ == "__main__":
    main()

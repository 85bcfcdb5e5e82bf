#!/usr/bin/env python3
"""Bad input of release 3.0's floorplan check: writes a copy of a placed 3.0 DEF whose PLL keep-out (its placement
blockage and its obstructions) is a square of a third of the core height plus the halo, as the base outline's rule
would size it, in place of the PLL's fixed side. Everything else in the DEF is copied as it stands."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
import layout_data as data  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = data.read_settings(*args.settings)
    if not settings.get("KEEPOUT_SIDE"):
        sys.exit("third_keepout: the settings give no fixed keep-out side, so they are not release 3.0's")
    wanted = data.outline(settings).keepout
    third = dict(settings, KEEPOUT_SIDE=None)
    small = data.outline(third).keepout
    if small == wanted:
        sys.exit("third_keepout: a third of the height gives the same keep-out")

    with open(args.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    def rect(box):
        return "( {} {} ) ( {} {} )".format(*(round(value * units) for value in box))

    found = text.count(rect(wanted))
    if found != 1 + len(settings["KEEPOUT_LAYERS"]):
        sys.exit(f"third_keepout: the keep-out box {rect(wanted)} appears {found} times, not once for the "
                 f"placement blockage and once for each of {len(settings['KEEPOUT_LAYERS'])} layers")
    with open(args.out, "w") as handle:
        handle.write(text.replace(rect(wanted), rect(small)))
    print(f"third_keepout: keep-out from ({small[0]:g}, {small[1]:g}) in place of ({wanted[0]:g}, {wanted[1]:g}), "
          f"{found} shapes")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Planned goals of an ECO layout, from the patch and the change report of flow/eco_change.tcl."""

import argparse
import math
import re
import sys

# Repair buffers only the nets of the new cells, in two rounds. The trials added 6 and 7 cells to
# a patch of 43 (runs E6 and E14), so we allow 15% of the patch, rounded up.
REPAIR_SHARE = 0.15


def patch_cells(path):
    text = open(path).read()
    cells = len(re.findall(r"^lappend eco_cells ", text, re.MULTILINE))
    registers = re.search(r"^set eco_new_registers \{(.*)\}$", text, re.MULTILINE)
    if not cells or registers is None:
        sys.exit(f"eco_goals: {path} holds no cells or no list of new registers")
    return cells + len(re.findall(r"\{[^{}]+\}", registers.group(1)))


# The router moves no release net but those freed round the new pins or named in a violation, all
# of which the change report lists. In runs E13 and E14 it moved 43 of 79 and 55 of 127 of them.
NEIGHBOUR_SHARE = 0.6


def change_figures(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            figures[words[0]] = int(words[1])
    missing = {"nets_rerouted", "nets_freed"} - figures.keys()
    if missing:
        sys.exit(f"eco_goals: {path} gives no {', '.join(sorted(missing))}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--change", required=True)
    args = parser.parse_args()

    cells = patch_cells(args.patch)
    repair = math.ceil(cells * REPAIR_SHARE)
    figures = change_figures(args.change)
    changed = figures["nets_rerouted"]
    neighbours = math.ceil(figures["nets_freed"] * NEIGHBOUR_SHARE)
    print(f"cells_added   {cells + repair:4d}  patch {cells} + repair allowance {repair}")
    print(f"nets_rerouted {changed + neighbours:4d}  changed {changed} + neighbour allowance {neighbours}"
          f" ({NEIGHBOUR_SHARE:.0%} of {figures['nets_freed']} freed)")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Writes the pin and supply tables of the integration notes from the routed DEFs of both outlines."""

import argparse
import pathlib
import re
import subprocess
import sys

from compare_pins import DefError, absolute_shapes, edge_of, is_supply, read_def

BIT = re.compile(r"^(.*)\[(\d+)\]$")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}
EDGE_ORDER = ("west", "east", "south", "north")


def number(value):
    text = f"{float(value):,.3f}"
    return text[:-1] if text.endswith("0") else text


# Pins along one edge

class Placed:
    def __init__(self, pin, edge):
        shapes = absolute_shapes(pin)
        if len(shapes) != 1:
            raise DefError(f"pin {pin.name}: expected one shape, found {len(shapes)}")
        self.name = pin.name
        self.direction = DIRECTIONS[pin.direction]
        self.layer, xlo, ylo, xhi, yhi = shapes[0]
        vertical = edge in ("west", "east")
        self.position = (ylo + yhi) / 2 if vertical else (xlo + xhi) / 2
        self.width = (yhi - ylo) if vertical else (xhi - xlo)
        self.depth = (xhi - xlo) if vertical else (yhi - ylo)
        match = BIT.match(pin.name)
        self.base, self.bit = (match.group(1), int(match.group(2))) if match else (pin.name, None)


def continues(group, pin):
    last = group[-1]
    if pin.base != last.base or pin.bit is None or last.bit is None or pin.direction != last.direction:
        return False
    step = pin.bit - last.bit
    if len(group) == 1:
        return step in (1, -1)
    return step == group[1].bit - group[0].bit


def groups_along(pins):
    groups = []
    for pin in sorted(pins, key=lambda pin: (pin.position, pin.name)):
        if groups and continues(groups[-1], pin):
            groups[-1].append(pin)
        else:
            groups.append([pin])
    return groups


def layer_text(group):
    layers = [pin.layer for pin in group]
    kinds = sorted(set(layers))
    if len(kinds) == 1:
        return kinds[0]
    if len(kinds) == 2 and all(a != b for a, b in zip(layers, layers[1:])):
        return f"{layers[0]} and {layers[1]} alternating, from {layers[0]}"
    return ", ".join(f"{layer} ({layers.count(layer)})" for layer in kinds)


def spacing_text(group):
    # Pins of one layer are the ones that compete for tracks, so the spacing is taken per layer.
    steps = set()
    for layer in {pin.layer for pin in group}:
        places = [pin.position for pin in group if pin.layer == layer]
        steps.update(b - a for a, b in zip(places, places[1:]))
    if not steps:
        return ""
    low, high = min(steps), max(steps)
    return number(low) if low == high else f"{number(low)} to {number(high)}"


def name_text(group):
    if len(group) == 1:
        return f"``{group[0].name}``"
    return f"``{group[0].name}`` to ``[{group[-1].bit}]``"


# Output

def edge_table(edge, pins, title):
    across = "y" if edge in ("west", "east") else "x"
    lines = [
        f".. list-table:: {title}",
        "   :header-rows: 1",
        "   :widths: 40 8 26 10 10 12",
        "",
        f"   * - Pins, from the {'south' if across == 'y' else 'west'}",
        "     - Dir",
        "     - Layer",
        f"     - From {across} (um)",
        f"     - To {across} (um)",
        "     - Spacing (um)",
    ]
    for group in groups_along(pins):
        lines += [
            f"   * - {name_text(group)}",
            f"     - {group[0].direction}",
            f"     - {layer_text(group)}",
            f"     - {number(group[0].position)}",
            f"     - {number(group[-1].position)}" if len(group) > 1 else "     -",
            f"     - {spacing_text(group)}" if len(group) > 1 else "     -",
        ]
    return lines


def shape_table(placed):
    sizes = sorted({(pin.layer, pin.width, pin.depth) for pins in placed.values() for pin in pins})
    lines = [
        ".. list-table:: Pin shapes",
        "   :header-rows: 1",
        "",
        "   * - Layer",
        "     - Along the edge (um)",
        "     - Into the die (um)",
        "     - Pins",
    ]
    for layer, width, depth in sizes:
        count = sum(1 for pins in placed.values() for pin in pins if (pin.layer, pin.width, pin.depth) == (layer, width, depth))
        lines += [f"   * - {layer}", f"     - {number(width)}", f"     - {number(depth)}", f"     - {count}"]
    return lines


def supply_table(design):
    # A strap that spans the die is fed at both ends. Shorter straps are listed apart, and the
    # squares at the strap ends are left out.
    west, east = design.die[0], design.die[2]
    lines = [
        ".. list-table:: Supply pins",
        "   :header-rows: 1",
        "",
        "   * - Net",
        "     - Layer",
        "     - Straps across the die",
        "     - Strap width (um)",
        "     - Lowest and highest centre, y (um)",
        "     - Feed points",
        "     - Shorter straps, centre y (um)",
    ]
    for name in sorted(name for name, pin in design.pins.items() if is_supply(pin)):
        shapes = absolute_shapes(design.pins[name])
        full = sorted(shape for shape in shapes if shape[1] == west and shape[3] == east)
        short = sorted(shape for shape in shapes if shape not in full and shape[3] - shape[1] > shape[4] - shape[2])
        if not full:
            raise DefError(f"supply pin {name}: no strap spans the die")
        centres = [(shape[2] + shape[4]) / 2 for shape in full]
        layers = sorted({shape[0] for shape in full})
        widths = sorted({shape[4] - shape[2] for shape in full})
        short_centres = sorted({(shape[2] + shape[4]) / 2 for shape in short})
        lines += [
            f"   * - {name}",
            f"     - {', '.join(layers)}",
            f"     - {len(full)}",
            f"     - {', '.join(number(width) for width in widths)}",
            f"     - {number(centres[0])} and {number(centres[-1])}",
            f"     - {2 * len(full)}",
            f"     - {len(short)}: {', '.join(number(centre) for centre in short_centres)}" if short else "     - none",
        ]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="routed DEF of the first outline")
    parser.add_argument("narrow", help="routed DEF of the narrow outline")
    parser.add_argument("--pins", type=pathlib.Path, required=True, help="reStructuredText file for the signal pins")
    parser.add_argument("--supplies", type=pathlib.Path, required=True, help="reStructuredText file for the supply pins")
    arguments = parser.parse_args()

    # One table serves both outlines only where the pin comparison passes.
    compare = pathlib.Path(__file__).with_name("compare_pins.py")
    result = subprocess.run([sys.executable, str(compare), arguments.first, arguments.narrow],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr, end="")
        sys.exit("pin_table: the pin comparison of the two outlines fails, no table written")

    try:
        first = read_def(arguments.first)
        narrow = read_def(arguments.narrow)
    except DefError as error:
        sys.exit(f"pin_table: {error}")

    placed = {edge: [] for edge in EDGE_ORDER}
    try:
        for pin in first.pins.values():
            if is_supply(pin):
                continue
            edge = edge_of(pin, first.die)
            if edge not in placed:
                raise DefError(f"pin {pin.name}: {edge}")
            placed[edge].append(Placed(pin, edge))
    except DefError as error:
        sys.exit(f"pin_table: {error}")

    first_east = number(first.die[2])
    narrow_east = number(narrow.die[2])
    titles = {
        "west": f"West edge, {len(placed['west'])} pins at x = 0",
        "east": f"East edge, {len(placed['east'])} pins at x = {first_east} (first) and {narrow_east} (narrow)",
        "south": f"South edge, {len(placed['south'])} pins at y = 0",
        "north": f"North edge, {len(placed['north'])} pins at y = {number(first.die[3])}",
    }
    header = [
        f".. Generated by scripts/pin_table.py from {arguments.first} and {arguments.narrow}; do not edit.",
        "",
    ]
    lines = list(header)
    for edge in EDGE_ORDER:
        lines += edge_table(edge, placed[edge], titles[edge]) + [""]
    lines += shape_table(placed)
    try:
        supplies = header + supply_table(first)
    except DefError as error:
        sys.exit(f"pin_table: {error}")
    arguments.pins.write_text("\n".join(lines) + "\n")
    arguments.supplies.write_text("\n".join(supplies) + "\n")
    print(f"pin_table: {sum(len(pins) for pins in placed.values())} signal pins in "
          f"{sum(len(groups_along(pins)) for pins in placed.values())} rows, written to {arguments.pins}, "
          f"supply pins to {arguments.supplies}")


if __name__ == "__main__":
    main()

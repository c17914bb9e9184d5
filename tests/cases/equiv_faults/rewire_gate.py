#!/usr/bin/env python3
"""Faulty copy of a flat netlist: each listed pin of a victim instance is tied to the net on the
same pin of a donor instance.

usage: rewire_gate.py FAULTS NETLIST OUT

FAULTS holds lines "victim pin donor" ('#' starts a comment). Instance names are given without the
netlist's escape. The script fails unless every victim and donor is found once, with the pin.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")


def read_faults(path):
    faults = []
    for line in open(path):
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        if len(line) != 3:
            raise SystemExit(f"rewire_gate: bad line in {path}: {' '.join(line)}")
        faults.append(tuple(line))
    if not faults:
        raise SystemExit(f"rewire_gate: {path} lists no fault")
    return faults


def statements(lines):
    """Yields (first line index, last line index) of each instance statement."""
    start = None
    for index, line in enumerate(lines):
        if start is None and INSTANCE.match(line) and not line.lstrip().startswith(("module", "input", "output", "wire")):
            start = index
        if start is not None and line.rstrip().endswith(");"):
            yield start, index
            start = None


def main():
    faults_path, netlist_path, out_path = sys.argv[1:4]
    faults = read_faults(faults_path)
    lines = open(netlist_path).read().split("\n")
    spans = {}
    for first, last in statements(lines):
        name = INSTANCE.match(lines[first]).group(2).lstrip("\\")
        spans.setdefault(name, []).append((first, last))

    def pin_of(name, pin):
        found = spans.get(name, [])
        if len(found) != 1:
            raise SystemExit(f"rewire_gate: instance {name} found {len(found)} times")
        first, last = found[0]
        text = "\n".join(lines[first:last + 1])
        match = re.search(r"\." + pin + r"\((\\\S+ |[^()]+)\)", text)
        if not match:
            raise SystemExit(f"rewire_gate: instance {name} has no pin {pin}")
        return first, last, match

    for victim, pin, donor in faults:
        net = pin_of(donor, pin)[2].group(1)
        first, last, match = pin_of(victim, pin)
        if match.group(1).strip() == net.strip():
            raise SystemExit(f"rewire_gate: {victim}/{pin} already reads {net.strip()}")
        text = "\n".join(lines[first:last + 1])
        text = text[:match.start(1)] + net + text[match.end(1):]
        lines[first:last + 1] = text.split("\n")
        print(f"rewire_gate: {victim}/{pin} now reads {net.strip()} (was {match.group(1).strip()})")
    open(out_path, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Compares two tables of scripts/clock_heads.tcl, the tree stage's estimates and the routed
layout's extraction: the spread of each arrival over the heads in each table, and the error of the
estimate (routed less estimated) head by head. Heads with more than two sinks count as register
heads; the others drive macro clock pins.

usage: clock_heads_summary.py ESTIMATED ROUTED
"""

import statistics
import sys

COLUMNS = ("head_in", "group_in", "group_out", "latest")


def read(path):
    heads = {}
    for line in open(path):
        if line.startswith("#") or line.startswith("head "):
            continue
        fields = line.split()
        if len(fields) != 9:
            raise SystemExit(f"clock_heads_summary: {path}: cannot read: {line.strip()}")
        heads[fields[0]] = {"tap": fields[3], "sinks": int(fields[8]),
                            **{name: float(value) for name, value in zip(COLUMNS, fields[4:8])}}
    if not heads:
        raise SystemExit(f"clock_heads_summary: {path} holds no head")
    return heads


def main():
    estimated, routed = read(sys.argv[1]), read(sys.argv[2])
    if set(estimated) != set(routed):
        raise SystemExit("clock_heads_summary: the two tables name different heads")
    for kind, chosen in (("register heads", lambda h: routed[h]["sinks"] > 2),
                         ("macro heads", lambda h: routed[h]["sinks"] <= 2)):
        names = sorted(h for h in routed if chosen(h))
        print(f"{kind}: {len(names)}")
        print(f"  {'arrival':10s} {'estimated':>15s} {'routed':>15s} {'error mean':>10s} {'sd':>6s} {'error range':>15s}")
        for column in COLUMNS:
            est = [estimated[h][column] for h in names]
            rou = [routed[h][column] for h in names]
            err = [r - e for r, e in zip(rou, est)]
            print(f"  {column:10s} {min(est):7.3f}-{max(est):.3f} {min(rou):7.3f}-{max(rou):.3f} "
                  f"{statistics.mean(err):10.3f} {statistics.pstdev(err):6.3f} {min(err):7.3f}..{max(err):.3f}")
        below = [(routed[h]["latest"] - routed[h]["head_in"]) - (estimated[h]["latest"] - estimated[h]["head_in"])
                 for h in names]
        print(f"  error from the head's input to its latest sink: sd {statistics.pstdev(below):.3f}, "
              f"range {min(below):.3f}..{max(below):.3f}")
    taps = {}
    for head, entry in routed.items():
        taps.setdefault(entry["tap"], []).append(head)
    print("taps: heads, head input arrival estimated and routed (first head of each tap)")
    for tap in sorted(taps):
        head = sorted(taps[tap])[0]
        print(f"  {tap:18s} {len(taps[tap]):3d} {estimated[head]['head_in']:7.3f} {routed[head]['head_in']:7.3f}")


if __name__ == "__main__":
    main()

"""Worst slack of the delivered views against sign-off's own figures.

usage: views_timing.py TABLES REPORT

TABLES holds one table a mode and corner from scripts/views_timing.tcl; REPORT is the report.json
of the sign-off run of the same layout. Every mode and corner must have its table and both of
sign-off's figures, and each slack of the views must lie within 2 ps of sign-off's. Exits 1 on any
failure, with a line for each.
"""

import json
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
MARGIN_NS = 0.002
HEADER = "# views_timing mode corner setup_ns hold_ns"


def read_table(path, mode, corner):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) != 2 or lines[0] != HEADER:
        raise ValueError(f"{path}: not a views_timing table")
    match = re.fullmatch(r"(\S+) (\S+) (-?\d+\.\d+) (-?\d+\.\d+)", lines[1])
    if not match or match.group(1) != mode or match.group(2) != corner:
        raise ValueError(f"{path}: line '{lines[1]}' is not understood")
    return float(match.group(3)), float(match.group(4))


def main():
    tables, report_path = sys.argv[1:3]
    with open(report_path) as handle:
        figures = json.load(handle)["figures"]
    failures = []
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(tables, f"{mode}_{corner}.txt")
            try:
                views = read_table(path, mode, corner)
            except (OSError, ValueError) as error:
                failures.append(f"FAIL {mode} {corner}: {error}")
                continue
            for check, value in zip(("setup", "hold"), views):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if not isinstance(figures.get(key), (int, float)):
                    failures.append(f"FAIL {mode} {corner} {check}: sign-off's report has no {key}")
                    continue
                difference = value - figures[key]
                rows.append(f"{mode:6s} {corner:14s} {check:5s} {value:9.4f} {figures[key]:9.4f} {difference * 1000:+7.1f}")
                if abs(difference) > MARGIN_NS:
                    failures.append(f"FAIL {mode} {corner} {check}: views {value:.4f} ns, sign-off "
                                    f"{figures[key]:.4f} ns, {difference * 1000:+.1f} ps off")
    print("mode   corner         check     views  sign-off  diff_ps")
    print("\n".join(rows))
    print("\n".join(failures))
    if failures:
        print(f"views_timing: FAIL, {len(failures)} failures")
        return 1
    print(f"views_timing: PASS, {len(rows)} slacks within {MARGIN_NS * 1000:.0f} ps of sign-off's")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Power of a sign-off run by group of instances, and the macros' clock-pin share."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
OTHER_GROUPS = ("clock gates", "other loads on clock nets", "flops", "macros", "other logic")


def fail(message):
    sys.exit(f"power_groups: {message}")


def read_tree(path):
    """Instance name to (clock, kind) from the clock tree report's list of tree cells."""
    lines = Path(path).read_text().splitlines()
    if not lines or not re.fullmatch(r"end \d+ cells", lines[-1]):
        fail(f"{path} is cut short")
    tree = {}
    for line in lines[1:-1]:
        fields = line.split()
        if len(fields) != 4:
            fail(f"{path}: unparsed line {line!r}")
        clock, kind, _, instance = fields
        tree[instance.replace("\\", "")] = (clock, kind)
    if len(tree) != int(lines[-1].split()[1]):
        fail(f"{path}: {len(tree)} cells listed, {lines[-1]}")
    return tree


def liberty_functions(path):
    """Cells with a flip-flop or latch, and the integrated clock gates, of a Liberty file."""
    sequential = set()
    gates = set()
    cell = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            cell = found.group(1)
        elif cell and re.match(r"\s*(ff|latch)\s*\(", line):
            sequential.add(cell)
        elif cell and "clock_gating_integrated_cell" in line:
            gates.add(cell)
    if not sequential:
        fail(f"no sequential cell in {path}")
    return sequential - gates, gates


def macro_clock_pins(path):
    """Cell name and, for each clock pin, the greatest rise and fall energy of its internal power."""
    text = Path(path).read_text()
    cell = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text).group(1)
    pins = {}
    for found in re.finditer(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{", text):
        depth = 1
        at = found.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[at], 0)
            at += 1
        body = text[found.end():at]
        if not re.search(r"\bclock\s*:\s*true", body):
            continue
        energy = {}
        for edge in ("rise_power", "fall_power"):
            values = [float(value) for value in
                      re.findall(rf'{edge}\s*\([^)]*\)\s*\{{\s*values\s*\(\s*"([^"]+)"', body)]
            if not values:
                fail(f"{path}: clock pin {found.group(1)} has no {edge}")
            energy[edge] = max(values)
        pins[found.group(1)] = energy
    if not pins:
        fail(f"no clock pin with internal power in {path}")
    return cell, pins


def clock_period(sdc, clock):
    for line in Path(sdc).read_text().splitlines():
        found = re.search(rf"create_clock\s+-name\s+{clock}\s+-period\s+([0-9.]+)", line)
        if found:
            return float(found.group(1))
    fail(f"no period of {clock} in {sdc}")


def activity(path):
    """Toggle rate and probability of one of every pin of the workload."""
    rates = {}
    pattern = re.compile(r'set "::\w+::activity\((.+)\)" \{(\S+) (\S+)\}')
    for line in Path(path).read_text().splitlines():
        found = pattern.fullmatch(line)
        if found:
            rates[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    return rates


def table(title, header, rows):
    """Text columns flush left, numbers flush right."""
    columns = range(len(header))
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in columns]
    numeric = [all(re.fullmatch(r"[-+]?[0-9.]+%?|-|", str(row[column])) for row in rows) for column in columns]

    def line(row):
        return "  ".join(f"{row[column]:>{widths[column]}}" if numeric[column] else f"{row[column]:<{widths[column]}}"
                         for column in columns).rstrip()
    return "\n".join([title, line(header)] + [line(row) for row in rows])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of a sign-off run")
    parser.add_argument("--tree", required=True, help="tree_cells.txt of the clock tree report")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty of the power corner")
    parser.add_argument("--macro-lib", action="append", required=True, help="Liberty of a macro")
    parser.add_argument("--sdc", required=True, help="functional constraints, for the core_clk period")
    arguments = parser.parse_args()

    run = Path(arguments.run)
    figures = json.loads((run / "report.json").read_text())["figures"]
    tree = read_tree(arguments.tree)
    flops, gates = liberty_functions(arguments.liberty)
    macros = dict(macro_clock_pins(path) for path in arguments.macro_lib)

    # Sums by group
    tree_groups = [f"clock tree, {clock}" for clock in sorted({clock for clock, _ in tree.values()})]
    groups = tree_groups + list(OTHER_GROUPS)
    sums = {group: [0.0] * len(COLUMNS) + [0] for group in groups}
    macro_rows = {}
    with open(run / "power" / "instances.tsv", newline="") as channel:
        for row in csv.DictReader(channel, delimiter="\t"):
            name = row["instance"]
            cell = row["cell"]
            clock, kind = tree.get(name, (None, None))
            if kind in ("buffer", "inverter", "other"):
                group = f"clock tree, {clock}"
            elif kind == "gate" or cell in gates:
                group = "clock gates"
            elif kind == "load":
                group = "other loads on clock nets"
            elif cell in macros:
                group = "macros"
                macro_rows[name] = row
            elif cell in flops:
                group = "flops"
            else:
                group = "other logic"
            for column, field in enumerate(COLUMNS):
                sums[group][column] += float(row[field]) * 1e3
            sums[group][-1] += 1
    if not macro_rows:
        fail("no macro in instances.tsv")

    rows = [[group, sums[group][-1]] + [f"{value:.4f}" for value in sums[group][:-1]] for group in groups]
    totals = [sum(sums[group][column] for group in groups) for column in range(len(COLUMNS))]
    rows.append(["all", sum(sums[group][-1] for group in groups)] + [f"{value:.4f}" for value in totals])
    print(table(f"Power by group, {run.name} (mW)", ["group", "instances", "internal", "switching", "leakage",
                                                       "total"], rows))

    # Sign-off's groups against the sums that give them
    def total(*groups):
        return sum(sums[group][COLUMNS.index("total_w")] for group in groups)

    pairs = [
        ("clock_power_mw", "clock trees, gates and other loads on clock nets",
         total(*tree_groups, "clock gates", "other loads on clock nets")),
        ("sequential_power_mw", "flops", total("flops")),
        ("combinational_power_mw", "other logic", total("other logic")),
        ("macro_power_mw", "macros", total("macros")),
        ("internal_power_mw", "internal, all instances", totals[0]),
        ("switching_power_mw", "switching, all instances", totals[1]),
        ("leakage_power_mw", "leakage, all instances", totals[2]),
        ("power_mw", "total, all instances", totals[3]),
    ]
    rows = [[key, f"{figures[key]:.4f}", name, f"{value:.4f}", f"{figures[key] - value:+.4f}"]
            for key, name, value in pairs]
    print()
    print(table("Sign-off's figures against the sums (mW)", ["figure", "sign-off", "sum of", "sum", "difference"],
                rows))

    # Clock pins of the macros
    period = clock_period(arguments.sdc, "core_clk")
    rates = activity(run / "activity" / "activity.tcl") if (run / "activity" / "activity.tcl").exists() else {}
    rows = []
    ungated = gated = internal = 0.0
    for name in sorted(macro_rows):
        cell = macro_rows[name]["cell"]
        instance_internal = float(macro_rows[name]["internal_w"]) * 1e3
        pin_powers = []
        shares = []
        for pin, energy in sorted(macros[cell].items()):
            # Energy in pJ per edge, both edges every period
            power = (energy["rise_power"] + energy["fall_power"]) / period
            port = pin[len("clk"):]
            select = rates.get(f"{name.replace('/', '.')}.csb{port}")
            share = 1 - select[1] if select else None
            pin_powers.append(power)
            shares.append(share)
            ungated += power
            if share is not None:
                gated += power * share
        internal += instance_internal
        rows.append([name, f"{sum(pin_powers):.4f}", f"{instance_internal:.4f}",
                     " / ".join("-" if share is None else f"{100 * share:.1f}%" for share in shares),
                     "-" if None in shares else f"{sum(p * s for p, s in zip(pin_powers, shares)):.4f}"])
    rows.append(["all", f"{ungated:.4f}", f"{internal:.4f}", "", f"{gated:.4f}" if rates else "-"])
    print()
    print(table(f"Macro clock pins at a core_clk period of {period} ns (mW)",
                ["macro", "clock pins, ungated", "instance internal", "accessed, port 0 / 1", "clock pins, gated"],
                rows))
    macro_total = total("macros")
    print(f"\nclock pins take {100 * ungated / macro_total:.1f}% of the macros' instance power "
          f"({ungated:.3f} of {macro_total:.3f} mW), {100 * ungated / figures['macro_power_mw']:.1f}% of "
          f"macro_power_mw and {100 * ungated / figures['power_mw']:.1f}% of power_mw")
    if rates:
        print(f"gated by port access they would take {gated:.3f} mW, {ungated - gated:.3f} mW less")
    else:
        print("the run has no workload activity, so the gated figure is not estimated")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Free registers by load enable, and what clock gates on them and on the SRAM ports would save."""

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

from power_groups import activity, clock_period, macro_clock_pins, table

# Survey rule
GROUP_FLOPS = 16
ENABLE_SHARE = 0.5
REPORTED_FLOPS = 8
UNGROUPED_ROWS = 12

# A cone stops growing at this many inputs, and the nets that depend on Q are followed this many
# levels forward from it, so that a counter's carry is not taken for an independent input.
CONE_INPUTS = 14
Q_LEVELS = 6
BOUND_INPUTS = 8

# Every sink hangs from a head, a group inverter and a leaf inverter, and a new gate takes the
# place of the head. The leaves are built to about 0.1 ns at tt, where a clock pin's energy is
# within 1% of its value at the worst leaf slew.
GATED_STAGES = 3
CLOCK_SLEW_NS = 0.1


def fail(message):
    sys.exit(f"register_survey: {message}")


# Liberty

def interpolate(points, values, x):
    if x <= points[0]:
        return values[0]
    for left, right, low, high in zip(points, points[1:], values, values[1:]):
        if x <= right:
            return low + (high - low) * (x - left) / (right - left)
    return values[-1]


def read_liberty(path):
    """Per cell: input and output pins, output functions, kind, and each input pin's internal
    energy per rise and fall at CLOCK_SLEW_NS (pJ)."""
    cells = {}
    voltage = None
    stack = []
    cell = pin = points = None
    for line in Path(path).read_text().splitlines():
        opened = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
        if opened:
            kind, name = opened.group(1), opened.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                cell = cells[name] = {"inputs": set(), "outputs": set(), "functions": {}, "kind": "logic",
                                      "energy": defaultdict(dict), "capacitance": {}}
            elif kind == "pin":
                pin = name
            elif kind in ("ff", "latch", "statetable") and cell["kind"] == "logic":
                cell["kind"] = "sequential"
            continue
        stack.extend("?" * line.count("{"))
        del stack[len(stack) - line.count("}"):]
        attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if attribute:
            key, value = attribute.groups()
            if key == "nom_voltage":
                voltage = float(value)
            elif cell is None:
                continue
            elif key == "clock_gating_integrated_cell":
                cell["kind"] = "gate"
            elif key == "direction" and stack[-1] == "pin":
                cell["inputs" if value == "input" else "outputs"].add(pin)
            elif key == "function" and stack[-1] == "pin":
                cell["functions"][pin] = value
            elif key == "capacitance" and stack[-1] == "pin":
                cell["capacitance"][pin] = float(value)
        table_line = re.match(r'\s*(index_1|values)\s*\(\s*"([^"]*)"\s*\)\s*;', line)
        if table_line and stack[-2:-1] == ["internal_power"] and stack[-1] in ("rise_power", "fall_power"):
            numbers = [float(value) for value in table_line.group(2).split(",")]
            if table_line.group(1) == "index_1":
                points = numbers
            elif stack[-1] not in cell["energy"][pin]:
                cell["energy"][pin][stack[-1]] = interpolate(points, numbers, CLOCK_SLEW_NS)
    if not cells or voltage is None:
        fail(f"no cells or no nominal voltage in {path}")
    operators = {"!": "~", "*": "&", "+": "|"}
    for cell in cells.values():
        if cell["kind"] == "logic":
            cell["compiled"] = {pin: compile("-1" if function.strip() == "1" else re.sub(
                r"[!*+]", lambda found: operators[found.group()], function), pin, "eval")
                for pin, function in cell["functions"].items()}
    return cells, voltage


def cycle_energy(cell, pin):
    energy = cell["energy"].get(pin, {})
    if len(energy) != 2:
        fail(f"no internal power on clock pin {pin}")
    return energy["rise_power"] + energy["fall_power"]


# Netlist

class Netlist:
    def __init__(self, path, cells):
        text = Path(path).read_text()
        self.cells = cells
        self.instances = {}
        for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
            if cell != "module":
                self.instances[name.lstrip("\\")] = (cell, {pin: net.lstrip("\\") for pin, net in
                                                            re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins)})
        if not self.instances:
            fail(f"no instance in {path}")
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            library = cells.get(cell)
            for pin, net in pins.items():
                if library and pin in library["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.fanouts = {}

    def library(self, name):
        return self.cells.get(self.instances[name][0])

    def is_logic(self, name):
        library = self.library(name)
        return library is not None and library["kind"] == "logic" and library["functions"]

    def is_repeater(self, name):
        return self.is_logic(name) and len(self.library(name)["inputs"]) == 1

    def fanout(self, net):
        """Loads of a net, counted through buffers and inverters."""
        if net not in self.fanouts:
            total = 0
            for name, _ in self.loads[net]:
                if name in self.instances and self.is_repeater(name):
                    total += sum(self.fanout(out) for pin, out in self.instances[name][1].items()
                                 if pin in self.library(name)["outputs"])
                else:
                    total += 1
            self.fanouts[net] = total
        return self.fanouts[net]

    def clock_path(self, name, pin):
        """Cells from a clock pin back to its source, and the source: a port or a clock gate."""
        cells = []
        net = self.instances[name][1][pin]
        while net in self.driver:
            driver = self.driver[net][0]
            cells.append(driver)
            if self.library(driver)["kind"] == "gate":
                return cells, "gate"
            if not self.is_repeater(driver):
                fail(f"clock of {name} passes {driver}, which is neither a buffer nor a gate")
            net = next(net for pin, net in self.instances[driver][1].items()
                       if pin in self.library(driver)["inputs"])
        return cells, net

    def forward(self, net):
        """Nets that depend on a net within Q_LEVELS levels of logic."""
        reached = {net}
        level = [net]
        for _ in range(Q_LEVELS):
            level = [out for source in level for name, _ in self.loads[source] if self.is_logic(name)
                     for pin, out in self.instances[name][1].items() if pin in self.library(name)["outputs"]]
            level = [out for out in level if out not in reached]
            reached.update(level)
        return reached

    def cone(self, data, own):
        """The logic in front of a D pin: a fanout-free cone, widened through buffers and through the
        logic that depends on Q, and the nets at its edge."""
        dependent = self.forward(own)
        edge = []
        seen = set()
        queue = [data]
        while queue:
            net = queue.pop(0)
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net, (None,))[0]
            if driver and self.is_logic(driver) and (
                    self.is_repeater(driver) or net == data or net in dependent or self.fanout(net) == 1):
                inputs = [self.instances[driver][1][pin] for pin in sorted(self.library(driver)["inputs"])]
                fresh = [source for source in inputs if source not in seen]
                if self.is_repeater(driver) or len(edge) + len(queue) + len(fresh) <= CONE_INPUTS:
                    queue.extend(fresh)
                    continue
            edge.append(net)
        return edge

    def evaluate(self, data, edge):
        """Truth table of a net over the edge nets, one bit per assignment."""
        size = 1 << len(edge)
        full = (1 << size) - 1
        values = {net: variable(index, size) for index, net in enumerate(edge)}

        def value(net):
            if net not in values:
                driver, pin = self.driver[net]
                library = self.library(driver)
                inputs = {pin: value(self.instances[driver][1][pin]) for pin in library["inputs"]}
                values[net] = eval(library["compiled"][pin], {}, inputs) & full
            return values[net]
        return value(data), size, full


# Truth tables

def variable(index, size):
    block = 1 << index
    pattern = ((1 << block) - 1) << block
    word = 0
    for start in range(0, size, 2 * block):
        word |= pattern << start
    return word


def cofactors(function, index, size, full):
    block = 1 << index
    mask = variable(index, size)
    low = function & ~mask & full
    high = function & mask
    return (low | low << block) & full, (high | high >> block) & full


def prime_cover(ones, width):
    """A cover of a function's minterms by prime implicants, each a (value, care) pair of masks."""
    terms = {(minterm, (1 << width) - 1) for minterm in ones}
    primes = set()
    while terms:
        merged = set()
        used = set()
        for first in terms:
            for second in terms:
                difference = first[0] ^ second[0]
                if first[1] == second[1] and difference and not difference & (difference - 1):
                    merged.add((first[0] & ~difference, first[1] & ~difference))
                    used.update((first, second))
        primes |= terms - used
        terms = merged
    cover = []
    left = set(ones)
    while left:
        best = max(sorted(primes), key=lambda prime: sum(minterm & prime[1] == prime[0] for minterm in left))
        cover.append(best)
        left = {minterm for minterm in left if minterm & best[1] != best[0]}
    return cover


def load_enable(netlist, flop):
    """The single nets whose one value makes a flop keep Q, each as (net, value when loading), and a
    cover of its load condition by products of such literals (None where it has too many inputs)."""
    pins = netlist.instances[flop][1]
    edge = netlist.cone(pins["D"], pins["Q"])
    if pins["Q"] not in edge:
        return [], [[]]
    data, size, full = netlist.evaluate(pins["D"], edge)
    own = edge.index(pins["Q"])
    keep_low, keep_high = cofactors(data, own, size, full)
    loads = (keep_low | ~keep_high) & full
    if loads == full:
        return [], [[]]
    literals = []
    support = []
    for index, net in enumerate(edge):
        if index == own:
            continue
        low, high = cofactors(loads, index, size, full)
        if low != high:
            support.append(index)
        if loads and not low:
            literals.append((net, True))
        elif loads and not high:
            literals.append((net, False))
    cover = None
    if len(support) <= BOUND_INPUTS:
        ones = [minterm for minterm in range(1 << len(support))
                if loads >> sum(1 << support[bit] for bit in range(len(support)) if minterm >> bit & 1) & 1]
        cover = [[(edge[support[bit]], bool(value >> bit & 1)) for bit in range(len(support)) if care >> bit & 1]
                 for value, care in prime_cover(ones, len(support))]
    return literals, cover


# RTL

TOKEN = re.compile(r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|"
                   r"(?P<number>\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)|"
                   r"(?P<word>[A-Za-z_$][\w$]*(?:::\w+)?)|(?P<symbol><=|>=|==|!=|&&|\|\||<<|>>|\S)", re.S)


class Module:
    """Nonblocking assignments of a module's always_ff blocks, each with the conditions above it."""

    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.tokens = []
        line = 1
        for found in TOKEN.finditer(self.text):
            if found.lastgroup not in ("space", "comment"):
                self.tokens.append((found.group(), line, found.start(), found.end()))
            line += found.group().count("\n")
        words = [token[0] for token in self.tokens]
        if "module" not in words:
            fail(f"no module in {path}")
        self.name = words[words.index("module") + 1]
        self.arrays = set(re.findall(r"^\s*logic\b[^;=]*?\b(\w+)\s*\[[^\]]+\]\s*;", self.text, re.M))
        self.loop_variables = set()
        self.assignments = defaultdict(list)
        at = 0
        while at < len(self.tokens):
            if self.tokens[at][0] == "always_ff":
                end = self.closing(at + 2)
                self.resets = {f"!{name}" for name in re.findall(r"negedge\s+(\w+)", self.source(at + 2, end))}
                at = self.statement(end + 1, [])
            else:
                at += 1

    def source(self, first, last):
        return " ".join(self.text[self.tokens[first][2]:self.tokens[last][3]].split())

    def closing(self, at):
        depth = 0
        for index in range(at, len(self.tokens)):
            depth += {"(": 1, ")": -1}.get(self.tokens[index][0], 0)
            if depth == 0:
                return index
        fail(f"{self.path}:{self.tokens[at][1]}: unbalanced parenthesis")

    def statement(self, at, conditions):
        word, line = self.tokens[at][:2]
        if word in ("unique", "priority"):
            return self.statement(at + 1, conditions)
        if word == "begin":
            at += 3 if self.tokens[at + 1][0] == ":" else 1
            while self.tokens[at][0] != "end":
                at = self.statement(at, conditions)
            return at + (3 if at + 1 < len(self.tokens) and self.tokens[at + 1][0] == ":" else 1)
        if word == "if":
            end = self.closing(at + 1)
            condition = self.source(at + 2, end - 1)
            if condition in self.resets:
                at = self.statement(end + 1, conditions + [None])
                return self.statement(at + 1, conditions) if self.tokens[at][0] == "else" else at
            at = self.statement(end + 1, conditions + [(condition, True, line)])
            if self.tokens[at][0] == "else":
                at = self.statement(at + 1, conditions + [(condition, False, line)])
            return at
        if word == "for":
            end = self.closing(at + 1)
            self.loop_variables.update(re.findall(r"^\s*(?:int|integer|genvar)?\s*(\w+)\s*=",
                                                  self.source(at + 2, end - 1)))
            return self.statement(end + 1, conditions)
        if word in ("case", "casez", "casex"):
            end = self.closing(at + 1)
            subject = self.source(at + 2, end - 1)
            at = end + 1
            labels = []
            while self.tokens[at][0] != "endcase":
                colon = next(index for index in range(at, len(self.tokens)) if self.tokens[index][0] == ":")
                label = self.source(at, colon - 1)
                if label == "default":
                    branch = [(f"{subject} == {other}", False, self.tokens[at][1]) for other in labels]
                else:
                    labels.append(label)
                    branch = [(f"{subject} == {label}", True, self.tokens[at][1])]
                at = self.statement(colon + 1, conditions + branch)
            return at + 1
        end = next(index for index in range(at, len(self.tokens)) if self.tokens[index][0] == ";")
        arrow = next((index for index in range(at, end) if self.tokens[index][0] == "<="), None)
        if arrow is not None and None not in conditions:
            target = self.source(at, arrow - 1)
            value = self.source(arrow + 1, end - 1)
            for name, index in re.findall(r"(\w+)\s*((?:\[[^\]]*\])*)", target.strip("{}")):
                self.assignments[name].append((line, index, conditions, value))
        return end + 1

    def copy_of(self, expression):
        """A single-bit register loaded with an expression in every cycle."""
        for name, assignments in self.assignments.items():
            if len(assignments) == 1 and assignments[0][1:] == ("", [], expression):
                return name
        return None

    def children(self, modules):
        """Instance names of the modules that this one instantiates."""
        found = {}
        words = [token[0] for token in self.tokens]
        for at, word in enumerate(words[:-2]):
            if word in modules:
                name = self.closing(at + 2) + 1 if words[at + 1] == "#" else at + 1
                if re.fullmatch(r"\w+", words[name]) and words[name + 1] == "(":
                    found[words[name]] = modules[word]
        return found

    def load_condition(self, register, element):
        """The condition under which a register, or one element of an array, is assigned: an
        expression and its lines, or None when some assignment has no condition."""
        terms = []
        for line, index, conditions, _ in self.assignments.get(register, []):
            selector = re.match(r"\[([^\]]*)\]", index)
            if register in self.arrays and element is not None and selector:
                selector = selector.group(1).strip()
                if selector.isdigit():
                    if int(selector) != element:
                        continue
                elif selector in self.loop_variables:
                    conditions = [(re.sub(rf"\b{selector}\b", str(element), text), polarity, at)
                                  for text, polarity, at in conditions]
                else:
                    conditions = conditions + [(f"{selector} == {element}", True, line)]
            if not conditions:
                return None
            terms.append(conditions)
        if not terms:
            return "", []
        first_lines = {}
        for term in terms:
            for text, _, line in term:
                first_lines[text] = min(line, first_lines.get(text, line))
        atoms = sorted(first_lines.items(), key=lambda atom: atom[1])
        names = [text for text, _ in atoms]
        if len(atoms) > BOUND_INPUTS:
            # Too many conditions to simplify, so each assignment's own conditions are given.
            products = [[text if polarity else negate(text) for text, polarity, _ in term] for term in terms]
            lines = {line for term in terms for _, _, line in term}
        else:
            ones = [value for value in range(1 << len(atoms))
                    if any(all(bool(value >> names.index(text) & 1) == polarity for text, polarity, _ in term)
                           for term in terms)]
            products = []
            lines = set()
            for value, care in prime_cover(ones, len(atoms)):
                products.append([])
                for bit, (text, line) in enumerate(atoms):
                    if care >> bit & 1:
                        products[-1].append(text if value >> bit & 1 else negate(text))
                        lines.add(line)
        if [] in products:
            return None
        products = [" && ".join(f"({text})" if "||" in text or "?" in text else text for text in literals)
                    for literals in products]
        expression = " || ".join(f"({product})" if "&&" in product and len(products) > 1 else product
                                 for product in products)
        return expression, sorted(lines)


def negate(text):
    if re.fullmatch(r"!\w+", text):
        return text[1:]
    if re.fullmatch(r"[\w.]+", text):
        return f"!{text}"
    return f"!({text})"


def hierarchy(modules, top):
    """Module of every instance path below the top."""
    by_name = {module.name: module for module in modules}
    if top not in by_name:
        fail(f"no module {top} in the RTL")
    paths = {"": by_name[top]}
    pending = [""]
    while pending:
        path = pending.pop()
        for name, module in paths[path].children(by_name).items():
            child = f"{path}/{name}" if path else name
            paths[child] = module
            pending.append(child)
    return paths


def register_of(flop):
    """Instance path, register label and array element of a flop named after its RTL register."""
    base = flop.split("$")[0]
    path, _, leaf = base.rpartition("/")
    found = re.fullmatch(r"(\w+)((?:\[\d+\])*)", leaf)
    if not found:
        return path, leaf, leaf, None
    indices = re.findall(r"\d+", found.group(2))
    label = found.group(1) + "".join(f"[{index}]" for index in indices[:-1])
    return path, label, found.group(1), int(indices[0]) if len(indices) > 1 else None


# Activity

def probability(netlist, rates, net):
    """Share of the workload in which a net is high, read at its driver or any load."""
    pins = [netlist.driver[net]] if net in netlist.driver else []
    pins += netlist.loads.get(net, [])
    for name, pin in pins:
        key = f"{name.replace('/', '.')}.{pin}"
        if key in rates:
            return rates[key][1]
    if net in rates:
        return rates[net][1]
    fail(f"no activity for net {net}")


def literal_probability(netlist, rates, literal):
    net, value = literal
    high = probability(netlist, rates, net)
    return high if value else 1 - high


def group_registers(netlist, rates, paths, free):
    """Free flops by register, and registers by load enable: the net that holds it in at least half
    of a register's flops, else its RTL condition, else none."""
    enables = {flop: load_enable(netlist, flop) for flop in free}
    registers = defaultdict(list)
    for flop in free:
        registers[register_of(flop)[:2]].append(flop)

    groups = defaultdict(list)
    for (path, label), members in registers.items():
        _, _, name, element = register_of(members[0])
        module = paths.get(path)
        condition = module.load_condition(name, element) if module else ("", [])
        literals = Counter(literal for flop in members for literal in enables[flop][0])
        shared = [literal for literal, count in literals.items() if 2 * count >= len(members)]
        if shared:
            key = ("net", min(shared, key=lambda literal: literal_probability(netlist, rates, literal)))
        elif condition is not None and condition[0]:
            key = ("rtl", path, condition[0])
        else:
            key = ("none", path, label)
        groups[key].append({"path": path, "label": label, "flops": members, "module": module,
                            "condition": condition})

    # A register whose enable no single net holds joins the group whose RTL enable is the same.
    by_condition = {(entry["path"], entry["condition"][0]): key for key, entries in groups.items()
                    if key[0] == "net" for entry in entries if entry["condition"]}
    for key in [key for key in groups if key[0] == "rtl" and (key[1], key[2]) in by_condition]:
        groups[by_condition[(key[1], key[2])]].extend(groups.pop(key))
    return sorted(groups.items(), key=lambda item: -flop_count(item[1])), enables


def flop_count(entries):
    return sum(len(entry["flops"]) for entry in entries)


def describe(entries):
    """Register names with their flop counts, and their RTL enables with file and lines."""
    names = " ".join(f"{entry['label']}[{len(entry['flops'])}]" for entry in entries)
    conditions = []
    for entry in entries:
        module, condition = entry["module"], entry["condition"]
        if module is None:
            text = "register not in the RTL"
        elif condition is None:
            text = "none in the RTL"
        elif not condition[0]:
            text = "not assigned in an always_ff block"
        else:
            text = f"{module.path}:{','.join(map(str, condition[1]))}: {condition[0]}"
        if text not in conditions:
            conditions.append(text)
    return names, "; ".join(conditions)


def enable_share(key, entries, netlist, rates, enables, register_flops, notes):
    """Share of the workload in which a group's enable is high, and where it was read. A register
    that copies the enable in every cycle gives it a cycle late, where the RTL keeps one. Otherwise
    the net that holds it gives it, or the union of its prime implicants bounds it."""
    expressions = {(entry["path"], entry["condition"][0]) for entry in entries
                   if entry["module"] and entry["condition"]}
    module = entries[0]["module"]
    copy = None
    if len(expressions) == 1 and module:
        path, expression = expressions.pop()
        copy = register_flops.get((path, module.copy_of(expression)))
    if copy:
        high = probability(netlist, rates, netlist.instances[copy][1]["Q"])
        source = f"copy {copy.split('$')[0]}"
        if key[0] == "net" and abs(high - literal_probability(netlist, rates, key[1])) > 0.01:
            notes.append(f"{source} is high {high:.4f} of the time and net {key[1][0]} "
                         f"{literal_probability(netlist, rates, key[1]):.4f}")
        return high, source, f"{high:.4f}"
    if key[0] == "net":
        high = literal_probability(netlist, rates, key[1])
        return high, f"{'' if key[1][1] else '!'}{key[1][0]}", f"{high:.4f}"
    covers = [enables[flop][1] for entry in entries for flop in entry["flops"]]
    if any(cover is None for cover in covers):
        return None, "no single net", "-"
    terms = {tuple(term) for cover in covers for term in cover}
    high = min(1.0, sum(min((literal_probability(netlist, rates, literal) for literal in term), default=1.0)
                        for term in terms))
    return high, "no single net", f"<= {high:.4f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist, flat")
    parser.add_argument("--activity", required=True, help="sign-off's activity of the workload on that netlist")
    parser.add_argument("--run", required=True, help="sign-off's run folder, for power/instances.tsv and report.json")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty of the power corner")
    parser.add_argument("--macro-lib", action="append", required=True, help="Liberty of a macro")
    parser.add_argument("--sdc", required=True, help="functional constraints, for the core_clk period")
    parser.add_argument("--goals", required=True, help="sign-off configuration with the power goals")
    parser.add_argument("--top", default="collision_resolver")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--rtl", nargs="+", required=True)
    arguments = parser.parse_args()

    # Inputs
    for path in [arguments.netlist, arguments.activity, arguments.liberty, arguments.sdc, arguments.goals,
                 *arguments.macro_lib, *arguments.rtl]:
        if not Path(path).is_file():
            fail(f"cannot read {path}")
    run = Path(arguments.run)
    try:
        figures = json.loads((run / "report.json").read_text())["figures"]
        with open(run / "power" / "instances.tsv", newline="") as channel:
            power = {row["instance"]: float(row["internal_w"]) * 1e3 + float(row["switching_w"]) * 1e3
                     for row in csv.DictReader(channel, delimiter="\t")}
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read sign-off's figures in {run}: {error}")
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw"):
        if key not in figures:
            fail(f"no {key} in {run / 'report.json'}")
    goals = {goal["figure"]: goal["max"] for goal in tomllib.loads(Path(arguments.goals).read_text()).get("goal", [])
             if "max" in goal}
    rates = activity(arguments.activity)
    if not rates:
        fail(f"no activity in {arguments.activity}")
    cells, voltage = read_liberty(arguments.liberty)
    macros = dict(macro_clock_pins(path) for path in arguments.macro_lib)
    period = clock_period(arguments.sdc, arguments.clock)
    netlist = Netlist(arguments.netlist, cells)
    paths = hierarchy([Module(path) for path in arguments.rtl], arguments.top)

    # Free flops and the tree cells above every sink
    flops = [name for name, (cell, _) in netlist.instances.items() if cells.get(cell, {}).get("kind") == "sequential"]
    sources = Counter()
    free = []
    above = {}
    for flop in flops:
        path, source = netlist.clock_path(flop, "CLK")
        sources[source] += 1
        above[flop] = path[:GATED_STAGES]
        if source == arguments.clock:
            free.append(flop)
    ports = [(name, pin) for name, (cell, _) in netlist.instances.items() if cell in macros for pin in macros[cell]]
    for name, pin in ports:
        above[(name, pin)] = netlist.clock_path(name, pin)[0][:GATED_STAGES]
    if not free or not ports:
        fail("no free flop or no macro clock pin on the clock")
    below = Counter(cell for path in above.values() for cell in path)
    unknown = [cell for cell in below if cell not in power]
    if unknown:
        fail(f"{len(unknown)} clock tree cells, {unknown[0]} among them, have no power in {run}")
    print(table("Flops by clock source", ["source", "flops"], [list(item) for item in sources.most_common()]))

    def tree_share(sink):
        return sum(power[cell] / below[cell] for cell in above[sink])

    # Groups by load enable
    groups, enables = group_registers(netlist, rates, paths, free)
    register_flops = {register_of(flop)[:2]: flop for flop in flops}
    rows = []
    qualifying = []
    notes = []
    for key, entries in groups:
        count = flop_count(entries)
        if key[0] == "none" or count < REPORTED_FLOPS:
            continue
        high, source, shown = enable_share(key, entries, netlist, rates, enables, register_flops, notes)
        qualifies = count >= GROUP_FLOPS and high is not None and high <= ENABLE_SHARE
        names, condition = describe(entries)
        rows.append([count, ",".join(sorted({entry["path"] for entry in entries})), names, condition, source, shown,
                     "yes" if qualifies else "no"])
        if qualifies:
            qualifying.append((entries, high, names))
    print()
    print(table(f"Free flops on {arguments.clock} by load enable, groups of {REPORTED_FLOPS} or more",
                ["flops", "instance", "registers", "enable in the RTL", "enable read at", "high", "qualifies"], rows))
    for note in notes:
        print(f"note: {note}")

    rows = [[flop_count(entries), key[1], *describe(entries)] for key, entries in groups if key[0] == "none"]
    print()
    print(table("Largest free registers without a load enable", ["flops", "instance", "register", "RTL"],
                rows[:UNGROUPED_ROWS]))

    # Gate, flop and tree figures
    gate_cell = Counter(cell for cell, _ in netlist.instances.values()
                        if cells.get(cell, {}).get("kind") == "gate").most_common(1)[0][0]
    gate = cells[gate_cell]
    gate_pin = next(pin for pin in gate["inputs"] if pin.startswith("CLK") and pin in gate["capacitance"])
    gate_cost = (cycle_energy(gate, gate_pin) + gate["capacitance"][gate_pin] * voltage ** 2) / period

    def flop_pin(flop):
        return cycle_energy(netlist.library(flop), "CLK") / period

    mean_pin = sum(map(flop_pin, free)) / len(free)
    mean_tree = sum(map(tree_share, free)) / len(free)
    print()
    print(f"At a core_clk period of {period} ns a {gate_cell} costs {1e3 * gate_cost:.2f} uW in every cycle "
          f"(its clock pin's internal power and load). A free flop's clock pin takes {1e3 * mean_pin:.2f} uW "
          f"and its share of the {GATED_STAGES} tree stages above it {1e3 * mean_tree:.2f} uW on average.")

    # Port gates, open in the access cycle and the cycle after it
    rows = []
    port_saving = macro_saving = tree_saving = 0.0
    for name, pin in sorted(ports):
        select = f"{name.replace('/', '.')}.csb{pin[len('clk'):]}"
        if select not in rates:
            fail(f"no activity for {select}")
        toggles, deselected = rates[select]
        selected = 1 - deselected
        # A port turns idle once per falling edge of its enable, at half the toggles.
        opened = min(1.0, selected + toggles * period * 1e-9 / 2)
        energy = macros[netlist.instances[name][0]][pin]
        pin_power = (energy["rise_power"] + energy["fall_power"]) / period
        tree = tree_share((name, pin))
        saving = (pin_power + tree) * (1 - opened) - gate_cost
        macro_saving += pin_power * (1 - opened)
        tree_saving += tree * (1 - opened)
        port_saving += saving
        rows.append([f"{name}/{pin}", f"{100 * selected:.1f}%", f"{100 * opened:.1f}%", f"{pin_power:.3f}",
                     f"{tree:.3f}", f"{saving:.3f}"])
    copies = len(ports) * (mean_pin + mean_tree)
    print()
    print(table("SRAM port gates (mW)", ["clock pin", "selected", "open, at most", "pin", "tree above", "saved"],
                rows))
    print(f"the {len(ports)} registered enable copies cost {copies:.3f} mW, so the port gates save "
          f"{port_saving - copies:.3f} mW")

    # Qualifying groups
    rows = [[f"{len(ports)} SRAM port gates and enable copies", "", "", f"{port_saving - copies:.3f}"]]
    group_saving = group_tree = group_pins = 0.0
    for entries, high, names in qualifying:
        members = [flop for entry in entries for flop in entry["flops"]]
        pins = sum(map(flop_pin, members)) * (1 - high)
        tree = sum(map(tree_share, members)) * (1 - high)
        group_saving += pins + tree - gate_cost
        group_pins += pins
        group_tree += tree
        label = names.split()[0] + (f" and {len(names.split()) - 1} more" if len(names.split()) > 1 else "")
        rows.append([label, len(members), f"{100 * (1 - high):.1f}%", f"{pins + tree - gate_cost:.3f}"])
    rows.append([f"{len(qualifying)} qualifying groups", sum(row[1] for row in rows[1:]), "", f"{group_saving:.3f}"])
    rows.append(["all", "", "", f"{port_saving - copies + group_saving:.3f}"])
    print()
    print(table("Estimated saving by change (mW)", ["change", "flops", "closed", "saved"], rows))

    # Totals
    gates = len(ports) + len(qualifying)
    estimate = {
        "power_mw": figures["power_mw"] - (port_saving - copies) - group_saving,
        "macro_power_mw": figures["macro_power_mw"] - macro_saving,
        "clock_power_mw": figures["clock_power_mw"] - tree_saving - group_tree + gates * gate_cost
        + len(ports) * mean_tree,
        "sequential_power_mw": figures["sequential_power_mw"] - group_pins + len(ports) * mean_pin,
    }
    rows = [[key, f"{figures[key]:.2f}", f"{value:.2f}", f"{goals[key]:.2f}" if key in goals else "-"]
            for key, value in estimate.items()]
    print()
    print(table("Estimated figures of release 2.0, typical Liberty (mW)",
                ["figure", "measured", "estimated", "goal, at most"], rows))


if __name__ == "__main__":
    main()

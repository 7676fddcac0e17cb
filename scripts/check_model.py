#!/usr/bin/env python3
"""Holds a timing model of ccp to the routed block's own port timing.

For each port group (a bus or a single port) it takes the largest setup and
hold, and the latest and earliest clock-to-output, that the model's tables
give at the reference's transitions and a 4 fF load, and compares them with
the timer's figures from scripts/model_timing.tcl. A figure passes within
2 ps or 1%, whichever is larger. A group that has a figure on one side only
fails, and so does Liberty text that cannot be read. An asynchronous input
that the block bounds by set_max_delay has no register check to compare, so
the model's setup and hold there are printed and marked as not compared.
"""

import argparse
import bisect
import collections
import csv
import re
import sys

TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.01
OUTPUT_LOAD_FF = 4.0

# arcs of the clock pins themselves, which describe the tree and not a port
CLOCK_PIN_ARCS = {"min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"}

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unreadable Liberty text at offset {position}")
            return
        position = match.end()
        comment, string, punctuation, continuation, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield string[1:-1]
        elif punctuation is not None:
            yield punctuation
        elif word is not None:
            yield word


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = list(tokens(text))
    position = 0

    def group_body(group):
        nonlocal position
        while True:
            name = stream[position]
            position += 1
            if name == "}":
                return group
            mark = stream[position]
            if mark == ":":
                value = stream[position + 1]
                position += 2
                if stream[position] == ";":
                    position += 1
                group.attributes[name] = value
            elif mark == "(":
                position += 1
                arguments = []
                while stream[position] != ")":
                    if stream[position] != ",":
                        arguments.append(stream[position])
                    position += 1
                position += 1
                if stream[position] == "{":
                    position += 1
                    group.groups.append(group_body(Group(name, arguments)))
                else:
                    if stream[position] == ";":
                        position += 1
                    group.attributes[name] = arguments
            else:
                raise ValueError(f"unexpected Liberty token {mark!r} after {name!r}")

    if stream[0] != "library" or stream[1] != "(":
        raise ValueError("no library group")
    position = 5
    return group_body(Group("library", [stream[2]]))


def numbers(argument):
    return [float(item) for item in argument.replace("\\", "").split(",") if item.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    share = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


def lookup(table, templates, transition, load):
    """The table's value at a transition and a load, interpolated linearly."""
    template = templates[table.arguments[0]] if table.arguments else None
    variables, axes = [], []
    for index in ("1", "2"):
        variable = template.attributes.get(f"variable_{index}") if template else None
        axis = table.attributes.get(f"index_{index}") or (template.attributes.get(f"index_{index}") if template else None)
        if variable is None:
            break
        variables.append(variable)
        axes.append(numbers(axis[0]))
    rows = [numbers(row) for row in table.attributes["values"]]
    points = [load if "capacitance" in variable else transition for variable in variables]
    if not variables:
        return rows[0][0]
    if len(variables) == 1:
        return interpolate(axes[0], rows[0], points[0])
    column = [interpolate(axes[1], row, points[1]) for row in rows]
    return interpolate(axes[0], column, points[0])


def model_figures(path, transitions):
    library = parse(open(path).read())
    templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.find("pin"))
    figures = {}
    for pin in pins:
        name = pin.arguments[0]
        # The timer counts an output pin's own capacitance into its net, as it
        # will at the top.
        load = OUTPUT_LOAD_FF + float(pin.attributes.get("capacitance", 0.0))
        for timing in pin.find("timing"):
            clock = timing.attributes.get("related_pin")
            kind = timing.attributes.get("timing_type", "combinational")
            early = "sdf_cond" in timing.attributes
            if kind in CLOCK_PIN_ARCS:
                continue
            for table in timing.groups:
                edge = {"rise_constraint": "rise", "fall_constraint": "fall",
                        "cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                if edge is None:
                    continue
                if kind in ("setup_rising", "hold_rising"):
                    label = kind.split("_")[0]
                elif kind == "rising_edge":
                    label = "early" if early else "late"
                else:
                    raise ValueError(f"{path}: {name} has a {kind} arc, which the check does not judge")
                for transition in transitions:
                    key = (group_of(name), edge, label, clock, transition)
                    figures.setdefault(key, []).append(lookup(table, templates, transition, load))
    return {key: worst(key[2], values) for key, values in figures.items()}


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def worst(kind, values):
    """The bit that binds: the largest setup, hold and late delay, the smallest early delay."""
    return min(values) if kind == "early" else max(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="timing model (Liberty)")
    parser.add_argument("reference", help="port timing of the routed block (CSV from scripts/model_timing.tcl)")
    parser.add_argument("--name", default="", help="view name for the report lines")
    options = parser.parse_args()

    rows = collections.defaultdict(list)
    bounded = set()
    with open(options.reference) as table:
        for row in csv.DictReader(table):
            key = (row["group"], row["edge"], row["kind"], row["clock"], float(row["transition"]))
            if row["kind"] == "bound":
                bounded.add(row["group"])
                continue
            rows[key].append(float(row["value"]))
    reference = {key: worst(key[2], values) for key, values in rows.items()}
    if not reference:
        print(f"FAIL model-check {options.name}: the reference {options.reference} holds no figure")
        return 1
    transitions = sorted({key[4] for key in reference})
    model = model_figures(options.model, transitions)

    failed = []
    print(f"{'port group':20} {'figure':6} {'clock':8} {'edge':5} {'ps':>4} {'model':>9} {'routed':>9} {'diff':>7}")
    for key in sorted(set(reference) | set(model)):
        group, edge, kind, clock, transition = key
        if key not in reference and kind in ("setup", "hold") and group in bounded:
            print(f"{group:20} {kind:6} {clock:8} {edge:5} {transition:4g} {model[key]:9.2f}  not compared: "
                  f"the block bounds this input by set_max_delay")
            continue
        if key not in model or key not in reference:
            side = "model" if key not in model else "routed block"
            print(f"{group:20} {kind:6} {clock:8} {edge:5} {transition:4g}  no figure in the {side}  FAIL")
            failed.append(key)
            continue
        difference = model[key] - reference[key]
        allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(reference[key]))
        status = "ok"
        if abs(difference) > allowed:
            # A larger setup, hold or late delay, or a smaller early delay, errs on the safe side.
            safe = difference < 0 if kind == "early" else difference > 0
            status = "FAIL, model on the safe side" if safe else "FAIL, model optimistic"
        print(f"{group:20} {kind:6} {clock:8} {edge:5} {transition:4g} {model[key]:9.2f} {reference[key]:9.2f} "
              f"{difference:7.2f}  {status}")
        if status != "ok":
            failed.append(key)
    groups = {key[0] for key in set(reference) | set(model)}
    missed = {key[0] for key in failed}
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} model-check {options.name}: {len(groups) - len(missed)} of {len(groups)} port groups within "
          f"{TOLERANCE_PS:g} ps or {TOLERANCE_SHARE:.0%}, {len(failed)} figures outside")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

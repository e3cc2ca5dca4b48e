#!/usr/bin/env python3
# Timing arc comparison

import argparse
import bisect
import collections
import re
import sys
import textwrap

from word_reader import WordReader

TIME_SCALE = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6}
CAPACITANCE_SCALE = {"ff": 1.0, "pf": 1000.0}
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance",
                "rise_capacitance_range", "fall_capacitance_range")


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = {}
        self.groups = []

    def first(self, kind):
        return next((group for group in self.groups if group.kind == kind), None)


def tokens(path):
    """Words, strings and punctuation of a Liberty file with their line numbers."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.DOTALL)
    text = re.sub(r"\\[ \t]*\n", " \n", text)
    line = 1
    for match in re.finditer(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+|\n', text):
        word = match.group(0)
        if word == "\n":
            line += 1
        else:
            yield line, word


class Reader(WordReader):
    error = LibertyError

    def __init__(self, path):
        super().__init__(path, tokens(path))

    def expect(self, word):
        found = self.next()
        if found != word:
            self.fail(f"'{word}' expected, found '{found}'")

    def body(self, group):
        """Statements of a group up to its closing brace."""
        while (word := self.next()) != "}":
            if word in "(){}:;,":
                self.fail(f"unexpected '{word}'")
            line = self.words[self.position - 1][0]
            following = self.next()
            if following == ":":
                value = self.next()
                if self.peek() == ";":
                    self.next()
                group.attributes[word] = value.strip('"')
            elif following == "(":
                arguments = []
                while (item := self.next()) != ")":
                    if item != ",":
                        arguments.append(item.strip('"'))
                if self.peek() == "{":
                    self.next()
                    child = Group(word, arguments, line)
                    self.body(child)
                    group.groups.append(child)
                else:
                    if self.peek() == ";":
                        self.next()
                    group.attributes[word] = arguments
            else:
                self.fail(f"'{word}' is followed by '{following}'")


def read_library(path):
    reader = Reader(path)
    if reader.next() != "library":
        reader.fail("no library group")
    reader.expect("(")
    library = Group("library", [reader.next().strip('"')], 1)
    reader.expect(")")
    reader.expect("{")
    reader.body(library)
    if reader.peek() is not None:
        reader.fail("text after the library group")
    return library


def units(library, path):
    """Time unit in ps and capacitance unit in fF."""
    time_unit = library.attributes.get("time_unit")
    match = re.fullmatch(r"([\d.]+)\s*([a-z]+)", (time_unit or "").lower())
    if not match or match.group(2) not in TIME_SCALE:
        raise LibertyError(f"{path}: no time_unit that can be read, found {time_unit}")
    time = float(match.group(1)) * TIME_SCALE[match.group(2)]
    load = library.attributes.get("capacitive_load_unit")
    if not isinstance(load, list) or len(load) != 2 or load[1].lower() not in CAPACITANCE_SCALE:
        raise LibertyError(f"{path}: no capacitive_load_unit that can be read, found {load}")
    return time, float(load[0]) * CAPACITANCE_SCALE[load[1].lower()]


def numbers(text):
    return [float(item) for item in text.replace(",", " ").split()]


def index_scale(variable, time, capacitance):
    if "transition" in variable:
        return time, "ps"
    if "capacitance" in variable:
        return capacitance, "fF"
    return 1.0, ""


class Model:
    """Pins, arcs and tables of one cell in ps and fF."""

    def __init__(self, path, cell_name):
        self.path = path
        library = read_library(path)
        self.time, self.capacitance = units(library, path)
        self.templates = {group.names[0]: group for group in library.groups if group.kind == "lu_table_template"}
        cells = [group for group in library.groups if group.kind == "cell" and group.names == [cell_name]]
        if len(cells) != 1:
            raise LibertyError(f"{path}: {len(cells)} cells named {cell_name}")
        self.pins = {}
        self.arcs = {}
        for group in cells[0].groups:
            if group.kind == "pg_pin":
                self.pins[group.names[0]] = {"direction": "supply", "capacitance": {}}
            elif group.kind == "pin":
                self.add_pin(group)
            elif group.kind in ("bus", "bundle"):
                members = [member for member in group.groups if member.kind == "pin"]
                if not members or group.first("timing"):
                    self.add_pin(group)
                for member in members:
                    self.add_pin(member)
        if not self.arcs:
            raise LibertyError(f"{path}: cell {cell_name} has no timing arc")

    def add_pin(self, group):
        for name in group.names:
            pin = {"direction": group.attributes.get("direction"), "capacitance": {}}
            for attribute in CAPACITANCES:
                value = group.attributes.get(attribute)
                if value is not None:
                    values = value if isinstance(value, list) else [value]
                    pin["capacitance"][attribute] = [float(item) * self.capacitance for item in values]
            self.pins[name] = pin
            for timing in group.groups:
                if timing.kind == "timing":
                    self.add_arc(name, timing)

    def add_arc(self, pin, timing):
        condition = timing.attributes.get("sdf_cond") or timing.attributes.get("when") or ""
        key = (pin, timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"),
               timing.attributes.get("timing_sense", ""), condition)
        tables = {}
        for table in timing.groups:
            if "values" in table.attributes:
                tables[table.kind] = self.table(table)
        occurrence = 0
        while key + (occurrence,) in self.arcs:
            occurrence += 1
        self.arcs[key + (occurrence,)] = tables

    def table(self, group):
        """Index lists and rows of a table, with the index from its template unless given."""
        template = self.templates.get(group.names[0]) if group.names else None
        if group.names and group.names[0] != "scalar" and template is None:
            raise LibertyError(f"{self.path}, line {group.line}: no template {group.names[0]}")
        indices = []
        index_units = []
        for axis in ("1", "2", "3"):
            index = group.attributes.get(f"index_{axis}") or (template and template.attributes.get(f"index_{axis}"))
            if index is None:
                break
            variable = template.attributes.get(f"variable_{axis}", "") if template else ""
            scale, unit = index_scale(variable, self.time, self.capacitance)
            indices.append([value * scale for value in numbers(index[0])])
            index_units.append(unit)
        rows = [[value * self.time for value in numbers(row)] for row in group.attributes["values"]]
        expected = ([1, 1] + [len(index) for index in indices])[-2:]
        if len(indices) > 2 or [len(rows), len(rows[0])] != expected or any(len(row) != len(rows[0]) for row in rows):
            raise LibertyError(f"{self.path}, line {group.line}: {group.kind} does not match its index")
        return indices, rows, index_units


def interpolate(points, values, x):
    """Linear interpolation on a sorted index, extrapolated from the end points."""
    if len(points) == 1:
        return values[0]
    right = min(max(bisect.bisect_left(points, x), 1), len(points) - 1)
    x0, x1 = points[right - 1], points[right]
    return values[right - 1] + (values[right] - values[right - 1]) * (x - x0) / (x1 - x0)


def lookup(table, point):
    indices, rows = table[:2]
    if not indices:
        return rows[0][0]
    if len(indices) == 1:
        return interpolate(indices[0], rows[0], point[0])
    column = [interpolate(indices[1], row, point[1]) for row in rows]
    return interpolate(indices[0], column, point[0])


def largest_change(before, after):
    """Largest change of a table as (change, old, new, point, index changed), taken at the old index."""
    indices, rows, index_units = before
    same_index = indices == after[0] and [len(row) for row in rows] == [len(row) for row in after[1]]
    worst = None
    for row_number, row in enumerate(rows):
        for column, value in enumerate(row):
            if len(indices) == 2:
                point = [indices[0][row_number], indices[1][column]]
            else:
                point = [index[column] for index in indices]
            where = ", ".join(f"{place:g} {unit}".strip() for place, unit in zip(point, index_units)) or "scalar"
            new = after[1][row_number][column] if same_index else lookup(after, point)
            if worst is None or abs(new - value) > abs(worst[0]):
                worst = (new - value, value, new, where, not same_index)
    return worst


def kind_of(table):
    if table.startswith("cell_"):
        return "delay"
    if table.endswith("_transition"):
        return "transition"
    if table.endswith("_constraint"):
        return "constraint"
    return "other"


def describe(key):
    pin, related, timing_type, sense, condition, occurrence = key
    text = f"{related} to {pin}" if related else pin
    text += f" {timing_type}" + (f" {sense}" if sense else "")
    if condition:
        text += f" when {condition}"
    if occurrence:
        text += f" #{occurrence + 1}"
    return text


def compare(corner, reference, candidate, threshold, capacitance_threshold):
    """Changed arcs, one-sided arcs and pins, and capacitance changes of one corner."""
    result = {"corner": corner, "arcs": len(reference.arcs), "pins": len(reference.pins),
              "changed": [], "one_side": [], "capacitance": []}

    # Pins
    for name in sorted(reference.pins.keys() | candidate.pins.keys()):
        if name not in candidate.pins or name not in reference.pins:
            side = reference.path if name in reference.pins else candidate.path
            result["one_side"].append(("pin", name, side))
            continue
        before, after = reference.pins[name], candidate.pins[name]
        if before["direction"] != after["direction"]:
            result["one_side"].append(("pin", f"{name} direction {before['direction']} changed to "
                                       f"{after['direction']}", "both"))
        for attribute in CAPACITANCES:
            old, new = before["capacitance"].get(attribute), after["capacitance"].get(attribute)
            if old is None and new is None:
                continue
            if old is None or new is None or len(old) != len(new):
                result["capacitance"].append((name, attribute, old, new, None))
                continue
            change = max((b - a for a, b in zip(old, new)), key=abs)
            if abs(round(change, 6)) > capacitance_threshold:
                result["capacitance"].append((name, attribute, old, new, change))

    # Arcs
    for key in sorted(reference.arcs.keys() | candidate.arcs.keys()):
        if key not in candidate.arcs or key not in reference.arcs:
            side = reference.path if key in reference.arcs else candidate.path
            result["one_side"].append(("arc", describe(key), side))
            continue
        worst = None
        for table in sorted(reference.arcs[key].keys() | candidate.arcs[key].keys()):
            before, after = reference.arcs[key].get(table), candidate.arcs[key].get(table)
            if before is None or after is None:
                side = reference.path if after is None else candidate.path
                result["one_side"].append(("table", f"{table} of {describe(key)}", side))
                continue
            if len(before[0]) != len(after[0]):
                result["one_side"].append(("table", f"{table} of {describe(key)} changed from {len(before[0])} "
                                           f"to {len(after[0])} dimensions", "both"))
                continue
            change = largest_change(before, after)
            if worst is None or abs(change[0]) > abs(worst[1][0]):
                worst = (table, change)
        if worst and abs(round(worst[1][0], 6)) > threshold:
            result["changed"].append((key, worst[0], worst[1]))
    return result


def report(result, threshold):
    corner = result["corner"]
    for key, table, (change, old, new, where, index_changed) in result["changed"]:
        note = ", index changed" if index_changed else ""
        print(f"arc_compare: {corner}: {describe(key)}: {table} ({kind_of(table)}) {change:+.2f} ps "
              f"at ({where}), {old:.2f} to {new:.2f} ps{note}")
    for kind, text, side in result["one_side"]:
        where = "in both with a change" if side == "both" else f"only in {side}"
        print(f"arc_compare: {corner}: {kind} {text} {where}")
    for name, attribute, old, new, change in result["capacitance"]:
        values = f"{old} to {new}" if change is None else f"{change:+.4f} fF"
        print(f"arc_compare: {corner}: pin {name} {attribute} {values}")
    print(f"arc_compare: {corner}: {result['arcs']} arcs of {result['pins']} pins compared, "
          f"{len(result['changed'])} changed by more than {threshold:g} ps, "
          f"{len(result['one_side'])} pins, arcs or tables in one file only, "
          f"{len(result['capacitance'])} capacitance changes")


def table_text(header, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def write_table(path, results, options):
    title = f"Timing arcs of {options.candidate_label} against {options.reference_label}"
    note = (f"An arc is listed when one of its delay, transition or constraint values moved by more than "
            f"{options.threshold:g} ps, and a pin when its capacitance moved by more than "
            f"{options.capacitance_threshold:g} fF. The change is taken at the reference's index points.")
    lines = [".. Generated by scripts/arc_compare.py", "", title, "=" * len(title), "", textwrap.fill(note, 79), ""]
    summary = []
    for result in results:
        largest = max(result["changed"], key=lambda item: abs(item[2][0]), default=None)
        summary.append((result["corner"], result["arcs"], len(result["changed"]),
                        f"{largest[2][0]:+.2f}" if largest else "none", len(result["one_side"]),
                        len(result["capacitance"])))
    lines.append(table_text(("Corner", "Arcs", "Changed", "Largest (ps)", "One file only", "Capacitance"), summary))
    changed = [(result["corner"], key[0], key[1] or "-", key[2], key[3] or "-", key[4] or "-", table,
                f"{change[0]:+.2f}") for result in results for key, table, change in result["changed"]]
    if changed:
        lines += ["Changed arcs", "------------", ""]
        lines.append(table_text(("Corner", "Pin", "Related pin", "Type", "Sense", "Condition", "Table",
                                 "Change (ps)"), changed))
    one_side = [(result["corner"], kind, text, side) for result in results
                for kind, text, side in result["one_side"]]
    if one_side:
        lines += ["In one file only", "----------------", ""]
        lines.append(table_text(("Corner", "Kind", "Name", "File"), one_side))
    capacitance = [(result["corner"], name, attribute, f"{change:+.4f}" if change is not None else f"{old} to {new}")
                   for result in results for name, attribute, old, new, change in result["capacitance"]]
    if capacitance:
        lines += ["Capacitance", "-----------", ""]
        lines.append(table_text(("Corner", "Pin", "Attribute", "Change (fF)"), capacitance))
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="List the timing arcs that changed between two Liberty models")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "REFERENCE", "CANDIDATE"))
    parser.add_argument("--threshold", type=float, default=1.0, help="smallest change of an arc that is listed, in ps")
    parser.add_argument("--capacitance-threshold", type=float, default=0.01, help="in fF")
    parser.add_argument("--reference-label", default="the reference")
    parser.add_argument("--candidate-label", default="the candidate")
    parser.add_argument("--table", help="reStructuredText file for the summary")
    options = parser.parse_args()

    results = []
    for corner, reference_path, candidate_path in options.corner:
        print(f"arc_compare: {corner}: {candidate_path} against {reference_path}")
        try:
            reference = Model(reference_path, options.cell)
            candidate = Model(candidate_path, options.cell)
        except (LibertyError, OSError, ValueError) as error:
            print(f"arc_compare: {corner}: {error}")
            print("arc_compare: FAIL, a model could not be read")
            return 1
        results.append(compare(corner, reference, candidate, options.threshold, options.capacitance_threshold))
        report(results[-1], options.threshold)

    if options.table:
        write_table(options.table, results, options)
        print(f"arc_compare: table in {options.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""A level's timing model against the level's own sign-off timing.

The model is the Liberty that write_timing_model gives for a routed level: constraint arcs of
its inputs against its clock pins and delay arcs of its outputs, with one value or one load
table each. The sign-off's timing folder holds, for each mode and corner, the constraints as
the timer held them (clocks, uncertainty, derates, port delays with their reference pins and
those pins' clock arrivals, driving cells and loads) and the slack of every path.

A port's slack is predicted from the model under the level's own port constraints, as a timer
would find it with the model in place of the level:
  input, setup:  capture edge - setup uncertainty - arrival - setup constraint
  input, hold:   arrival - (hold edge + hold constraint) - hold uncertainty
  output, setup: capture edge + reference - output delay - setup uncertainty
                 - (launch edge + late derate x delay)
  output, hold:  launch edge + early derate x delay - (hold edge + reference - output delay)
                 - hold uncertainty
with arrival = launch edge + reference + input delay + the driving cell's delay into the pin's
capacitance (late or early derate). A reference is the clock arrival at the constraint's
reference pin, as the sign-off reports it, derated late for a max path and early for a min path
as the level's own clock paths are: fitted on the channel of release 1.1, the spread between the
output setup and hold differences of the uncorrected model (0.26 ns at the slow corner) is a tenth
of that arrival (2.65 ns). A delay without a reference pin counts from the clock's edge.
The constraint arcs are not derated, since the constraints set no check derate.

The prediction is compared, port by port, with the worst sign-off slack of paths from an input
or into an output. A model that predicts more slack than the sign-off is optimistic.
"""

import bisect
import glob
import math
import os
import re

CORNER_FOLDERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


class ModelError(Exception):
    pass


# ---------------------------------------------------------------------------------------------
# Liberty reading
# ---------------------------------------------------------------------------------------------

_TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    """A Liberty group: its kind, arguments, attributes, children and text span."""

    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.attrs = {}
        self.complex = []
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(text, path="liberty"):
    """Parse Liberty text into a tree of groups. complex attributes keep their value spans."""
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = _TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise ModelError(f"{path}: cannot read at offset {position}: '{text[position:position + 40]}'")
        position = match.end()
        if match.group(1):
            continue
        if match.group(2) is not None:
            tokens.append(("str", match.group(2), match.start(2), match.end(2)))
        elif match.group(3):
            tokens.append(("sym", match.group(3), match.start(3), match.end(3)))
        elif match.group(4):
            tokens.append(("word", match.group(4), match.start(4), match.end(4)))
    root = Group("root", [], 0)
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        kind, value, start, end = tokens[index]
        if kind == "sym" and value == "}":
            if len(stack) == 1:
                raise ModelError(f"{path}: unbalanced '}}' at offset {start}")
            stack[-1].end = end
            stack.pop()
            index += 1
            continue
        if kind not in ("word", "str"):
            raise ModelError(f"{path}: unexpected '{value}' at offset {start}")
        name = value
        if index + 1 >= count:
            raise ModelError(f"{path}: unexpected end after '{name}'")
        _, following, _, _ = tokens[index + 1]
        if following == ":":
            # simple attribute up to ';'
            values = []
            index += 2
            while index < count and tokens[index][1] != ";":
                values.append(tokens[index])
                index += 1
            if index >= count:
                raise ModelError(f"{path}: attribute {name} has no ';'")
            stack[-1].attrs[name] = " ".join(token[1].strip('"') for token in values)
            index += 1
            continue
        if following == "(":
            args = []
            index += 2
            while index < count and tokens[index][1] != ")":
                if tokens[index][1] not in (",", "\\"):
                    args.append(tokens[index])
                index += 1
            if index >= count:
                raise ModelError(f"{path}: '{name}(' has no ')'")
            index += 1
            if index < count and tokens[index][1] == "{":
                group = Group(name, [arg[1].strip('"') for arg in args], start)
                stack[-1].children.append(group)
                stack.append(group)
                index += 1
            else:
                if index < count and tokens[index][1] == ";":
                    index += 1
                stack[-1].complex.append((name, args))
            continue
        raise ModelError(f"{path}: cannot read '{name}' at offset {start}")
    if len(stack) != 1:
        raise ModelError(f"{path}: group {stack[-1].kind} is not closed")
    return root


def _numbers(args):
    values = []
    for arg in args:
        for item in arg[1].strip('"').replace("\\", " ").split(","):
            item = item.strip()
            if item:
                values.append(float(item))
    return values


class Table:
    """A timing table: indices, values and the spans of its values strings in the text."""

    def __init__(self, group):
        self.label = group.kind
        self.template = group.args[0] if group.args else ""
        self.index_1 = None
        self.index_2 = None
        self.rows = []
        self.spans = []
        for name, args in group.complex:
            if name == "index_1":
                self.index_1 = _numbers(args)
            elif name == "index_2":
                self.index_2 = _numbers(args)
            elif name == "values":
                for arg in args:
                    self.rows.append([float(item) for item in arg[1].strip('"').replace("\\", " ").split(",") if item.strip()])
                    self.spans.append((arg[2], arg[3]))
        if not self.rows:
            raise ModelError(f"table {self.label} has no values")

    def lookup(self, x1=0.0, x2=0.0):
        """Value at the first and second index, interpolated and extrapolated linearly, as a timer does."""
        if self.index_1 is None:
            return self.rows[0][0]
        if self.index_2 is None:
            return _interpolate(self.index_1, self.rows[0] if len(self.rows) == 1 else [row[0] for row in self.rows], x1)
        row_values = [_interpolate(self.index_2, row, x2) for row in self.rows]
        return _interpolate(self.index_1, row_values, x1)

    def extreme(self, pick):
        return pick(value for row in self.rows for value in row)


def _interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    if x <= index[0]:
        position = 1
    elif x >= index[-1]:
        position = len(index) - 1
    else:
        position = bisect.bisect_right(index, x)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


class Arc:
    def __init__(self, group):
        self.related = group.attrs.get("related_pin", "").strip('"')
        self.kind = group.attrs.get("timing_type", "combinational")
        self.group = group
        self.tables = {}
        for child in group.children:
            self.tables[child.kind] = Table(child)


class Model:
    """A level's Liberty model: pins, their capacitance and their arcs."""

    def __init__(self, path, cell=None):
        self.path = path
        try:
            self.text = open(path).read()
        except OSError as error:
            raise ModelError(f"cannot read {path}: {error}")
        root = parse_liberty(self.text, path)
        libraries = root.find("library")
        if len(libraries) != 1:
            raise ModelError(f"{path}: {len(libraries)} library groups, one expected")
        self.library = libraries[0]
        cells = self.library.find("cell")
        if cell is not None:
            cells = [c for c in cells if c.args and c.args[0] == cell]
        if len(cells) != 1:
            raise ModelError(f"{path}: no single cell {cell or ''}")
        self.cell = cells[0]
        self.name = self.cell.args[0]
        self.pins = {}
        for group in self.cell.children:
            if group.kind == "pin":
                self._add_pin(group)
            elif group.kind == "bus":
                for pin in group.find("pin"):
                    self._add_pin(pin, group)
        if not self.pins:
            raise ModelError(f"{path}: cell {self.name} has no pins")

    def _add_pin(self, group, bus=None):
        name = group.args[0]
        direction = group.attrs.get("direction") or (bus.attrs.get("direction") if bus else None)
        capacitance = group.attrs.get("capacitance") or (bus.attrs.get("capacitance") if bus else None)
        arcs = [Arc(timing) for timing in group.find("timing")]
        self.pins[name] = {"direction": direction, "capacitance": float(capacitance) if capacitance else 0.0,
                           "arcs": arcs}

    def arcs(self, pin, kinds):
        return [arc for arc in self.pins.get(pin, {}).get("arcs", []) if arc.kind in kinds]

    def header_comment(self):
        return self.library.attrs.get("comment", "")


def read_cell_delays(path, cell, pin):
    """Delay tables of a kit cell's output pin: {(related, sense): {label: Table}}."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ModelError(f"cannot read {path}: {error}")
    match = re.search(r'cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if not match:
        raise ModelError(f"{path}: no cell {cell}")
    # Cut the cell's text by brace depth
    depth = 0
    end = None
    for position in range(match.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                end = position + 1
                break
    if end is None:
        raise ModelError(f"{path}: cell {cell} is not closed")
    root = parse_liberty(text[match.start():end], f"{path}:{cell}")
    cells = root.find("cell")
    pins = [group for group in cells[0].find("pin") if group.args[0] == pin]
    if not pins:
        raise ModelError(f"{path}: cell {cell} has no pin {pin}")
    tables = {}
    for timing in pins[0].find("timing"):
        for child in timing.children:
            if child.kind in ("cell_rise", "cell_fall"):
                tables[child.kind] = Table(child)
    if "cell_rise" not in tables or "cell_fall" not in tables:
        raise ModelError(f"{path}: {cell}/{pin} has no cell_rise and cell_fall")
    return tables


# ---------------------------------------------------------------------------------------------
# Sign-off timing
# ---------------------------------------------------------------------------------------------

def _unprefix(word):
    return word.split(":", 1)[1] if ":" in word else word


class Facts:
    """One mode and corner of the sign-off's timing: constraints and port slacks."""

    def __init__(self, path):
        self.path = path
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise ModelError(f"cannot read {path}: {error}")
        self.clocks = {}
        self.uncertainty = {}
        self.derate = {("cell", "early"): 1.0, ("cell", "late"): 1.0}
        self.inputs = {}
        self.outputs = {}
        self.loads = {}
        self.drivers = {}
        self.references = {}
        self.constants = set()
        self.slacks = {}
        self.checks = {}
        for number, line in enumerate(lines, 1):
            words = line.split("\t")
            try:
                self._read(words)
            except (IndexError, ValueError) as error:
                raise ModelError(f"{path}:{number}: cannot read '{line[:120]}': {error}")
        for name in ("clocks",):
            if not getattr(self, name):
                raise ModelError(f"{path}: no clock")
        if not self.slacks:
            raise ModelError(f"{path}: no slack")

    def _read(self, words):
        if words[0] == "sdc":
            command = words[1]
            if command == "create_clock":
                name = words[words.index("-name") + 1]
                period = float(words[words.index("-period") + 1])
                waveform = [0.0, period / 2]
                if "-waveform" in words:
                    waveform = [float(v) for v in words[words.index("-waveform") + 1].split()]
                ports = [_unprefix(w) for w in words if w.startswith("ports:")]
                self.clocks[name] = {"period": period, "waveform": waveform, "ports": ports}
            elif command == "set_clock_uncertainty":
                side = "setup" if "-setup" in words else "hold"
                value = float(words[words.index("-" + side) + 1])
                for clock in words[words.index("-" + side) + 2:]:
                    self.uncertainty[(side, _unprefix(clock))] = value
            elif command == "set_timing_derate":
                if "-cell_check" in words:
                    raise ValueError("a check derate is not modelled")
                kinds = [k for k in ("cell_delay", "net_delay") if "-" + k in words] or ["cell_delay", "net_delay"]
                side = "early" if "-early" in words else "late"
                value = float(words[-1])
                for kind in kinds:
                    self.derate[(kind.split("_")[0], side)] = value
            elif command in ("set_input_delay", "set_output_delay"):
                side = self.inputs if command == "set_input_delay" else self.outputs
                bounds = [b for b in ("max", "min") if "-" + b in words] or ["max", "min"]
                entry = {"value": float(words[2]),
                         "clock": _unprefix(words[words.index("-clock") + 1]) if "-clock" in words else None,
                         "fall": "-clock_fall" in words,
                         "reference": _unprefix(words[words.index("-reference_pin") + 1]) if "-reference_pin" in words else None}
                for port in [_unprefix(w) for w in words if w.startswith("ports:")]:
                    for bound in bounds:
                        side.setdefault(port, {}).setdefault(bound, []).append(entry)
            elif command == "set_load":
                value = float(words[words.index("-pin_load") + 1]) if "-pin_load" in words else float(words[2])
                for port in [_unprefix(w) for w in words if w.startswith("ports:")]:
                    self.loads[port] = value / 1000.0
            elif command == "set_driving_cell":
                cell = words[words.index("-lib_cell") + 1]
                pin = words[words.index("-pin") + 1] if "-pin" in words else None
                rise = float(words[words.index("-input_transition_rise") + 1]) if "-input_transition_rise" in words else 0.0
                fall = float(words[words.index("-input_transition_fall") + 1]) if "-input_transition_fall" in words else 0.0
                for port in [_unprefix(w) for w in words if w.startswith("ports:")]:
                    self.drivers[port] = (cell, pin, rise, fall)
            elif command == "set_case_analysis":
                for port in [_unprefix(w) for w in words if w.startswith("ports:")]:
                    self.constants.add(port)
        elif words[0] == "reference":
            self.references[(words[1], words[2])] = float(words[3])
        elif words[0] == "slack":
            path_delay, check, slack, end, start = words[1], words[2], float(words[4]), words[5], words[6]
            if check.startswith("output"):
                key = (end, path_delay)
            else:
                key = (start, path_delay)
            if key not in self.slacks or slack < self.slacks[key]:
                self.slacks[key] = slack
                self.checks[key] = check

    def reference(self, entry, bound):
        """The clock arrival at a constraint's reference pin: the reported arrival, derated late for
        a max path and early for a min path like every clock path of the level."""
        if entry["reference"] is None:
            return 0.0
        key = (entry["clock"], entry["reference"])
        if key not in self.references:
            raise ModelError(f"{self.path}: no arrival of {entry['clock']} at reference pin {entry['reference']}")
        return self.references[key] * self.derate[("cell", "late" if bound == "max" else "early")]


def signoff_facts(folder, mode, corner):
    return Facts(os.path.join(folder, mode, CORNER_FOLDERS[corner], "sta.tsv"))


def signoff_modes(folder):
    try:
        entries = os.listdir(folder)
    except OSError as error:
        raise ModelError(f"cannot read {folder}: {error}")
    modes = sorted(entry for entry in entries if os.path.isdir(os.path.join(folder, entry)))
    if not modes:
        raise ModelError(f"{folder}: no mode folders")
    return modes


# ---------------------------------------------------------------------------------------------
# Prediction
# ---------------------------------------------------------------------------------------------

class Predictor:
    """Predicts port slacks from a model under one mode and corner's constraints."""

    def __init__(self, model, facts, kit_lib):
        self.model = model
        self.facts = facts
        self.kit_lib = kit_lib
        self._driver_tables = {}
        # the clock of each clock pin of the model
        self.pin_clock = {}
        for clock, data in facts.clocks.items():
            for port in data["ports"]:
                self.pin_clock[port] = clock

    def driver_delay(self, port, edge, side):
        if port not in self.facts.drivers:
            return 0.0
        cell, pin, rise, fall = self.facts.drivers[port]
        key = (cell, pin)
        if key not in self._driver_tables:
            self._driver_tables[key] = read_cell_delays(self.kit_lib, cell, pin or "X")
        tables = self._driver_tables[key]
        load = self.model.pins.get(port, {}).get("capacitance", 0.0)
        table = tables["cell_rise" if edge == "rise" else "cell_fall"]
        delay = table.lookup(rise if edge == "rise" else fall, load)
        return delay * self.facts.derate[("cell", side)]

    def _edges(self, clock, launch_fall, capture_fall):
        """Launch time, and the setup capture time after it, of two edges of one clock."""
        data = self.facts.clocks[clock]
        period = data["period"]
        rise, fall = data["waveform"][0], data["waveform"][1]
        launch = fall if launch_fall else rise
        capture = fall if capture_fall else rise
        while capture <= launch + 1e-12:
            capture += period
        return launch, capture, period

    def input_slacks(self, port):
        """{bound: predicted slack} of an input, or None for a bound that no arc covers."""
        result = {}
        entries = self.facts.inputs.get(port, {})
        for bound in ("max", "min"):
            best = None
            for entry in entries.get(bound, []):
                clock = entry["clock"]
                if clock is None:
                    continue
                reference = self.facts.reference(entry, bound)
                kinds = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling") if bound == "max" \
                    else ("hold_rising", "hold_falling", "removal_rising", "removal_falling")
                for arc in self.model.arcs(port, kinds):
                    if self.pin_clock.get(arc.related) != clock:
                        continue
                    launch, capture, period = self._edges(clock, entry["fall"], arc.kind.endswith("falling"))
                    for edge, label in (("rise", "rise_constraint"), ("fall", "fall_constraint")):
                        if label not in arc.tables:
                            continue
                        constraint = arc.tables[label].lookup()
                        side = "late" if bound == "max" else "early"
                        arrival = launch + reference + entry["value"] + self.driver_delay(port, edge, side)
                        if bound == "max":
                            slack = capture - self.facts.uncertainty.get(("setup", clock), 0.0) - arrival - constraint
                        else:
                            hold_edge = capture - period
                            slack = arrival - (hold_edge + constraint) - self.facts.uncertainty.get(("hold", clock), 0.0)
                        best = slack if best is None else min(best, slack)
            result[bound] = best
        return result

    def output_slacks(self, port):
        result = {}
        entries = self.facts.outputs.get(port, {})
        load = self.facts.loads.get(port, 0.0)
        for bound in ("max", "min"):
            best = None
            for entry in entries.get(bound, []):
                clock = entry["clock"]
                if clock is None:
                    continue
                reference = self.facts.reference(entry, bound)
                for arc in self.model.arcs(port, ("rising_edge", "falling_edge")):
                    if self.pin_clock.get(arc.related) != clock:
                        continue
                    launch, capture, period = self._edges(clock, arc.kind == "falling_edge", entry["fall"])
                    for label in ("cell_rise", "cell_fall"):
                        if label not in arc.tables:
                            continue
                        delay = arc.tables[label].lookup(load)
                        if bound == "max":
                            arrival = launch + delay * self.facts.derate[("cell", "late")]
                            slack = capture + reference - entry["value"] - self.facts.uncertainty.get(("setup", clock), 0.0) - arrival
                        else:
                            arrival = launch + delay * self.facts.derate[("cell", "early")]
                            hold_edge = capture - period
                            slack = arrival - (hold_edge + reference - entry["value"]) - self.facts.uncertainty.get(("hold", clock), 0.0)
                        best = slack if best is None else min(best, slack)
            result[bound] = best
        return result

    def ports(self):
        """(port, direction, bound, predicted, sign-off, check) of every port with a sign-off slack."""
        rows = []
        self.unmodelled = []
        for port, pin in sorted(self.model.pins.items()):
            if pin["direction"] not in ("input", "output"):
                continue
            if port in self.pin_clock or port in self.facts.constants:
                continue
            predicted = self.input_slacks(port) if pin["direction"] == "input" else self.output_slacks(port)
            delays = self.facts.inputs if pin["direction"] == "input" else self.facts.outputs
            for bound in ("max", "min"):
                key = (port, bound)
                if key not in self.facts.slacks:
                    continue
                if not delays.get(port, {}).get(bound):
                    # only an exception times the port here (a path delay from an asynchronous input):
                    # with no port delay there is nothing that the model can predict
                    self.unmodelled.append((port, bound, self.facts.slacks[key], self.facts.checks[key]))
                    continue
                rows.append((port, pin["direction"], bound, predicted.get(bound), self.facts.slacks[key],
                             self.facts.checks[key]))
        return rows


# ---------------------------------------------------------------------------------------------
# Correction
# ---------------------------------------------------------------------------------------------

def check_name(direction, bound, check):
    """The check that a port's worst path ends on, as its group in the comparison."""
    if direction == "output":
        return "output setup" if bound == "max" else "output hold"
    if check in ("recovery", "removal"):
        return check
    if check in ("setup", "hold"):
        return check
    # a path delay or a gating check reads as its bound's check
    return "setup" if bound == "max" else "hold"


def _format(value):
    text = f"{value:.5f}"
    return "0.00000" if text == "-0.00000" else text


def corrected_text(model, shifts):
    """The model's text with every table of the shifted arcs moved by its shift (ns).

    shifts: {(pin, group_kind): shift}, group_kind 'constraint_max', 'constraint_min' or 'delay'."""
    edits = []
    for pin, data in model.pins.items():
        for arc in data["arcs"]:
            if arc.kind.startswith(("setup", "recovery")):
                key = (pin, "constraint_max")
            elif arc.kind.startswith(("hold", "removal")):
                key = (pin, "constraint_min")
            elif arc.kind in ("rising_edge", "falling_edge"):
                key = (pin, "delay")
            else:
                continue
            shift = shifts.get(key, 0.0)
            if shift == 0.0:
                continue
            for label, table in arc.tables.items():
                if arc.kind in ("rising_edge", "falling_edge") and label not in ("cell_rise", "cell_fall"):
                    continue
                for row, (start, end) in zip(table.rows, table.spans):
                    values = ", ".join(_format(value + shift) for value in row)
                    edits.append((start, end, f'"{values}"'))
    text = model.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


def set_comment(text, comment):
    escaped = comment.replace('"', "'")
    new, count = re.subn(r'(\n\s*comment\s*:\s*)"[^"]*"\s*;', lambda m: f'{m.group(1)}"{escaped}";', text, count=1)
    if count != 1:
        raise ModelError("the model has no library comment to state the correction in")
    return new

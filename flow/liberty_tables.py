"""Delay and slew of single cells from a Liberty file's NLDM tables.

Reads only what the clock plan needs: input pin capacitance, and for one arc
of a cell its cell_rise, cell_fall, rise_transition and fall_transition tables
with their timing sense. Values between the table's points are interpolated
bilinearly, as static timing does; outside them they are extrapolated from
the last two points.
"""

import re
from bisect import bisect_right


def _block(text, start):
    """Text of the brace block that opens at or after start."""
    i = text.index("{", start)
    depth = 0
    for j in range(i, len(text)):
        if text[j] == "{":
            depth += 1
        elif text[j] == "}":
            depth -= 1
            if depth == 0:
                return text[i + 1:j]
    raise ValueError("unbalanced braces in Liberty")


def _numbers(s):
    return [float(v) for v in re.findall(r"[-+0-9.eE]+", s)]


class Table:
    def __init__(self, body):
        i1 = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
        i2 = re.search(r'index_2\s*\(\s*"([^"]*)"', body)
        values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
        if not (i1 and i2 and values):
            raise ValueError("table without index_1, index_2 or values")
        self.slews = _numbers(i1.group(1))
        self.loads = _numbers(i2.group(1))
        flat = _numbers(values.group(1).replace("\\", " "))
        n = len(self.loads)
        if len(flat) != len(self.slews) * n:
            raise ValueError("table size does not match its indices")
        self.rows = [flat[k * n:(k + 1) * n] for k in range(len(self.slews))]

    @staticmethod
    def _segment(axis, value):
        k = min(max(bisect_right(axis, value) - 1, 0), len(axis) - 2)
        return k, (value - axis[k]) / (axis[k + 1] - axis[k])

    def __call__(self, slew, load):
        i, u = self._segment(self.slews, slew)
        j, v = self._segment(self.loads, load)
        r = self.rows
        low = r[i][j] + (r[i][j + 1] - r[i][j]) * v
        high = r[i + 1][j] + (r[i + 1][j + 1] - r[i + 1][j]) * v
        return low + (high - low) * u


class Arc:
    """One timing arc: delay and output slew for an input edge."""

    def __init__(self, cell, related, output, sense, tables):
        self.cell, self.related, self.output = cell, related, output
        self.sense = sense
        self.tables = tables

    def output_rises(self, input_rises):
        return input_rises if self.sense == "positive_unate" else not input_rises

    def __call__(self, input_rises, slew, load):
        """delay, output slew and whether the output rises"""
        rises = self.output_rises(input_rises)
        edge = "rise" if rises else "fall"
        return (self.tables["cell_" + edge](slew, load),
                self.tables[edge + "_transition"](slew, load), rises)


class Liberty:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self._cells = {}

    def _cell(self, name):
        if name not in self._cells:
            m = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(name), self.text)
            if not m:
                raise KeyError("%s: no cell %s" % (self.path, name))
            self._cells[name] = _block(self.text, m.end())
        return self._cells[name]

    def _pin(self, cell, pin):
        body = self._cell(cell)
        m = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)' % re.escape(pin), body)
        if not m:
            raise KeyError("%s: no pin %s/%s" % (self.path, cell, pin))
        return _block(body, m.end())

    def capacitance(self, cell, pin):
        body = self._pin(cell, pin)
        # the pin's own attribute, not one of a nested group
        depth = 0
        for line in body.splitlines():
            depth += line.count("{") - line.count("}")
            m = re.match(r"\s*capacitance\s*:\s*([-+0-9.eE]+)", line)
            if m and depth == 0:
                return float(m.group(1))
        raise KeyError("%s: no capacitance on %s/%s" % (self.path, cell, pin))

    def arc(self, cell, related, output):
        body = self._pin(cell, output)
        for m in re.finditer(r"\btiming\s*\(\s*\)", body):
            group = _block(body, m.end())
            rel = re.search(r'related_pin\s*:\s*"?(\w+)"?', group)
            if not rel or rel.group(1) != related:
                continue
            sense = re.search(r'timing_sense\s*:\s*"?(\w+)"?', group)
            tables = {}
            for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                t = re.search(r"\b%s\s*\(" % kind, group)
                if t:
                    tables[kind] = Table(_block(group, t.end()))
            if len(tables) == 4:
                return Arc(cell, related, output, sense.group(1) if sense else "positive_unate", tables)
        raise KeyError("%s: no arc %s -> %s of %s" % (self.path, related, output, cell))

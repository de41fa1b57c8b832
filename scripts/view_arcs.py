#!/usr/bin/env python3
"""Compare port arcs of a hand-off timing model with the flat sign-off timing.

Usage: view_arcs.py MODEL.lib STA.tsv CORNER PORT...

MODEL.lib is a timing model that make handoff wrote, STA.tsv the table that
the sign-off's timing check wrote for the same corner in the func mode
(build/signoff/NAME/timing/func/CORNER/sta.tsv). For each port the script
prints one row per arc:

  input   setup and hold to its clock
  output  clock to output, latest (setup) and earliest (hold)

The model's figure is read at a clock and data transition of 0 and, for an
output, at the port's pin capacitance plus the load that the constraints put
on it. The flat figure is worked back from the port's worst slack, its
budget, the reference register's clock arrival and the clock uncertainty, so
it holds the derates and the uncertainty that the model leaves out.

Every port must have its arcs in the model and its slacks, budget and
reference in the table; a missing one is an error (exit 1), never a blank.
"""

import re
import sys


def fail(message):
    print(f"view_arcs: FAIL {message}")
    sys.exit(1)


def read_liberty(path, ports):
    """Return {port: {"templates": ..., "arcs": [...], "cap": float}}."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    templates = {}
    for match in re.finditer(r'lu_table_template\((\w+)\)\s*\{(.*?)\}', text, re.S):
        body = match.group(2)
        names = re.findall(r'variable_\d\s*:\s*(\w+)', body)
        indexes = [[float(v) for v in idx.split(",")]
                   for idx in re.findall(r'index_\d\("([^"]*)"\)', body)]
        templates[match.group(1)] = (names, indexes)
    result = {}
    for port in ports:
        start = text.find(f'pin("{port}")')
        if start < 0:
            fail(f"{path} has no pin {port}")
        end = text.find('pin("', start + 5)
        block = text[start:end if end > 0 else len(text)]
        cap = re.search(r'\bcapacitance\s*:\s*([-\d.]+)', block)
        arcs = []
        for timing in re.finditer(r'timing\(\)\s*\{(.*?)\n\s*\}\s*\n\s*(?=timing\(\)|\})', block, re.S):
            body = timing.group(1)
            kind = re.search(r'timing_type\s*:\s*(\w+)', body)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
            tables = {}
            for table in re.finditer(r'(\w+)\((\w+)\)\s*\{\s*values\((.*?)\);', body, re.S):
                rows = [[float(v) for v in row.split(",")]
                        for row in re.findall(r'"([^"]*)"', table.group(3))]
                tables[table.group(1)] = (table.group(2), rows)
            if kind and related:
                arcs.append((kind.group(1), related.group(1), tables))
        if not arcs:
            fail(f"{path} has no timing arc on {port}")
        result[port] = {"arcs": arcs, "cap": float(cap.group(1)) if cap else 0.0}
    return templates, result


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    for i in range(len(index) - 1):
        if x <= index[i + 1] or i == len(index) - 2:
            x0, x1 = index[i], index[i + 1]
            return values[i] + (values[i + 1] - values[i]) * (x - x0) / (x1 - x0)
    return values[-1]


def table_value(templates, template, rows, load):
    """Entry at transition 0; along a capacitance axis at load."""
    names, indexes = templates[template]
    if len(names) == 1:
        row = rows[0]
        if names[0].endswith("capacitance"):
            return interpolate(indexes[0], row, load)
        return row[0]
    first = rows[0]
    if names[1].endswith("capacitance"):
        return interpolate(indexes[1], first, load)
    return first[0]


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    period, reference, uncertainty, delays, loads, slacks = {}, {}, {}, {}, {}, {}
    for line in lines:
        field = line.split("\t")
        if field[0] == "clock":
            period[field[1]] = float(field[2]) * 1000
        elif field[0] == "reference":
            reference[field[1]] = float(field[3]) * 1000
        elif field[0] == "sdc" and field[1] == "set_clock_uncertainty":
            uncertainty[(field[4], field[2])] = float(field[3]) * 1000
        elif field[0] == "sdc" and field[1] in ("set_input_delay", "set_output_delay"):
            port = field[-1].removeprefix("ports:")
            clock = field[4].removeprefix("clocks:")
            bound = "max" if "-max" in field else "min"
            delays[(port, bound)] = (clock, float(field[2]) * 1000)
        elif field[0] == "sdc" and field[1] == "set_load":
            loads[field[-1].removeprefix("ports:")] = float(field[3])
        elif field[0] == "slack":
            bound, kind = field[1], field[2]
            value = float(field[4]) * 1000
            port = field[5] if kind.startswith("output") else field[6]
            key = (port, bound)
            slacks[key] = min(value, slacks.get(key, value))
    return period, reference, uncertainty, delays, loads, slacks


def main():
    if len(sys.argv) < 5:
        fail("usage: view_arcs.py MODEL.lib STA.tsv CORNER PORT...")
    model, table, corner, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    templates, pins = read_liberty(model, ports)
    period, reference, uncertainty, delays, loads, slacks = read_table(table)
    print(f"view_arcs: {model} against {table} ({corner})")
    print("arc\tmodel_ps\tflat_ps\tdifference_ps")
    for port in ports:
        for bound in ("max", "min"):
            if (port, bound) not in delays:
                fail(f"{table} has no {bound} delay on {port}")
            if (port, bound) not in slacks:
                fail(f"{table} has no {bound} slack from or to {port}")
        clock, budget = delays[(port, "max")]
        _, least = delays[(port, "min")]
        if clock not in reference or clock not in period:
            fail(f"{table} has no reference or period for {clock}")
        ref, t = reference[clock], period[clock]
        arcs = pins[port]["arcs"]
        kinds = {kind for kind, related, _ in arcs if related == clock}
        if "setup_rising" in kinds:
            setup = max(table_value(templates, tpl, rows, 0)
                        for kind, related, tables in arcs
                        if kind == "setup_rising" and related == clock
                        for tpl, rows in tables.values())
            hold = max(table_value(templates, tpl, rows, 0)
                       for kind, related, tables in arcs
                       if kind == "hold_rising" and related == clock
                       for tpl, rows in tables.values())
            flat_setup = t - ref - budget - slacks[(port, "max")]
            flat_hold = ref + least - slacks[(port, "min")]
            print(f"{port} setup to {clock}\t{setup:.1f}\t{flat_setup:.1f}\t{flat_setup - setup:.1f}")
            print(f"{port} hold to {clock}\t{hold:.1f}\t{flat_hold:.1f}\t{flat_hold - hold:.1f}")
        elif "rising_edge" in kinds:
            if port not in loads:
                fail(f"{table} has no load on {port}")
            load = pins[port]["cap"] + loads[port]
            delays_ps = [table_value(templates, tpl, rows, load)
                         for kind, related, tables in arcs
                         if kind == "rising_edge" and related == clock
                         for name, (tpl, rows) in tables.items()
                         if name in ("cell_rise", "cell_fall")]
            if not delays_ps:
                fail(f"{model} has no clock-to-output table on {port}")
            late = t + ref - budget - uncertainty.get((clock, "-setup"), 0) - slacks[(port, "max")]
            early = ref + least + uncertainty.get((clock, "-hold"), 0) + slacks[(port, "min")]
            print(f"{port} latest clock to output\t{max(delays_ps):.1f}\t{late:.1f}\t{late - max(delays_ps):.1f}")
            print(f"{port} earliest clock to output\t{min(delays_ps):.1f}\t{early:.1f}\t{early - min(delays_ps):.1f}")
        else:
            fail(f"{model} has no setup or clock-to-output arc from {clock} on {port}")


if __name__ == "__main__":
    main()

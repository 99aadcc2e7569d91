#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lib_view_tables.py  A partition's timing view with tables over transitions
# -----------------------------------------------------------------------------
# Usage: lib_view_tables.py --base LIB [LIB ...] --clock-slews PS [PS ...]
#                           --data-slews PS [PS ...] --constraints TSV
#                           --loads FF [FF ...] --outputs TSV
#                           --output LIB --output-early LIB [--tolerance PS]
#
# Builds the views that the top reads from the files of views_timing.tcl:
#   --base         the models that write_timing_model wrote for one corner,
#                  one for each clock pin transition of --clock-slews, in
#                  that order; they differ only in their numbers
#   --constraints  the input constraints of views_timing.tcl
#   --outputs      the clock-to-output delays and transitions at the ports of
#                  views_timing.tcl, latest and earliest, over --clock-slews
#                  and the loads --loads
# The first base file is the frame of both views. In it:
#   - every setup_rising and hold_rising constraint becomes a table over the
#     data input's transition (--data-slews) and the clock pin's transition
#     (--clock-slews), from the derated rows of the constraints file;
#   - every rising_edge (clock-to-output) arc gets tables over the clock
#     pin's transition and the load at the port, from the latest rows in
#     --output and from the earliest rows in --output-early (the view for
#     the early paths, read with read_liberty -min);
#   - every output pin's capacitance (the partition's wire on the net, in
#     write_timing_model's view) becomes 0, since the tables hold that wire;
#   - the clock tree path arcs stay as the first base file has them.
# Before anything is replaced, each scalar constraint of the first base file
# must equal the calibration row of the constraints file within --tolerance,
# so that the rows are known to measure what write_timing_model measured.
# An earliest delay above the latest one, or a delay that falls as the load
# grows, stops the script, as does any other timing type, a missing row, a
# base file of another shape or a time unit other than 1ps.

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
KNOWN_TYPES = {"setup_rising", "hold_rising", "rising_edge",
               "min_clock_tree_path", "max_clock_tree_path"}
DELAY_GROUPS = ("cell_rise", "rise_transition", "cell_fall", "fall_transition")


def fail(message):
    sys.exit(f"lib_view_tables: {message}")


def read_constraints(path):
    calibration, derated = {}, {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["kind", "clock_slew", "data_slew", "port", "edge", "setup", "hold"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{path}:{number}: {len(fields)} fields, not 7")
            kind, clock_slew, data_slew, port, edge, setup, hold = fields
            values = tuple(None if v == "-" else float(v) for v in (setup, hold))
            if kind == "calibration":
                calibration[(port, edge)] = values
            elif kind == "derated":
                derated[(float(clock_slew), float(data_slew), port, edge)] = values
            else:
                fail(f"{path}:{number}: unknown kind {kind}")
    if not calibration or not derated:
        fail(f"{path}: no calibration or no derated rows")
    return calibration, derated


def read_outputs(path, clock_slews, loads):
    """{(kind, clock, load, port, edge): (delay, transition)}, checked."""
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["kind", "clock_slew", "load", "port", "edge", "delay", "transition"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{path}:{number}: {len(fields)} fields, not 7")
            kind, clock, load, port, edge, delay, transition = fields
            if kind not in ("late", "early"):
                fail(f"{path}:{number}: unknown kind {kind}")
            values = None if delay == "-" else (float(delay), float(transition))
            rows[(kind, float(clock), float(load), port, edge)] = values
    for (kind, clock, load, port, edge), values in rows.items():
        if kind != "late" or values is None:
            continue
        early = rows.get(("early", clock, load, port, edge))
        if early is not None and early[0] > values[0] + 0.01:
            fail(f"{port} {edge} at clock {clock:g} ps, {load:g} fF: earliest delay "
                 f"{early[0]:.4f} ps above the latest {values[0]:.4f} ps")
    for kind in ("late", "early"):
        for (k, clock, load, port, edge), values in rows.items():
            if k != kind or values is None or load == loads[0]:
                continue
            lower = rows.get((kind, clock, loads[loads.index(load) - 1], port, edge))
            if lower is not None and values[0] < lower[0] - 0.01:
                fail(f"{port} {edge} {kind} at clock {clock:g} ps: delay falls from "
                     f"{lower[0]:.4f} ps to {values[0]:.4f} ps as the load grows to {load:g} fF")
    return rows


def blocks(lines):
    """Yield (start, end) line ranges of every timing() group."""
    index = 0
    while index < len(lines):
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", lines[index]):
            depth, end = 0, index
            while True:
                depth += lines[end].count("{") - lines[end].count("}")
                if depth == 0:
                    break
                end += 1
                if end >= len(lines):
                    fail("unterminated timing group")
            yield index, end
            index = end + 1
        else:
            index += 1


def pin_at(lines, index):
    for back in range(index, -1, -1):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', lines[back])
        if match:
            return match.group(1)
    fail(f"no pin above line {index + 1}")


def group_values(block, name):
    """Index and values lines of group `name` in a block."""
    text = "\n".join(block)
    match = re.search(name + r"\s*\(([^)]*)\)\s*\{(.*?)\}", text, re.S)
    if not match:
        return None
    template, body = match.group(1).strip(), match.group(2)
    index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', body)
    values = re.search(r'values\s*\(\s*"([^"]*)"\s*\)', body)
    if not values:
        fail(f"group {name} without values")
    return template, (index.group(1) if index else None), values.group(1)


def group_range(block, name):
    """First and last line of group `name` in a block, or None."""
    for first, line in enumerate(block):
        if re.match(r"\s*" + name + r"\s*\(", line):
            depth, last = 0, first
            while True:
                depth += block[last].count("{") - block[last].count("}")
                if depth == 0:
                    return first, last
                last += 1
                if last >= len(block):
                    fail(f"unterminated group {name}")
    return None


def rebuilt(block, names, body):
    """The block without the groups `names`, with `body` before its end."""
    drop = set()
    for name in names:
        found = group_range(block, name)
        if found:
            drop.update(range(found[0], found[1] + 1))
    kept = [line for number, line in enumerate(block[:-1]) if number not in drop]
    return kept + body + [block[-1]]


def numbers(text):
    return [float(v) for v in text.replace(",", " ").split()]


def fmt(values):
    return ", ".join(f"{v:.5f}" for v in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", nargs="+", required=True)
    parser.add_argument("--clock-slews", nargs="+", type=float, required=True)
    parser.add_argument("--data-slews", nargs="+", type=float, required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--loads", nargs="+", type=float, required=True)
    parser.add_argument("--outputs", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--output-early", required=True)
    parser.add_argument("--tolerance", type=float, default=0.01)
    args = parser.parse_args()

    if len(args.base) != len(args.clock_slews):
        fail(f"{len(args.base)} base files for {len(args.clock_slews)} clock transitions")
    for slews in (args.clock_slews, args.data_slews, args.loads):
        if sorted(slews) != slews or len(set(slews)) != len(slews) or len(slews) < 2:
            fail(f"axis {slews} is not at least two values, ascending")

    texts = [open(path).read() for path in args.base]
    shape = NUMBER.sub("#", texts[0])
    for path, text in zip(args.base[1:], texts[1:]):
        if NUMBER.sub("#", text) != shape:
            fail(f"{path} differs from {args.base[0]} in more than its numbers")
    if not re.search(r'time_unit\s*:\s*"1ps"', texts[0]):
        fail(f"{args.base[0]}: time unit is not 1ps")

    calibration, derated = read_constraints(args.constraints)
    outputs = read_outputs(args.outputs, args.clock_slews, args.loads)
    lines = [text.split("\n") for text in texts]
    frame = lines[0]

    out, early_out, last = [], [], 0
    checked = replaced_checks = replaced_delays = 0
    worst_calibration = 0.0
    for start, end in blocks(frame):
        block = frame[start:end + 1]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", "\n".join(block))
        if not kind or kind.group(1) not in KNOWN_TYPES:
            fail(f"line {start + 1}: timing type {kind.group(1) if kind else 'missing'} not handled")
        kind = kind.group(1)
        indent = block[0][: len(block[0]) - len(block[0].lstrip())]
        inner = indent + "  "

        if kind in ("setup_rising", "hold_rising"):
            port = pin_at(frame, start)
            column = 0 if kind == "setup_rising" else 1
            body = []
            for edge, group in (("rise", "rise_constraint"), ("fall", "fall_constraint")):
                found = group_values(block, group)
                if found is None:
                    continue
                template, _, value = found
                if template != "scalar":
                    fail(f"{port} {kind} {group} is not a scalar")
                scalar = float(value)
                reference = calibration.get((port, edge))
                if reference is None or reference[column] is None:
                    fail(f"no calibration row for {port} {edge} {kind}")
                difference = abs(scalar - reference[column])
                worst_calibration = max(worst_calibration, difference)
                if difference > args.tolerance:
                    fail(f"{port} {edge} {kind}: view {scalar:.4f} ps, calibration "
                         f"{reference[column]:.4f} ps, {difference:.4f} ps apart")
                checked += 1
                rows = []
                for data_slew in args.data_slews:
                    row = []
                    for clock_slew in args.clock_slews:
                        entry = derated.get((clock_slew, data_slew, port, edge))
                        if entry is None or entry[column] is None:
                            fail(f"no derated row for {port} {edge} {kind} at clock "
                                 f"{clock_slew:g} ps, data {data_slew:g} ps")
                        row.append(entry[column])
                    rows.append(row)
                body += [f"{inner}{group}(view_check) {{",
                         f'{inner}  index_1("{fmt(args.data_slews)}");',
                         f'{inner}  index_2("{fmt(args.clock_slews)}");',
                         f"{inner}  values(" + ", \\\n".join(
                             (f'{inner}    ' if i else "") + f'"{fmt(row)}"' for i, row in enumerate(rows)) + ");",
                         f"{inner}}}"]
                replaced_checks += 1
            if not body:
                fail(f"{port} {kind} has no constraint")
            kept = frame[last:start] + rebuilt(block, ("rise_constraint", "fall_constraint"), body)
            out += kept
            early_out += kept
            last = end + 1
        elif kind == "rising_edge":
            port = pin_at(frame, start)
            bodies = {"late": [], "early": []}
            for group in DELAY_GROUPS:
                if group_values(block, group) is None:
                    continue
                edge = "rise" if "rise" in group else "fall"
                column = 0 if group.startswith("cell_") else 1
                for kind_name, body in bodies.items():
                    rows = []
                    for clock_slew in args.clock_slews:
                        row = []
                        for load in args.loads:
                            key = (kind_name, clock_slew, load, port, edge)
                            if key not in outputs:
                                fail(f"no {kind_name} output row for {port} {edge} at clock "
                                     f"{clock_slew:g} ps, {load:g} fF")
                            entry = outputs[key]
                            if entry is None:
                                fail(f"{port} {edge} has a clock-to-output arc in the view but no "
                                     f"{kind_name} path at clock {clock_slew:g} ps, {load:g} fF")
                            row.append(entry[column])
                        rows.append(row)
                    body += [f"{inner}{group}(view_output) {{",
                             f'{inner}  index_1("{fmt(args.clock_slews)}");',
                             f'{inner}  index_2("{fmt(args.loads)}");',
                             f"{inner}  values(" + ", \\\n".join(
                                 (f'{inner}    ' if i else "") + f'"{fmt(row)}"' for i, row in enumerate(rows)) + ");",
                             f"{inner}}}"]
                replaced_delays += 1
            if not bodies["late"]:
                fail(f"line {start + 1}: rising_edge arc without tables")
            out += frame[last:start] + rebuilt(block, DELAY_GROUPS, bodies["late"])
            early_out += frame[last:start] + rebuilt(block, DELAY_GROUPS, bodies["early"])
            last = end + 1
    out += frame[last:]
    early_out += frame[last:]

    # An output pin's capacitance is the partition's own wire on the net, in
    # write_timing_model's view, and the top adds it to the load of its net.
    # The tables above hold that wire already, from the port's parasitics,
    # and are indexed by the load beyond the port, so it is set to 0.
    pin_outputs = 0
    def no_output_capacitance(match):
        nonlocal pin_outputs
        pin_outputs += 1
        return match.group(1) + "0.0000;"
    output_pin = re.compile(r'(pin\s*\(\s*"?[^")]+"?\s*\)\s*\{\s*direction\s*:\s*output\s*;\s*capacitance\s*:\s*)'
                            + NUMBER.pattern + r"\s*;")
    out = output_pin.sub(no_output_capacitance, "\n".join(out)).split("\n")
    early_count = pin_outputs
    early_out = output_pin.sub(no_output_capacitance, "\n".join(early_out)).split("\n")
    outputs_in_frame = len(re.findall(r'pin\s*\(\s*"?[^")]+"?\s*\)\s*\{\s*direction\s*:\s*output\s*;',
                                      "\n".join(frame)))
    if early_count != outputs_in_frame or pin_outputs != 2 * outputs_in_frame:
        fail(f"{outputs_in_frame} output pins, {early_count} with a capacitance right after their direction")

    # Templates, after the last one of the frame
    added = ["  lu_table_template(view_check) {",
             "    variable_1 : constrained_pin_transition;",
             "    variable_2 : related_pin_transition;",
             f'    index_1("{fmt(args.data_slews)}");',
             f'    index_2("{fmt(args.clock_slews)}");',
             "  }",
             "  lu_table_template(view_output) {",
             "    variable_1 : input_net_transition;",
             "    variable_2 : total_output_net_capacitance;",
             f'    index_1("{fmt(args.clock_slews)}");',
             f'    index_2("{fmt(args.loads)}");',
             "  }"]
    texts_out = []
    for lines_out in (out, early_out):
        text = "\n".join(lines_out)
        templates = list(re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S))
        if not templates:
            fail("the frame has no lu_table_template")
        cut = templates[-1].end()
        texts_out.append(text[:cut] + "\n" + "\n".join(added) + text[cut:])

    unused = len({(p, e) for (_, _, p, e) in derated}) * 2 - replaced_checks
    for path, text in zip((args.output, args.output_early), texts_out):
        with open(path, "w") as handle:
            handle.write(text)
    print(f"{args.output}: {replaced_checks} input constraints as tables over "
          f"{len(args.data_slews)} input and {len(args.clock_slews)} clock transitions "
          f"({checked} checked against calibration, largest difference {worst_calibration:.4f} ps), "
          f"{replaced_delays} clock-to-output tables over {len(args.clock_slews)} clock transitions and "
          f"{len(args.loads)} loads at the port (latest in {args.output}, earliest in {args.output_early}); "
          f"{unused} constraint rows have no arc in the view")


if __name__ == "__main__":
    main()

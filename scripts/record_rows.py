#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# record_rows.py  A level's rows of runs/signoff.csv from a sign-off excerpt
# -----------------------------------------------------------------------------
# Usage: record_rows.py EXCERPT [CSV]
#
# signoff run --record writes a run's figures to runs/signoff.csv, which the
# record check of later runs compares against. A run made without --record
# still prints its figures: the verdict excerpts in runs/ keep the line
#   signoff 1.6d: LEVEL (block, asap7); ...
#   figures: name=value name=value ...
# This script replaces LEVEL's rows of CSV (default runs/signoff.csv) with
# the excerpt's figures (an exponent written out, with the printed
# digits), and leaves the other levels' rows as
# they are; rows stay sorted by level and figure. It stops with an error,
# and writes nothing, when the excerpt has no level line or no figures
# line, when a figure is not a number, or when the excerpt's figures and
# LEVEL's present rows do not name the same figures.
import csv
import pathlib
import re
import sys


def fail(text):
    sys.exit(f"record_rows: {text}")


def main(argv):
    if len(argv) not in (2, 3):
        fail("usage: record_rows.py EXCERPT [CSV]")
    excerpt = pathlib.Path(argv[1]).read_text().splitlines()
    table = pathlib.Path(argv[2] if len(argv) == 3 else "runs/signoff.csv")

    levels = [m.group(1) for line in excerpt
              if (m := re.match(r"signoff \S+: (\S+) \(block,", line))]
    figure_lines = [line for line in excerpt if line.startswith("figures: ")]
    if len(levels) != 1:
        fail(f"{argv[1]}: {len(levels)} level lines, not one")
    if len(figure_lines) != 1:
        fail(f"{argv[1]}: {len(figure_lines)} figures lines, not one")
    level = levels[0]

    figures = {}
    for item in figure_lines[0][len("figures: "):].split():
        name, sep, value = item.partition("=")
        if not sep or not name:
            fail(f"{argv[1]}: unreadable figure '{item}'")
        try:
            float(value)
        except ValueError:
            fail(f"{argv[1]}: figure {name} is not a number ('{value}')")
        # 3.2061e+05 is written 320610, as --record writes such figures
        plain = f"{float(value):.6g}"
        figures[name] = value if "e" in plain else plain

    with table.open(newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["name", "figure", "value"]:
        fail(f"{table}: no header 'name,figure,value'")
    body = rows[1:]
    present = {row[1] for row in body if row[0] == level}
    if present != set(figures):
        fail(f"{table}: {level} records {sorted(present)}, the excerpt gives {sorted(figures)}")

    body = [row for row in body if row[0] != level]
    body += [[level, name, value] for name, value in figures.items()]
    body.sort(key=lambda row: (row[0], row[1]))
    with table.open("w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(rows[0])
        writer.writerows(body)
    print(f"record_rows: {len(figures)} rows of {level} written to {table}")


if __name__ == "__main__":
    main(sys.argv)

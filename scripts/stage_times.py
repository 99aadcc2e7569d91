#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stage_times.py  When each stage of a build ran, from its marker files
# -----------------------------------------------------------------------------
# Usage: stage_times.py [--partial] BUILD_DIR START_EPOCH
#
# Each stage of the Makefile writes BUILD/LEVEL/STAGE.sum (the checksum of its
# inputs) just before it runs and touches BUILD/LEVEL/STAGE.done once it has
# finished, so that in a build that started empty a stage ran from the first
# file's date to the second's. A level's sign-off run writes
# BUILD/signoff/LEVEL/, which it empties first, and BUILD/signoff_LEVEL.log,
# which ends on its verdict line and then has the verdict's date; its start is taken as the date of the
# earliest file in that folder, since the first files come seconds in. The
# table gives each stage's start and end in minutes from START_EPOCH (the
# moment the build was started) and its length.
#
# It stops with an error when a stage's marker is missing or a stage ends
# before it starts, so that a build that stopped part-way cannot read as a
# whole one. With --partial, for a build still running or stopped, a stage
# or run not finished is listed as such, with its start where it has one,
# and the table is headed as partial. A build that stopped and went on again later is told by a gap:
# the table shows when each stage ran, not why it waited.
import os
import pathlib
import sys

LEVELS = ("kvq_lane", "kvq_packer", "jamuna_kvq")
STAGES = ("synth", "floorplan", "place", "cts", "route", "eco", "vt", "final", "views")


def main():
    args = sys.argv[1:]
    partial = "--partial" in args
    args = [a for a in args if a != "--partial"]
    if len(args) != 2:
        raise SystemExit("usage: stage_times.py [--partial] BUILD_DIR START_EPOCH")
    build = pathlib.Path(args[0])
    start = float(args[1])

    def unfinished(what):
        if not partial:
            raise SystemExit(f"stage_times: {what}")

    rows = []
    for level in LEVELS:
        for stage in STAGES:
            begin = build / level / f"{stage}.sum"
            end = build / level / f"{stage}.done"
            t0 = begin.stat().st_mtime if begin.is_file() else None
            t1 = end.stat().st_mtime if end.is_file() else None
            if t0 is None or t1 is None:
                unfinished(f"no {begin if t0 is None else end}")
            elif t1 < t0:
                raise SystemExit(f"stage_times: {level} {stage} ends before it starts")
            rows.append((level, stage, t0, t1))
        log = build / f"signoff_{level}.log"
        folder = build / "signoff" / level
        files = [f for f in folder.rglob("*") if f.is_file()] if folder.is_dir() else []
        t0 = min(f.stat().st_mtime for f in files) if files else None
        # A run has finished once its log ends on its verdict line.
        verdict = log.is_file() and log.read_text().rstrip().splitlines()[-1:] != [] and \
            log.read_text().rstrip().splitlines()[-1].startswith("SIGNOFF ")
        t1 = log.stat().st_mtime if verdict else None
        final = build / level / "final.done"
        if t0 is None or t1 is None or not final.is_file():
            unfinished(f"no finished sign-off run of {level} ({log}, {folder})")
            t1 = None
        elif t1 < t0 or t0 < final.stat().st_mtime:
            raise SystemExit(f"stage_times: the sign-off run of {level} is not between its final stage and its verdict")
        rows.append((level, "signoff run", t0, t1))
    if partial:
        print("partial: stages and runs without an end had not finished when this table was made")
    print(f"{'level':<12} {'stage':<12} {'start min':>9} {'end min':>9} {'length min':>10}")

    def minutes(t):
        return f"{(t - start) / 60:9.1f}" if t is not None else f"{'-':>9}"

    for level, stage, t0, t1 in rows:
        length = f"{(t1 - t0) / 60:10.1f}" if t0 is not None and t1 is not None else f"{'-':>10}"
        print(f"{level:<12} {stage:<12} {minutes(t0)} {minutes(t1)} {length}")
    ends = [t1 for _, _, _, t1 in rows if t1 is not None]
    if ends:
        print(f"last finished stage or run ended {(max(ends) - start) / 60:.1f} min after the start")


if __name__ == "__main__":
    main()

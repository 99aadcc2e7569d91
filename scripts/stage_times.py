#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stage_times.py  When each stage of a build ran, from its marker files
# -----------------------------------------------------------------------------
# Usage: stage_times.py BUILD_DIR START_EPOCH
#
# Each stage of the Makefile writes BUILD/LEVEL/STAGE.sum (the checksum of its
# inputs) just before it runs and touches BUILD/LEVEL/STAGE.done once it has
# finished, so that in a build that started empty a stage ran from the first
# file's date to the second's. A level's sign-off run writes
# BUILD/signoff/LEVEL/, which it empties first, and BUILD/signoff_LEVEL.log,
# whose date is its verdict's; its start is taken as the date of the
# earliest file in that folder, since the first files come seconds in. The
# table gives each stage's start and end in minutes from START_EPOCH (the
# moment the build was started) and its length.
#
# It stops with an error when a stage's marker is missing or a stage ends
# before it starts, so that a build that stopped part-way cannot read as a
# whole one. A build that stopped and went on again later is told by a gap:
# the table shows when each stage ran, not why it waited.
import os
import pathlib
import sys

LEVELS = ("kvq_lane", "kvq_packer", "jamuna_kvq")
STAGES = ("synth", "floorplan", "place", "cts", "route", "eco", "vt", "final", "views")


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: stage_times.py BUILD_DIR START_EPOCH")
    build = pathlib.Path(sys.argv[1])
    start = float(sys.argv[2])
    rows = []
    for level in LEVELS:
        for stage in STAGES:
            begin = build / level / f"{stage}.sum"
            end = build / level / f"{stage}.done"
            for marker in (begin, end):
                if not marker.is_file():
                    raise SystemExit(f"stage_times: no {marker}")
            t0 = begin.stat().st_mtime
            t1 = end.stat().st_mtime
            if t1 < t0:
                raise SystemExit(f"stage_times: {level} {stage} ends before it starts")
            rows.append((level, stage, t0, t1))
        log = build / f"signoff_{level}.log"
        if not log.is_file():
            raise SystemExit(f"stage_times: no {log}")
        files = [f for f in (build / "signoff" / level).rglob("*") if f.is_file()]
        if not files:
            raise SystemExit(f"stage_times: no files of the sign-off run in {build / 'signoff' / level}")
        t0 = min(f.stat().st_mtime for f in files)
        t1 = log.stat().st_mtime
        if t1 < t0 or t0 < (build / level / "final.done").stat().st_mtime:
            raise SystemExit(f"stage_times: the sign-off run of {level} is not between its final stage and its verdict")
        rows.append((level, "signoff run", t0, t1))
    print(f"{'level':<12} {'stage':<12} {'start min':>9} {'end min':>9} {'length min':>10}")
    for level, stage, t0, t1 in rows:
        print(f"{level:<12} {stage:<12} {(t0 - start) / 60:9.1f} {(t1 - start) / 60:9.1f} {(t1 - t0) / 60:10.1f}")
    last = max(t1 for _, _, _, t1 in rows)
    print(f"last sign-off run or stage ended {(last - start) / 60:.1f} min after the start")


if __name__ == "__main__":
    main()

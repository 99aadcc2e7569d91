#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# arith_vectors.py  Expected vectors for the arithmetic unit testbenches
# -----------------------------------------------------------------------------
import argparse
import multiprocessing
import os
import random

import arith_reference as ref

WIDTHS = (0, 1)


# ---------------------------------------------------------------- Operand sets

def valid_maxima():
    """Zero and every finite normal magnitude."""
    yield 0
    for exponent in range(1, 255):
        for fraction in range(128):
            yield (exponent << 7) | fraction


def sweep_reciprocals(width_int4):
    """Zero, the largest finite and one reciprocal for every exponent field."""
    recips = [0x0000, ref.LARGEST_FINITE]
    for exponent in range(1, 255):
        fraction = (37 * exponent + 53 * width_int4) & 0x7F
        recips.append((exponent << 7) | fraction)
    return recips


# ---------------------------------------------------------------- Writers

def write_condition(path):
    with open(path, "w") as out:
        for element in range(1 << 16):
            out.write(f"{element:04x} {ref.condition(element):04x}\n")


def write_maximum_unit(path, function):
    with open(path, "w") as out:
        for width_int4 in WIDTHS:
            for maximum in valid_maxima():
                result = function(maximum, width_int4)
                out.write(f"{maximum:04x} {width_int4} {result:04x}\n")


def sweep_block(task):
    recip, width_int4 = task
    lines = []
    for element in range(1 << 16):
        conditioned = ref.condition(element)
        result = ref.code(conditioned, recip, width_int4)
        lines.append(f"{conditioned:04x} {recip:04x} {width_int4} {result:02x}\n")
    return "".join(lines)


def write_datapath_sweep(path, jobs):
    tasks = [(recip, width_int4) for width_int4 in WIDTHS for recip in sweep_reciprocals(width_int4)]
    with multiprocessing.Pool(jobs) as pool, open(path, "w") as out:
        for block in pool.imap(sweep_block, tasks):
            out.write(block)


def random_pair(generator, recip_tables):
    """An element and a reciprocal, mostly from the range that real tiles use."""
    element = ref.condition(generator.getrandbits(16))
    width_int4 = generator.getrandbits(1)
    kind = generator.randrange(3)

    # Reciprocal of a maximum at least as large as the element
    if kind == 0:
        magnitude = element & 0x7FFF
        maximum = generator.randrange(magnitude, 0x7F80) if magnitude else generator.randrange(0x7F80)
        if 0 < maximum < 0x0080:
            maximum = 0x0080
        recip = recip_tables[width_int4][maximum]

    # Exponent sum near the rounding range
    elif kind == 1:
        exponent = min(254, max(1, 256 - ((element >> 7) & 0xFF) + generator.randrange(-6, 8)))
        recip = (exponent << 7) | generator.getrandbits(7)

    # Any positive reciprocal
    else:
        recip = generator.randrange(0x7F80)
        if recip < 0x0080:
            recip = 0x0000

    return element, recip, width_int4


def random_block(task):
    seed, count, recip_tables = task
    generator = random.Random(seed)
    lines = []
    for _ in range(count):
        element, recip, width_int4 = random_pair(generator, recip_tables)
        result = ref.code(element, recip, width_int4)
        lines.append(f"{element:04x} {recip:04x} {width_int4} {result:02x}\n")
    return "".join(lines)


def write_datapath_random(path, jobs, count, seed):
    recip_tables = [[ref.reciprocal(m, w) if ((m >> 7) & 0xFF) not in (0, 255) else 0 for m in range(1 << 15)]
                    for w in WIDTHS]
    block = 100_000
    tasks = [(seed * 1_000_003 + index, min(block, count - start), recip_tables)
             for index, start in enumerate(range(0, count, block))]
    with multiprocessing.Pool(jobs) as pool, open(path, "w") as out:
        for text in pool.imap(random_block, tasks):
            out.write(text)


def write_max_tree(path, count, seed):
    generator = random.Random(seed)
    with open(path, "w") as out:
        for index in range(count):
            pattern = index % 4

            # Uniform magnitudes
            if pattern == 0:
                values = [generator.getrandbits(15) for _ in range(32)]

            # Near ties: one base value with a few low bits changed
            elif pattern == 1:
                base = generator.getrandbits(15)
                values = [base ^ generator.getrandbits(generator.randrange(1, 4)) for _ in range(32)]

            # The largest value at a chosen position, sometimes repeated
            elif pattern == 2:
                values = [generator.getrandbits(14) for _ in range(32)]
                largest = 0x4000 | generator.getrandbits(14)
                values[(index // 4) % 32] = largest
                for _ in range(generator.randrange(3)):
                    values[generator.randrange(32)] = largest

            # Equal values and extremes
            else:
                fill = generator.choice([0x0000, 0x7FFF, 0x7F7F, generator.getrandbits(15)])
                values = [fill] * 32
                values[generator.randrange(32)] = generator.getrandbits(15)

            packed = 0
            for position, magnitude in enumerate(values):
                packed |= magnitude << (15 * position)
            out.write(f"{packed:0120x} {max(values):04x}\n")


# ---------------------------------------------------------------- Main

def main():
    parser = argparse.ArgumentParser(description="Write expected vectors for the arithmetic units.")
    parser.add_argument("outdir")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--random", type=int, default=4_000_000, help="random datapath pairs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", nargs="*", default=None,
                        help="condition scale reciprocal sweep random max_tree")
    args = parser.parse_args()

    os.makedirs(args.outdir, exist_ok=True)
    wanted = set(args.only) if args.only else {"condition", "scale", "reciprocal", "sweep", "random", "max_tree"}

    def target(name):
        return os.path.join(args.outdir, name)

    if "condition" in wanted:
        write_condition(target("condition.txt"))
    if "scale" in wanted:
        write_maximum_unit(target("scale.txt"), ref.scale)
    if "reciprocal" in wanted:
        write_maximum_unit(target("reciprocal.txt"), ref.reciprocal)
    if "max_tree" in wanted:
        write_max_tree(target("max_tree.txt"), 200_000, args.seed)
    if "random" in wanted:
        write_datapath_random(target("datapath_random.txt"), args.jobs, args.random, args.seed)
    if "sweep" in wanted:
        write_datapath_sweep(target("datapath_sweep.txt"), args.jobs)


if __name__ == "__main__":
    main()

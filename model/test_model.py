#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_model.py  Hand-worked checks of the reference model
# -----------------------------------------------------------------------------
"""Usage: python3 model/test_model.py (exits non-zero on a failure)."""

import random
import sys
import zlib

from kvq_arith import (condition, scale_of, reciprocal_of, code_of,
                       bf16_value, q_of)
from kvq_model import Beat, Config, KvqModel, run, lane_stream

failures = []


def check(name, got, expected):
    if got == expected:
        print("PASS  %s" % name)
    else:
        print("FAIL  %s: got %r, expected %r" % (name, got, expected))
        failures.append(name)


def row_beats(head, token, elements, layer=0, value=0, last=0, beats=range(4)):
    return [Beat(head, layer, token, value, b, last if b == 3 else 0,
                 elements[32 * b:32 * b + 32]) for b in beats]


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# ---- Arithmetic -------------------------------------------------------------

check("worked example scale", scale_of(0x3FC0, 0), 0x3C42)
check("worked example reciprocal", reciprocal_of(0x3FC0, 0), 0x42A9)
check("zero maximum", (scale_of(0, 1), reciprocal_of(0, 1)), (0, 0))

# Smallest normal maximum: S flushes to zero and R saturates
check("flush and saturate", (scale_of(0x0080, 0), reciprocal_of(0x0080, 0)),
      (0x0000, 0x7F7F))

check("condition subnormal", condition(0x8001), 0x0000)
check("condition infinity", (condition(0x7F80), condition(0xFF80)),
      (0x7F7F, 0xFF7F))
check("condition NaN", condition(0xFFC1), 0x0000)

# Ties go to even: M = 127 gives R = 1.0, and 2.5 -> 2, 3.5 -> 4, -0.5 -> 0
check("rne ties", [code_of(x, reciprocal_of(0x42FE, 0), 0)
                   for x in (0x4020, 0x4060, 0xBF00)], [2, 4, 0])

# Integer product against an exact Fraction product
rng = random.Random(7)
mismatches = 0
for _ in range(20000):
    int4 = rng.getrandbits(1)
    x = condition(rng.getrandbits(16))
    maximum = condition(rng.getrandbits(15)) & 0x7FFF
    reciprocal = reciprocal_of(maximum, int4)
    expected = 0
    if maximum and x & 0x7FFF:
        exact = round(bf16_value(x) * bf16_value(reciprocal))
        expected = max(-q_of(int4), min(q_of(int4), exact))
    mismatches += code_of(x, reciprocal, int4) != expected
check("codes against Fraction", mismatches, 0)

# ---- One-row tile -----------------------------------------------------------

elements = [0x3F80] * 128
beats = row_beats(head=5, token=0x1234, elements=elements, layer=9, last=1)
pages, errors = run(Config(), beats)
page = pages[1][0]
header = page[0][0]
check("one-row key page length", len(page), 38)
check("one-row header fields",
      [field(header, 0, 16), field(header, 16, 5), field(header, 24, 6),
       field(header, 32, 7), field(header, 40, 4), field(header, 48, 2),
       field(header, 128, 16), field(header, 144, 8)],
      [0x1234, 1, 5, 9, 0, 1, 0, 38])
check("one-row flags", [page[0][1:], page[-1][1:]], [(1, 0), (0, 1)])
check("one-row errors", errors, 0)

# All elements 1.0: R = 127, so row 0 codes are 127 and rows 1 to 15 are 0
code_word = page[5][0]
check("key code order", [field(code_word, 0, 8), field(code_word, 8, 8),
                         field(code_word, 128, 8)], [127, 0, 127])

# ---- Order error example ----------------------------------------------------

row = [0x4000] * 128
beats = (row_beats(0, 5, row, beats=[0, 1])
         + row_beats(4, 9, row)
         + row_beats(0, 5, row, last=1, beats=[2, 3]))
model = KvqModel(Config())
for beat in beats:
    model.accept(beat)
headers = [page[0][0] for page in model.pages[0]]
check("order example pages", len(headers), 3)
check("order example errors", model.errors, 2)
check("order example heads and tokens",
      [(field(h, 24, 6), field(h, 0, 16), field(h, 16, 5)) for h in headers],
      [(0, 5, 1), (4, 9, 1), (0, 5, 1)])
check("order example flags",
      [(field(h, 42, 1), field(h, 43, 1)) for h in headers],
      [(1, 0), (1, 0), (0, 1)])
check("order example sequence", [field(h, 128, 16) for h in headers],
      [0, 1, 2])

# Zero fill: channel 0 (word 5) is in beat 0 and channel 64 (word 21) in beat 2
first = model.pages[0][0]
third = model.pages[0][2]
check("zero fill of closed row", [field(first[5][0], 0, 8),
                                  field(first[21][0], 0, 8)], [127, 0])
check("zero fill of opened row", [field(third[5][0], 0, 8),
                                  field(third[21][0], 0, 8)], [0, 127])

# ---- CRC --------------------------------------------------------------------

for name, page in (("key", model.pages[0][0]), ("one-row", pages[1][0])):
    body = b"".join(word.to_bytes(64, "little") for word, _, _ in page[:-1])
    check("CRC of %s page" % name, page[-1][0], zlib.crc32(body))

# ---- INT4 nibble order ------------------------------------------------------

# Value tile, INT4 on layer 33: row 0 channels 0 and 1 give codes 7 and -7
elements = [0x4000, 0xC000] + [0] * 126
beats = row_beats(2, 0x40, elements, layer=33, value=1, last=1)
pages, _ = run(Config(code_width=[0, 2, 0, 0]), beats)
page = pages[2][0]
check("INT4 value page length", len(page), 19)
check("INT4 header bits", (field(page[0][0], 40, 1), field(page[0][0], 41, 1)),
      (1, 1))
check("INT4 nibble order", field(page[2][0], 0, 8), 0x97)

# ---- Lane stream ------------------------------------------------------------

tile = model.tiles[0][0]
stream = lane_stream(tile)
check("key stream length", len(stream), 1 + 16 + 128)
check("stream descriptor", stream[0][0], model.pages[0][0][0][0] & ((1 << 50) - 1))
check("stream last", [last for _, last in stream].count(1), 1)

print("%d failures" % len(failures))
sys.exit(1 if failures else 0)

# -----------------------------------------------------------------------------
# kvq_model.py  Jamuna-KVQ block reference model
# -----------------------------------------------------------------------------
"""Block model of Jamuna-KVQ: tiles, order errors, pages and lane streams.

    config = Config(code_width=[0, 0, 0, 0], head_map=[0xE4E4E4E4] * 4)
    pages, errors = run(config, beats)

beats is a sequence of Beat tuples in the order they are accepted. pages[l]
is the list of lane l's pages, each a list of (word, sop, eop) tuples with
512-bit integer words. A reset is a new KvqModel. KvqModel.tiles[l] keeps
the closed tiles, and lane_stream(tile) gives the 128-bit stream beats of
one of them as the lane sends it to the packer.
"""

import zlib
from collections import namedtuple

from kvq_arith import (condition, magnitude, scale_of, reciprocal_of,
                       code_of, pack_codes)

# ---- Sizes ------------------------------------------------------------------

LANES          = 4
ELEMENTS       = 32
CHANNELS       = 128
TILE_TOKENS    = 16
WORD_BYTES     = 64
STREAM_BYTES   = 16
DEFAULT_MAP    = 0xE4E4E4E4

Beat = namedtuple("Beat", "head layer token value beat last elements")


def elements_of(data):
    return [(data >> (16 * i)) & 0xFFFF for i in range(ELEMENTS)]


def data_of(elements):
    data = 0
    for i, element in enumerate(elements):
        data |= (element & 0xFFFF) << (16 * i)
    return data


# ---- Registers --------------------------------------------------------------

class Config:
    def __init__(self, code_width=(0, 0, 0, 0), head_map=(DEFAULT_MAP,) * 4):
        self.code_width = list(code_width)
        self.head_map = list(head_map)

    def lane_of(self, head):
        return (self.head_map[head // 16] >> (2 * (head % 16))) & 3

    def int4_of(self, layer):
        return (self.code_width[layer // 32] >> (layer % 32)) & 1

    def registers(self):
        return self.code_width + self.head_map


# ---- Tiles ------------------------------------------------------------------

class Tile:
    def __init__(self, beat, lane, int4):
        self.lane = lane
        self.head = beat.head
        self.layer = beat.layer
        self.value = beat.value
        self.int4 = int4
        self.first_token = beat.token
        self.token = beat.token
        self.beat = beat.beat
        self.closed_early = False
        self.opened_mid_row = beat.beat != 0
        self.rows = [[0] * CHANNELS for _ in range(TILE_TOKENS)]
        self.scales = None
        self.region = None
        self.write(beat)

    def expects(self, beat):
        if (beat.head, beat.layer, beat.value) != (self.head, self.layer,
                                                   self.value):
            return False
        if self.beat < 3:
            return beat.token == self.token and beat.beat == self.beat + 1
        return beat.token == self.token + 1 and beat.beat == 0

    def write(self, beat):
        self.token = beat.token
        self.beat = beat.beat
        row = self.rows[beat.token - self.first_token]
        base = ELEMENTS * beat.beat
        for i, element in enumerate(beat.elements):
            row[base + i] = condition(element)

    def closes(self, beat):
        return beat.beat == 3 and (beat.token & 15 == 15 or beat.last)

    @property
    def token_count(self):
        return self.token - self.first_token + 1

    # Statistics and codes
    def quantize(self):
        if self.value:
            maxima = [max(magnitude(x) for x in row) for row in self.rows]
        else:
            maxima = [max(magnitude(row[c]) for row in self.rows)
                      for c in range(CHANNELS)]
        self.scales = [scale_of(m, self.int4) for m in maxima]
        reciprocals = [reciprocal_of(m, self.int4) for m in maxima]

        if self.value:
            codes = [code_of(self.rows[r][c], reciprocals[r], self.int4)
                     for r in range(TILE_TOKENS) for c in range(CHANNELS)]
        else:
            codes = [code_of(self.rows[r][c], reciprocals[c], self.int4)
                     for c in range(CHANNELS) for r in range(TILE_TOKENS)]
        self.region = pack_codes(codes, self.int4)

    def descriptor(self):
        return (self.first_token
                | self.token_count << 16
                | self.head << 24
                | self.layer << 32
                | self.value << 40
                | self.int4 << 41
                | int(self.closed_early) << 42
                | int(self.opened_mid_row) << 43
                | self.lane << 48)

    def page_length(self):
        scale_words = 1 if self.value else 4
        code_words = len(self.region) // WORD_BYTES
        return 1 + scale_words + code_words + 1


# ---- Pages ------------------------------------------------------------------

def page_words(tile, sequence):
    words = [tile.descriptor() | sequence << 128 | tile.page_length() << 144]

    if tile.value:
        words.append(pack16(tile.scales))
    else:
        for w in range(4):
            words.append(pack16(tile.scales[32 * w:32 * w + 32]))

    for j in range(0, len(tile.region), WORD_BYTES):
        words.append(int.from_bytes(tile.region[j:j + WORD_BYTES], "little"))

    page_bytes = b"".join(word.to_bytes(WORD_BYTES, "little") for word in words)
    words.append(zlib.crc32(page_bytes))

    assert len(words) == tile.page_length()
    last = len(words) - 1
    return [(word, int(w == 0), int(w == last)) for w, word in enumerate(words)]


def pack16(values):
    word = 0
    for i, value in enumerate(values):
        word |= value << (16 * i)
    return word


def lane_stream(tile):
    """Stream beats of a closed tile as (data, last), 128-bit data."""
    beats = [tile.descriptor()]
    for j in range(0, len(tile.scales), 8):
        beats.append(pack16(tile.scales[j:j + 8]))

    code_beats = []
    for j in range(0, len(tile.region), STREAM_BYTES):
        code_beats.append(int.from_bytes(tile.region[j:j + STREAM_BYTES],
                                         "little"))
    beats += code_beats

    last = len(beats) - 1
    return [(data, int(j == last)) for j, data in enumerate(beats)]


# ---- Block ------------------------------------------------------------------

class KvqModel:
    def __init__(self, config):
        self.config = config
        self.open = [None] * LANES
        self.sequence = [0] * LANES
        self.tiles = [[] for _ in range(LANES)]
        self.pages = [[] for _ in range(LANES)]
        self.errors = 0
        self.beats = 0

    def accept(self, beat):
        self.beats += 1
        lane = self.config.lane_of(beat.head)
        tile = self.open[lane]

        if tile is not None and tile.expects(beat):
            tile.write(beat)
        else:
            if tile is not None or beat.beat != 0:
                self.errors += 1
            if tile is not None:
                tile.closed_early = True
                self.close(lane)
            tile = Tile(beat, lane, self.config.int4_of(beat.layer))
            self.open[lane] = tile

        if tile.closes(beat):
            self.close(lane)

    def close(self, lane):
        tile = self.open[lane]
        self.open[lane] = None
        tile.quantize()
        self.tiles[lane].append(tile)
        self.pages[lane].append(page_words(tile, self.sequence[lane]))
        self.sequence[lane] = (self.sequence[lane] + 1) & 0xFFFF

    def open_lanes(self):
        return [lane for lane in range(LANES) if self.open[lane] is not None]


def run(config, beats):
    model = KvqModel(config)
    for beat in beats:
        model.accept(beat)
    return model.pages, model.errors

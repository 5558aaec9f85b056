#!/usr/bin/env python3
# ======================================================================
# elenc_model.py    Bit-exact reference model of tundra_elenc
# ======================================================================

import sys
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

# ----------------------------------------------------------------------
# constants
# ----------------------------------------------------------------------

TILE_SAMPLES = 64
BEATS = 16
LANES = 4
CURVES = 64
PIECES = 8
QP_LIMIT = 51

DCT = (
    (1448,  1448,  1448,  1448,  1448,  1448,  1448,  1448),
    (2009,  1703,  1138,   400,  -400, -1138, -1703, -2009),
    (1892,   784,  -784, -1892, -1892,  -784,   784,  1892),
    (1703,  -400, -2009, -1138,  1138,  2009,   400, -1703),
    (1448, -1448, -1448,  1448,  1448, -1448, -1448,  1448),
    (1138, -2009,   400,  1703, -1703,  -400,  2009, -1138),
    ( 784, -1892,  1892,  -784,  -784,  1892, -1892,   784),
    ( 400, -1138,  1703, -2009,  2009, -1703,  1138,  -400),
)

RECIPROCAL = (
    65535, 58386, 52016, 46341, 41285, 36781,
    32768, 29193, 26008, 23170, 20643, 18390,
    16384, 14596, 13004, 11585, 10321,  9195,
     8192,  7298,  6502,  5793,  5161,  4598,
     4096,  3649,  3251,  2896,  2580,  2299,
     2048,  1825,  1625,  1448,  1290,  1149,
     1024,   912,   813,   724,   645,   575,
      512,   456,   406,   362,   323,   287,
      256,   228,   203,   181,
)

SCALE = (
       64,    72,    81,    91,   102,   114,
      128,   144,   161,   181,   203,   228,
      256,   287,   323,   362,   406,   456,
      512,   575,   645,   724,   813,   912,
     1024,  1149,  1290,  1448,  1625,  1825,
     2048,  2299,  2580,  2896,  3251,  3649,
     4096,  4598,  5161,  5793,  6502,  7298,
     8192,  9195, 10321, 11585, 13004, 14596,
    16384, 18390, 20643, 23170,
)

# scan position to (v, u)
ZIGZAG = (
    (0, 0), (0, 1), (1, 0), (2, 0), (1, 1), (0, 2), (0, 3), (1, 2),
    (2, 1), (3, 0), (4, 0), (3, 1), (2, 2), (1, 3), (0, 4), (0, 5),
    (1, 4), (2, 3), (3, 2), (4, 1), (5, 0), (6, 0), (5, 1), (4, 2),
    (3, 3), (2, 4), (1, 5), (0, 6), (0, 7), (1, 6), (2, 5), (3, 4),
    (4, 3), (5, 2), (6, 1), (7, 0), (7, 1), (6, 2), (5, 3), (4, 4),
    (3, 5), (2, 6), (1, 7), (2, 7), (3, 6), (4, 5), (5, 4), (6, 3),
    (7, 2), (7, 3), (6, 4), (5, 5), (4, 6), (3, 7), (4, 7), (5, 6),
    (6, 5), (7, 4), (7, 5), (6, 6), (5, 7), (6, 7), (7, 6), (7, 7),
)

# ----------------------------------------------------------------------
# clipping
# ----------------------------------------------------------------------

# Every clip site counts its hits, so that generated cases can show which
# saturations they reach.
hits = Counter()


def clip(value, low, high, name=None):
    result = min(max(value, low), high)
    if name and result != value:
        hits[name + ("_low" if result > value else "_high")] += 1
    return result


def sat16(value, name=None):
    return clip(value, -32768, 32767, name)


def sat28(value, name=None):
    return clip(value, -(1 << 27), (1 << 27) - 1, name)


def transform_round(total, name=None):
    return sat16((total + 2048) >> 12, name)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------
# mapping
# ----------------------------------------------------------------------

def pack_piece(pivot, offset, slope):
    return (pivot & 0x3FF) | (offset & 0xFFF) << 10 | (slope & 0x3FF) << 22


def unpack_piece(word):
    return word & 0x3FF, (word >> 10) & 0xFFF, signed(word >> 22, 10)


def map_sample(curve, base):
    pieces = [unpack_piece(word) for word in curve]

    # highest piece from 1 up whose pivot is not above the sample
    index = 0
    for k in range(1, PIECES):
        if pieces[k][0] <= base:
            index = k

    pivot, offset, slope = pieces[index]
    distance = base - pivot
    return clip(offset + ((slope * distance + 32) >> 6), 0, 4095, "pred")


def map_tile(curve, base):
    return [map_sample(curve, sample) for sample in base]


def residual(src, pred):
    return [s - p for s, p in zip(src, pred)]


# ----------------------------------------------------------------------
# transforms
# ----------------------------------------------------------------------

# Tiles are flat lists of 64, index 8 * row + column.

def dct_row(samples):
    out = [0] * TILE_SAMPLES
    for y in range(8):
        for u in range(8):
            total = sum(DCT[u][x] * samples[8 * y + x] for x in range(8))
            out[8 * y + u] = transform_round(total, "dct_row")
    return out


def dct_col(rows):
    out = [0] * TILE_SAMPLES
    for v in range(8):
        for u in range(8):
            total = sum(DCT[v][y] * rows[8 * y + u] for y in range(8))
            out[8 * v + u] = transform_round(total, "dct_col")
    return out


def idct_col(coefficients):
    out = [0] * TILE_SAMPLES
    for y in range(8):
        for u in range(8):
            total = sum(DCT[v][y] * coefficients[8 * v + u] for v in range(8))
            out[8 * y + u] = transform_round(total, "idct_col")
    return out


def idct_row(columns):
    out = [0] * TILE_SAMPLES
    for y in range(8):
        for x in range(8):
            total = sum(DCT[u][x] * columns[8 * y + u] for u in range(8))
            out[8 * y + x] = transform_round(total, "idct_row")
    return out


# ----------------------------------------------------------------------
# quantization
# ----------------------------------------------------------------------

def quant(coefficients, qp, dead_zone):
    reciprocal = RECIPROCAL[qp]
    levels = []
    for value in coefficients:
        magnitude = (abs(value) * reciprocal + dead_zone * 256) >> 16
        magnitude = clip(magnitude, 0, 32767, "quant")
        levels.append(-magnitude if value < 0 else magnitude)
    return levels


def tile_stats(levels):
    nonzero = sum(1 for level in levels if level)
    magnitude_sum = sum(abs(level) for level in levels)
    estimate = clip(2 * nonzero + magnitude_sum, 0, 65535, "estimate")
    return nonzero, magnitude_sum, estimate


def dequant(levels, qp):
    scale = SCALE[qp]
    return [sat16((level * scale + 32) >> 6, "dequant") for level in levels]


# ----------------------------------------------------------------------
# reconstruction and scan
# ----------------------------------------------------------------------

def recon(pred, difference):
    return [clip(p + g, 0, 4095, "recon") for p, g in zip(pred, difference)]


def zigzag(levels):
    return [levels[8 * v + u] for v, u in ZIGZAG]


def beats(values):
    return [values[LANES * j:LANES * j + LANES] for j in range(BEATS)]


# ----------------------------------------------------------------------
# frame settings
# ----------------------------------------------------------------------

# frame registers as written
@dataclass
class FrameSettings:
    curve_sel: int = 0x00000000
    quant: int = 0x00000055
    rc_qp: int = 0x00330000
    rc_budget: int = 0x00000000
    rc_row_tiles: int = 0x00000001

    def curve(self, comp):
        return (self.curve_sel >> (8 * comp)) & 0x3F

    @property
    def dead_zone(self):
        return self.quant & 0xFF

    @property
    def qp_init(self):
        return min(QP_LIMIT, self.rc_qp & 0x3F)

    @property
    def qp_min(self):
        return min(QP_LIMIT, (self.rc_qp >> 8) & 0x3F)

    @property
    def qp_max(self):
        return min(QP_LIMIT, (self.rc_qp >> 16) & 0x3F)

    @property
    def rc_enable(self):
        return (self.rc_qp >> 31) & 1

    @property
    def row_budget(self):
        return self.rc_budget & 0xFFFFF

    @property
    def row_tiles(self):
        return self.rc_row_tiles & 0x3FF

    def registers(self):
        return [self.curve_sel, self.quant, self.rc_qp, self.rc_budget,
                self.rc_row_tiles]


def rc_qp_register(qp_init, qp_min, qp_max, enable):
    return qp_init | qp_min << 8 | qp_max << 16 | (1 << 31 if enable else 0)


# ----------------------------------------------------------------------
# rate control
# ----------------------------------------------------------------------

def rate_control_step(settings, qp_previous, account_previous, row_start,
                      cost):
    carried = 0 if row_start else account_previous
    account = sat28(carried + settings.row_budget - settings.row_tiles * cost,
                    "account")

    if account < 0:
        step = 1
    elif account > settings.row_budget:
        step = -1
    else:
        step = 0

    qp = clip(qp_previous + step, settings.qp_min, settings.qp_max, "qp")
    return qp, account


# QP of each tile of a frame
class RateControl:
    def __init__(self, settings):
        self.settings = settings
        self.estimates = []
        self.counts = []
        self.qp = settings.qp_init
        self.account = 0

    def tile_qp(self, row_start):
        n = len(self.estimates)
        if not self.settings.rc_enable:
            return self.settings.qp_init

        # first two tiles at QP_INIT
        if n < 2:
            return self.qp

        cost = self.estimates[n - 2]
        if n >= 16:
            cost += self.counts[n - 16] - self.estimates[n - 16]

        self.qp, self.account = rate_control_step(
            self.settings, self.qp, self.account, row_start, cost)
        return self.qp

    def record(self, estimate, count):
        self.estimates.append(estimate)
        self.counts.append(count)


# ----------------------------------------------------------------------
# tiles and cases
# ----------------------------------------------------------------------

@dataclass
class Tile:
    src: list
    base: list
    comp: int = 0
    row_start: bool = False
    frame_start: bool = False
    bits: int = 0


@dataclass
class Frame:
    settings: FrameSettings
    tiles: list = field(default_factory=list)


@dataclass
class TileResult:
    qp: int
    pred: list
    coefficients: list
    levels: list            # scan order
    rec: list
    nonzero: int
    magnitude_sum: int
    estimate: int


def run_tile(curve, tile, qp, dead_zone):
    pred = map_tile(curve, tile.base)
    coefficients = dct_col(dct_row(residual(tile.src, pred)))

    levels = quant(coefficients, qp, dead_zone)
    nonzero, magnitude_sum, estimate = tile_stats(levels)

    difference = idct_row(idct_col(dequant(levels, qp)))
    rec = recon(pred, difference)

    return TileResult(qp, pred, coefficients, zigzag(levels), rec,
                      nonzero, magnitude_sum, estimate)


def check_frame_flags(frames):
    for index, frame in enumerate(frames):
        if not frame.tiles:
            raise ValueError(f"frame {index} has no tiles")

        # the stream's first tile starts a frame whatever its flag
        for n, tile in enumerate(frame.tiles):
            if n > 0 and tile.frame_start:
                raise ValueError(f"frame {index} tile {n} flags a frame start")
            if n == 0 and index > 0 and not tile.frame_start:
                raise ValueError(f"frame {index} first tile lacks its flag")


def used_curves(frames):
    return {frame.settings.curve(tile.comp)
            for frame in frames for tile in frame.tiles}


def run_case(curves, frames):
    check_frame_flags(frames)
    results = []
    for frame in frames:
        settings = frame.settings
        rate_control = RateControl(settings)
        for n, tile in enumerate(frame.tiles):
            row_start = tile.row_start or n == 0
            qp = rate_control.tile_qp(row_start)
            curve = curves[settings.curve(tile.comp)]
            result = run_tile(curve, tile, qp, settings.dead_zone)
            rate_control.record(result.estimate, tile.bits)
            results.append(result)
    return results


# ----------------------------------------------------------------------
# vector files
# ----------------------------------------------------------------------

def pack(values, width):
    word = 0
    for k, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * k)
    return word


def unpack(word, width, count):
    mask = (1 << width) - 1
    return [(word >> (width * k)) & mask for k in range(count)]


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


# vector file texts by name
def case_files(curves, frames, used, results):
    tiles = [tile for frame in frames for tile in frame.tiles]

    frame_words = []
    first = 0
    for frame in frames:
        frame_words += frame.settings.registers() + [first, 0, 0]
        first += len(frame.tiles)

    src, base, coef, rec = [], [], [], []
    for tile, result in zip(tiles, results):
        src += [pack(beat, 12) for beat in beats(tile.src)]
        base += [pack(beat, 10) for beat in beats(tile.base)]
        coef += [pack(beat, 16) for beat in beats(result.levels)]
        rec += [pack(beat, 12) for beat in beats(result.rec)]

    side = [int(t.frame_start) << 3 | int(t.row_start) << 2 | t.comp
            for t in tiles]

    return {
        "meta.hex": hex_lines([len(tiles), len(frames)], 8),
        "curves.hex": hex_lines([w for curve in curves for w in curve], 8),
        "used.hex": hex_lines([int(c in used) for c in range(CURVES)], 1),
        "frames.hex": hex_lines(frame_words, 8),
        "src.hex": hex_lines(src, 12),
        "base.hex": hex_lines(base, 10),
        "side.hex": hex_lines(side, 1),
        "bits.hex": hex_lines([tile.bits for tile in tiles], 4),
        "coef.hex": hex_lines(coef, 16),
        "qp.hex": hex_lines([result.qp for result in results], 2),
        "rec.hex": hex_lines(rec, 12),
    }


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


# case inputs from a folder
def load_case(folder):
    folder = Path(folder)
    tile_count, frame_count = read_hex(folder / "meta.hex")[:2]

    words = read_hex(folder / "curves.hex")
    curves = [words[PIECES * c:PIECES * c + PIECES] for c in range(CURVES)]

    src = read_hex(folder / "src.hex")
    base = read_hex(folder / "base.hex")
    side = read_hex(folder / "side.hex")
    bits = read_hex(folder / "bits.hex")
    tiles = []
    for g in range(tile_count):
        beat_range = range(BEATS * g, BEATS * g + BEATS)
        tiles.append(Tile(
            src=[s for j in beat_range for s in unpack(src[j], 12, LANES)],
            base=[b for j in beat_range for b in unpack(base[j], 10, LANES)],
            comp=side[g] & 3,
            row_start=bool(side[g] >> 2 & 1),
            frame_start=bool(side[g] >> 3 & 1),
            bits=bits[g]))

    frame_words = read_hex(folder / "frames.hex")
    frames = []
    for f in range(frame_count):
        record = frame_words[8 * f:8 * f + 8]
        first = record[5]
        if f + 1 < frame_count:
            end = frame_words[8 * (f + 1) + 5]
        else:
            end = tile_count
        frames.append(Frame(FrameSettings(*record[:5]), tiles[first:end]))
    return curves, frames


# rerun a case folder
def check_case(folder):
    folder = Path(folder)
    curves, frames = load_case(folder)
    results = run_case(curves, frames)
    expected = case_files(curves, frames, used_curves(frames), results)

    mismatches = []
    for name, text in expected.items():
        if (folder / name).read_text() != text:
            mismatches.append(name)
    return mismatches


# ----------------------------------------------------------------------
# command line
# ----------------------------------------------------------------------

def main(arguments):
    if not arguments:
        print("usage: elenc_model.py CASE_FOLDER...")
        return 2

    failed = 0
    for folder in arguments:
        mismatches = check_case(folder)
        if mismatches:
            failed += 1
            print(f"FAIL {folder}: {' '.join(mismatches)}")
        else:
            print(f"PASS {folder}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

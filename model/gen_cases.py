#!/usr/bin/env python3
# ======================================================================
# gen_cases.py    Test vector generator for tundra_elenc
# ======================================================================

import argparse
import random
import sys
from contextlib import contextmanager
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import elenc_model as model  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
MAX_TILES = 600


# Generator checks raise even under python -O, which drops assert.
def require(condition, message):
    if not condition:
        raise RuntimeError(message)

# ----------------------------------------------------------------------
# curves
# ----------------------------------------------------------------------

# rising near 4x, pivots in order
def ramp_curve(rng):
    words = []
    for k in range(model.PIECES):
        pivot = 128 * k + rng.randrange(0, 24)
        offset = min(4095, 4 * pivot + rng.randrange(-40, 41))
        slope = 256 + rng.randrange(-48, 49)
        words.append(model.pack_piece(pivot, max(0, offset), slope))
    return words


# unordered pivots, any slope sign
def random_curve(rng):
    return [model.pack_piece(rng.randrange(1024), rng.randrange(4096),
                             rng.randrange(-512, 512))
            for _ in range(model.PIECES)]


def flat_curve(offset, slope=0, pivot=0):
    return [model.pack_piece(pivot, offset, slope)] * model.PIECES


# ----------------------------------------------------------------------
# tile content
# ----------------------------------------------------------------------

def smooth_base(rng, spread=24):
    level = rng.randrange(spread, 1024 - spread)
    return [level + rng.randrange(-spread, spread + 1) for _ in range(64)]


def uniform_base(rng):
    return [rng.randrange(1024) for _ in range(64)]


def add_residual(rng, pred, amplitude):
    return [model.clip(p + rng.randrange(-amplitude, amplitude + 1), 0, 4095)
            for p in pred]


def textured(amplitude, base=smooth_base):
    def content(rng, curve):
        samples = base(rng)
        pred = model.map_tile(curve, samples)
        return samples, add_residual(rng, pred, amplitude)
    return content


def noise(rng, curve):
    return uniform_base(rng), [rng.randrange(4096) for _ in range(64)]


# ----------------------------------------------------------------------
# bit counts
# ----------------------------------------------------------------------

def near_estimate(spread):
    def count(rng, result):
        jitter = rng.randrange(-spread, spread + 1)
        return model.clip(result.estimate + jitter * result.estimate // 100,
                          0, 65535)
    return count


def bursty(rng, result):
    choice = rng.randrange(4)
    if choice == 0:
        return rng.randrange(0, 64)
    if choice == 1:
        return model.clip(result.estimate * rng.randrange(3, 9), 0, 65535)
    return model.clip(result.estimate + rng.randrange(-300, 301), 0, 65535)


# ----------------------------------------------------------------------
# case builder
# ----------------------------------------------------------------------

class Case:
    def __init__(self, name, seed, summary):
        self.name = name
        self.summary = summary
        self.rng = random.Random(seed)
        self.curves = [random_curve(self.rng) for _ in range(model.CURVES)]
        self.frames = []
        self.results = []

    def frame(self, settings):
        self.frames.append(model.Frame(settings))
        self.rate_control = model.RateControl(settings)

    def tile(self, content, comp=0, row_start=False, bits=near_estimate(5),
             accept=None, frame_start=None, tries=2000):
        frame = self.frames[-1]
        settings = frame.settings
        n = len(frame.tiles)
        if frame_start is None:
            frame_start = n == 0

        qp = self.rate_control.tile_qp(row_start or n == 0)
        curve = self.curves[settings.curve(comp)]

        # draw until the tile has the wanted property
        for _ in range(tries):
            base, src = content(self.rng, curve)
            tile = model.Tile(src, base, comp, row_start, frame_start)
            result = model.run_tile(curve, tile, qp, settings.dead_zone)
            if accept is None or accept(result, tile, curve, settings):
                break
        else:
            raise RuntimeError(f"{self.name}: no tile found at qp {qp}")

        tile.bits = bits(self.rng, result) if callable(bits) else bits
        self.rate_control.record(result.estimate, tile.bits)
        frame.tiles.append(tile)
        self.results.append(result)
        return result

    def files(self):
        require(0 < self.tile_count <= MAX_TILES,
                f"{self.name}: {self.tile_count} tiles")

        # the whole case through the model must agree with the build
        model.hits.clear()
        results = model.run_case(self.curves, self.frames)
        require(results == self.results, f"{self.name}: rerun differs")
        self.hits = dict(model.hits)

        used = model.used_curves(self.frames)
        return model.case_files(self.curves, self.frames, used, results)

    @property
    def tile_count(self):
        return sum(len(frame.tiles) for frame in self.frames)


def all_nonzero(result, *context):
    return result.nonzero == 64


@contextmanager
# model with one clip site open
def loose(site):
    original = model.clip

    def clip(value, low, high, name=None):
        if name == site:
            return value
        return original(value, low, high, name)

    model.clip = clip
    try:
        yield
    finally:
        model.clip = original


def outputs(results):
    return [(result.qp, result.levels, result.rec) for result in results]


# outputs change with a site open
def visible(case, site):
    expected = outputs(model.run_case(case.curves, case.frames))
    with loose(site):
        opened = outputs(model.run_case(case.curves, case.frames))
    return opened != expected


def tile_visible(site):
    def accept(result, tile, curve, settings):
        with loose(site):
            opened = model.run_tile(curve, tile, result.qp, settings.dead_zone)
        return opened.rec != result.rec or opened.levels != result.levels
    return accept


# ----------------------------------------------------------------------
# cases
# ----------------------------------------------------------------------

def small_case():
    case = Case("small", 101, "one frame of four components under rate "
                "control, for reset and APB runs")
    settings = model.FrameSettings(
        curve_sel=0x251D150D,
        quant=0x60,
        rc_qp=model.rc_qp_register(30, 20, 40, True),
        rc_budget=4000,
        rc_row_tiles=4)
    for comp in range(4):
        case.curves[settings.curve(comp)] = ramp_curve(case.rng)

    case.frame(settings)
    for n in range(8):
        case.tile(textured(200), comp=n // 2, row_start=n % 4 == 0)
    return case


def workload_case():
    case = Case("workload", 202, "sustained throughput, two frames, rate "
                "control on, every level of every tile nonzero")
    for curve in (3, 12, 47, 20, 33, 58):
        case.curves[curve] = ramp_curve(case.rng)

    budgets = (8 * 26000, 8 * 20000)
    selects = (0x002F0C03, 0x003A2114)
    for budget, select in zip(budgets, selects):
        case.frame(model.FrameSettings(
            curve_sel=select,
            quant=0x55,
            rc_qp=model.rc_qp_register(4, 0, 10, True),
            rc_budget=budget,
            rc_row_tiles=8))
        for n in range(48):
            case.tile(textured(1500), comp=n // 16, row_start=n % 8 == 0,
                      bits=near_estimate(8), accept=all_nonzero)

    require(all(result.nonzero == 64 for result in case.results),
            "workload: a level is zero")
    return case


def random_case():
    case = Case("random", 303, "random curves, QP settings and dead zones, "
                "six frames, uneven rows, rate control on and off")
    for curve in range(0, model.CURVES, 3):
        case.curves[curve] = ramp_curve(case.rng)

    contents = (textured(60), textured(700), textured(2500, uniform_base),
                noise)
    for size in (40, 17, 60, 3, 45, 35):
        rng = case.rng
        qp_min = rng.randrange(32)
        # long rows too, so every bit of ROW_TILES reaches the account
        row_tiles = rng.choice((rng.randrange(1, 24), rng.randrange(32, 1024)))
        case.frame(model.FrameSettings(
            curve_sel=sum(rng.randrange(64) << (8 * c) for c in range(4)),
            quant=rng.choice((0, 255, rng.randrange(256))),
            rc_qp=model.rc_qp_register(rng.randrange(64), qp_min,
                                       rng.randrange(qp_min, 64),
                                       rng.random() < 0.7),
            rc_budget=row_tiles * rng.randrange(20, min(4000, 0xFFFFF // row_tiles)),
            rc_row_tiles=row_tiles))
        for n in range(size):
            case.tile(rng.choice(contents), comp=rng.randrange(4),
                      row_start=rng.random() < 0.15,
                      bits=rng.choice((near_estimate(20), bursty)))
    return case


# full-scale residual for coefficient (v, u)
def sign_pattern(v, u, sign):
    def content(rng, curve):
        base, src = [], []
        for y in range(8):
            for x in range(8):
                positive = sign * model.DCT[v][y] * model.DCT[u][x] > 0
                base.append(rng.randrange(512) if positive
                            else rng.randrange(512, 1024))
                src.append(4095 if positive else 0)
        return base, src
    return content


def fixed(base, src):
    def content(rng, curve):
        return list(base), list(src)
    return content


def near_full_scale(rng, curve):
    base = [0] * 64
    src = [4095] * 64
    for _ in range(rng.randrange(1, 4)):
        base[rng.randrange(64)] = rng.randrange(400)
        src[rng.randrange(64)] = rng.randrange(3000, 4096)
    return base, src


def extremes_case():
    case = Case("extremes", 404, "clip and saturation limits, QP 0 and 51, "
                "dead zones 0 and 255, full-scale residuals")
    curves = case.curves

    # step, 0 below base 512 and 4095 from it
    curves[1] = [model.pack_piece(0, 0, -512)]
    curves[1] += [model.pack_piece(512, 4095, 511)] * 7
    curves[2] = flat_curve(0, 64)
    curves[3] = ramp_curve(case.rng)
    curves[4] = flat_curve(0, -512, 1023)
    curves[5] = flat_curve(4095, 511, 1023)
    curves[6] = flat_curve(2048, 32, 512)
    curves[7] = flat_curve(0, 0)

    # full-scale coefficients at QP 0
    case.frame(model.FrameSettings(
        curve_sel=0x01010101, quant=255,
        rc_qp=model.rc_qp_register(0, 0, 0, False)))
    for index in range(64):
        v, u = divmod(index, 8)
        sign = 1 if index % 2 == 0 else -1
        case.tile(sign_pattern(v, u, sign), comp=index % 4,
                  row_start=index % 8 == 0 and index > 0,
                  frame_start=False if index == 0 else None,
                  bits=near_estimate(10))

    # dequantizer saturation at QP 51, QP field above 51
    case.frame(model.FrameSettings(
        curve_sel=0x03020201, quant=255,
        rc_qp=model.rc_qp_register(63, 0, 51, False)))
    case.tile(sign_pattern(0, 0, 1), comp=0)
    case.tile(sign_pattern(0, 0, -1), comp=0)
    case.tile(sign_pattern(4, 4, 1), comp=0)
    case.tile(near_full_scale, comp=1, accept=tile_visible("dequant"))
    case.tile(near_full_scale, comp=2, accept=tile_visible("dequant"))

    # dequantizer saturation from the table product at QP 1
    case.frame(model.FrameSettings(
        curve_sel=0x02020201, quant=0,
        rc_qp=model.rc_qp_register(1, 0, 51, False)))
    case.tile(sign_pattern(0, 0, 1), comp=0)
    case.tile(sign_pattern(0, 0, -1), comp=0)
    case.tile(near_full_scale, comp=1)

    # full-scale samples, clipped predictions, ties, QP 51 without dead zone
    case.frame(model.FrameSettings(
        curve_sel=0x06050403, quant=0,
        rc_qp=model.rc_qp_register(51, 51, 51, False)))
    checker = [(x + y) % 2 for y in range(8) for x in range(8)]
    for comp in range(4):
        for src_high, base_high in ((0, 0), (0, 1), (1, 0), (1, 1)):
            case.tile(fixed([1023 * base_high] * 64, [4095 * src_high] * 64),
                      comp=comp)
        case.tile(fixed([1023 * c for c in checker],
                        [4095 * (1 - c) for c in checker]), comp=comp)
        case.tile(textured(4095, uniform_base), comp=comp)

    # estimate clip seen by rate control
    case.frame(model.FrameSettings(
        curve_sel=0x07070707, quant=0x55,
        rc_qp=model.rc_qp_register(0, 0, 55, True),
        rc_budget=66000, rc_row_tiles=1))
    for n in range(6):
        case.tile(noise, row_start=True, bits=65535)

    # row account saturation at both ends
    case.frame(model.FrameSettings(
        curve_sel=0x07070707, quant=0x80,
        rc_qp=model.rc_qp_register(0, 0, 51, True),
        rc_budget=0xFFFFF, rc_row_tiles=1023))
    for n in range(14):
        case.tile(noise, bits=0)
    for n in range(12):
        case.tile(textured(0), bits=0)

    # QP_MIN above QP_MAX
    case.frame(model.FrameSettings(
        curve_sel=0x03030303, quant=0x55,
        rc_qp=model.rc_qp_register(50, 45, 30, True),
        rc_budget=3000, rc_row_tiles=4))
    for n in range(4):
        case.tile(textured(300), row_start=n == 2)

    # QP_MIN and QP_MAX fields above 51 under rate control
    case.frame(model.FrameSettings(
        curve_sel=0x03030303, quant=0x55,
        rc_qp=model.rc_qp_register(40, 58, 63, True),
        rc_budget=3000, rc_row_tiles=4))
    for n in range(4):
        case.tile(textured(300))
    require([r.qp for r in case.results[-4:]] == [40, 40, 51, 51],
            "extremes: QP fields above 51 not used as 51")

    for site in ("dequant", "estimate", "account_low", "account_high", "qp"):
        require(visible_site(case, site), f"extremes: {site} not visible")
    return case


# site or one of its ends visible
def visible_site(case, site):
    name, _, end = site.partition("_")
    if end:
        model.hits.clear()
        model.run_case(case.curves, case.frames)
        if not model.hits[site]:
            return False
    return visible(case, name)


# settings unlike the previous frame
def distinct_settings(rng, previous):
    while True:
        selects = [rng.randrange(8, 64) for _ in range(4)]
        settings = model.FrameSettings(
            curve_sel=sum(c << (8 * k) for k, c in enumerate(selects)),
            quant=rng.randrange(256),
            rc_qp=model.rc_qp_register(rng.randrange(8, 40), 4, 44,
                                       rng.random() < 0.5),
            rc_budget=rng.randrange(2000, 200000),
            rc_row_tiles=rng.randrange(1, 9))
        if previous is None:
            return settings
        if (all(settings.curve(c) != previous.curve(c) for c in range(4))
                and abs(settings.dead_zone - previous.dead_zone) >= 64
                and settings.qp_init != previous.qp_init):
            return settings


def frames_case():
    case = Case("frames", 505, "24 frames of 1 to 5 tiles, each with its "
                "own settings and curves")
    for curve in range(8, 64):
        case.curves[curve] = ramp_curve(case.rng)

    settings = None
    for size in (1, 2, 3, 5, 1, 1, 2, 5, 3, 1, 5, 2, 1, 3, 3, 1, 2, 5, 1, 2,
                 1, 3, 5, 1):
        settings = distinct_settings(case.rng, settings)
        case.frame(settings)
        for n in range(size):
            case.tile(textured(900), comp=case.rng.randrange(4),
                      row_start=n == 2)

    # wrong frame's curve, dead zone or QP must change the outputs
    tiles = [(f, tile) for f, frame in enumerate(case.frames)
             for tile in frame.tiles]
    results = model.run_case(case.curves, case.frames)
    for (f, tile), result in zip(tiles, results):
        right = case.frames[f].settings
        for other in (f - 1, f + 1):
            if not 0 <= other < len(case.frames):
                continue
            wrong = case.frames[other].settings
            trials = (
                (case.curves[wrong.curve(tile.comp)], result.qp,
                 right.dead_zone),
                (case.curves[right.curve(tile.comp)], result.qp,
                 wrong.dead_zone),
                (case.curves[right.curve(tile.comp)], wrong.qp_init,
                 right.dead_zone))

            # a tile under rate control can reach the other frame's QP_INIT
            if wrong.qp_init == result.qp:
                trials = trials[:2]
            for curve, qp, dead_zone in trials:
                coded = model.run_tile(curve, tile, qp, dead_zone)
                require(outputs([coded]) != outputs([result]),
                        f"frames: frame {f} tile not told from frame {other}")
    return case


def ratectl_case():
    case = Case("ratectl", 606, "bursty bit counts, QP moving both ways "
                "to QP_MIN and QP_MAX, step thresholds, long rows held "
                "on them")
    for curve in (9, 10, 11):
        case.curves[curve] = ramp_curve(case.rng)

    rows = ((10, 10, 10, 10, 10, 10), (7, 13, 5, 15, 8, 12))
    richness = ((1500, 2500, 40, 30, 20, 1200), (60, 40, 2500, 3000, 30, 20))
    for frame_rows, frame_richness in zip(rows, richness):
        case.frame(model.FrameSettings(
            curve_sel=0x000B0A09, quant=0x55,
            rc_qp=model.rc_qp_register(20, 12, 30, True),
            rc_budget=10 * 3000, rc_row_tiles=10))
        for length, amplitude in zip(frame_rows, frame_richness):
            for n in range(length):
                case.tile(textured(amplitude), comp=n % 3, row_start=n == 0,
                          bits=bursty)

    # tiles without levels, so the counts alone set the account on the
    # step thresholds 0 and ROW_BUDGET
    case.frame(model.FrameSettings(
        curve_sel=0x00000009, quant=0x55,
        rc_qp=model.rc_qp_register(20, 0, 51, True),
        rc_budget=100, rc_row_tiles=1))
    counts = [100, 101, 0, 99, 100, 200] + [0] * 16
    for count in counts:
        case.tile(textured(3), row_start=True, bits=count,
                  accept=lambda result, *context: result.estimate == 0)
    require([r.qp for r in case.results[-6:]] == [20, 21, 21, 21, 21, 22],
            "ratectl: thresholds not met")

    # a frame on the registers' reset values, which the bench can offer in
    # the first cycle after a core reset
    case.frame(model.FrameSettings())
    for n in range(10):
        case.tile(textured(200), row_start=n == 0, bits=bursty)

    # A long row of one repeated tile holds the account exactly on 0, and
    # after a tile without levels on ROW_BUDGET, so a cost product wrong in
    # any bit steps the QP. ROW_TILES 32 with an even cost, then 1023 with
    # an odd cost, give the lowest cost bit both values against a nonzero
    # ROW_TILES[9:5].
    for row_tiles, parity in ((32, 0), (1023, 1)):
        curve = case.curves[9]
        while True:
            base, src = textured(200)(case.rng, curve)
            tile = model.Tile(src, base)
            estimate = model.run_tile(curve, tile, 26, 0x55).estimate
            if estimate % 2 == parity and row_tiles * estimate <= 0xFFFFF:
                break
        budget = row_tiles * estimate
        case.frame(model.FrameSettings(
            curve_sel=0x00000009, quant=0x55,
            rc_qp=model.rc_qp_register(26, 0, 51, True),
            rc_budget=budget, rc_row_tiles=row_tiles))
        accounts = []
        for n in range(10):
            content = textured(0) if n == 5 else fixed(base, src)
            case.tile(content, row_start=n == 0,
                      bits=lambda rng, result: result.estimate)
            accounts.append(case.rate_control.account)
        require(accounts[2:] == [0] * 5 + [budget] * 3,
                "ratectl: long row account not on the thresholds")
        require([r.qp for r in case.results[-10:]] == [26] * 10,
                "ratectl: long row QP moved")

    qps = [result.qp for result in case.results]
    steps = {b - a for a, b in zip(qps, qps[1:])}
    require({-1, 1} <= steps, "ratectl: QP does not move both ways")
    require(visible_site(case, "qp_low"), "ratectl: QP_MIN not reached")
    require(visible_site(case, "qp_high"), "ratectl: QP_MAX not reached")

    # the bit-count correction must matter
    firsts = [0]
    for frame in case.frames[:-1]:
        firsts.append(firsts[-1] + len(frame.tiles))
    honest = [model.Frame(frame.settings, [
        model.Tile(t.src, t.base, t.comp, t.row_start, t.frame_start,
                   result.estimate)
        for t, result in zip(frame.tiles, case.results[first:])])
        for frame, first in zip(case.frames, firsts)]
    require(outputs(model.run_case(case.curves, honest))
            != outputs(case.results), "ratectl: counts have no effect")
    return case


BUILDERS = [small_case, workload_case, random_case, extremes_case,
            frames_case, ratectl_case]

# ----------------------------------------------------------------------
# output
# ----------------------------------------------------------------------

FILES = (
    ("meta.hex", "2", "tile count N, frame count NF"),
    ("curves.hex", "512", "piece words, line 8 c + p for piece p of curve c"),
    ("used.hex", "64", "1 where a tile of the case uses the curve"),
    ("frames.hex", "8 NF", "per frame CURVE_SEL, QUANT, RC_QP, RC_BUDGET, "
     "RC_ROW_TILES, first tile, 0, 0"),
    ("src.hex", "16 N", "HDR source beats, lane k at bits 12 k + 11 to 12 k"),
    ("base.hex", "16 N", "base beats, lane k at bits 10 k + 9 to 10 k"),
    ("side.hex", "N", "frame start, row start, component (bits 3, 2, 1:0)"),
    ("bits.hex", "N", "bit count returned for the tile"),
    ("coef.hex", "16 N", "expected level beats in zigzag order, 16 bits a lane"),
    ("qp.hex", "N", "expected tile QP"),
    ("rec.hex", "16 N", "expected reconstruction beats, 12 bits a lane"),
)


def table(header, rows):
    widths = [max(len(row[k]) for row in [header] + rows)
              for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for row in [header, None] + rows:
        if row is None:
            lines.append(rule)
            continue
        cells = [cell.ljust(width) for cell, width in zip(row, widths)]
        lines.append("  ".join(cells).rstrip())
    return lines + [rule, ""]


def readme(cases):
    lines = [
        ".. " + "=" * 70,
        ".. README.rst    generated test vector cases",
        ".. " + "=" * 70,
        "",
        "=================",
        "Test vector cases",
        "=================",
        "",
        "Every file in this folder is written by ``model/gen_cases.py`` from",
        "the reference model and must not be edited by hand. Run",
        "``python3 model/gen_cases.py`` to rewrite them and",
        "``python3 model/gen_cases.py --check`` to compare them with the model.",
        "The cases are listed in the following table.",
        "",
    ]
    lines += table(("Case", "Tiles", "Content"),
                   [(f"``{case.name}``", str(case.tile_count), case.summary)
                    for case in cases])
    lines += [
        "Each case folder holds the files of the following table, in",
        "``$readmemh`` format with one hexadecimal value a line. Tile ``g``",
        "owns lines ``16 g`` to ``16 g + 15`` of the beat files and line ``g``",
        "of the tile files.",
        "",
    ]
    lines += table(("File", "Lines", "Content"),
                   [(f"``{name}``", count, text)
                    for name, count, text in FILES])
    return "\n".join(lines)


def generate():
    cases = [build() for build in BUILDERS]
    files = {}
    for case in cases:
        for name, text in case.files().items():
            files[f"{case.name}/{name}"] = text
    files["README.rst"] = readme(cases)
    return cases, files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed files")
    parser.add_argument("--hits", action="store_true",
                        help="print the clip sites each case reaches")
    options = parser.parse_args()

    cases, files = generate()

    if options.hits:
        for case in cases:
            print(case.name, case.tile_count, sorted(case.hits.items()))

    if options.check:
        present = {str(path.relative_to(CASES))
                   for path in CASES.rglob("*") if path.is_file()}
        differ = sorted(name for name in files
                        if name not in present
                        or (CASES / name).read_text() != files[name])
        extra = sorted(present - set(files))
        for name in differ:
            print(f"differs: {name}")
        for name in extra:
            print(f"not generated: {name}")
        if differ or extra:
            print(f"FAIL {len(differ)} files differ, {len(extra)} extra")
            return 1
        print(f"PASS {len(files)} files match")
        return 0

    for name, text in files.items():
        path = CASES / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    print(f"wrote {len(files)} files for {len(cases)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())

# ======================================================================
# test_model.py    Unit tests of the reference model
# ======================================================================

import math
import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import bounds  # noqa: E402
import elenc_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
CASE_NAMES = ("small", "workload", "random", "extremes", "frames", "ratectl")


def round_half_up(value):
    return math.floor(value + 0.5)


def basis(u, x):
    weight = math.sqrt(1 / 8) if u == 0 else 0.5
    return weight * math.cos((2 * x + 1) * u * math.pi / 16)


# ----------------------------------------------------------------------
# tables
# ----------------------------------------------------------------------

def test_dct_table_matches_formula():
    for u in range(8):
        for x in range(8):
            assert model.DCT[u][x] == round_half_up(4096 * basis(u, x))
            assert -2048 <= model.DCT[u][x] < 2048


def test_reciprocal_table_matches_formula():
    assert len(model.RECIPROCAL) == 52
    for qp, value in enumerate(model.RECIPROCAL):
        assert value == min(65535, round_half_up(65536 * 2 ** (-qp / 6)))


def test_scale_table_matches_formula():
    assert len(model.SCALE) == 52
    for qp, value in enumerate(model.SCALE):
        assert value == round_half_up(64 * 2 ** (qp / 6))


def test_zigzag_is_jpeg_scan():
    # walk the anti-diagonals, alternating direction
    scan = []
    for diagonal in range(15):
        cells = [(v, diagonal - v) for v in range(8) if 0 <= diagonal - v < 8]
        scan += cells if diagonal % 2 else cells[::-1]
    assert list(model.ZIGZAG) == scan
    assert sorted(model.ZIGZAG) == [(v, u) for v in range(8) for u in range(8)]


# ----------------------------------------------------------------------
# mapping
# ----------------------------------------------------------------------

def test_piece_fields_round_trip():
    for pivot, offset, slope in ((0, 0, 0), (1023, 4095, -512), (5, 7, 511)):
        word = model.pack_piece(pivot, offset, slope)
        assert model.unpack_piece(word) == (pivot, offset, slope)
    assert model.unpack_piece(0xFFC00000) == (0, 0, -1)


def test_mapping_hand_examples():
    curve = [model.pack_piece(100, 1000, 64),
             model.pack_piece(500, 2000, 128),
             model.pack_piece(300, 3000, -64)]
    curve += [model.pack_piece(1023, 4000, 32)] * 5

    # pivots out of order, the highest matching piece index wins
    assert model.map_sample(curve, 400) == 3000 - 100
    assert model.map_sample(curve, 600) == 3000 - 300

    # below pivot 0 on piece 0, and below every pivot but piece 0
    assert model.map_sample(curve, 50) == 1000 - 50
    assert model.map_sample(curve, 299) == 1000 + 199

    # half of one step rounds up, on either side of zero
    assert model.map_sample(curve, 1023) == 4000
    tie = [model.pack_piece(512, 2048, 32)] * 8
    assert model.map_sample(tie, 513) == 2049
    assert model.map_sample(tie, 511) == 2048
    assert model.map_sample(tie, 515) == 2050

    # clip at both ends
    assert model.map_sample([model.pack_piece(0, 4095, 511)] * 8, 9) == 4095
    assert model.map_sample([model.pack_piece(0, 0, -512)] * 8, 9) == 0


# ----------------------------------------------------------------------
# transforms
# ----------------------------------------------------------------------

def test_forward_transform_matches_float_dct():
    rng = random.Random(7)
    for _ in range(40):
        amplitude = rng.choice((4095, 600, 20))
        samples = [rng.randint(-amplitude, amplitude) for _ in range(64)]
        coefficients = model.dct_col(model.dct_row(samples))
        for v in range(8):
            for u in range(8):
                exact = sum(basis(v, y) * basis(u, x) * samples[8 * y + x]
                            for y in range(8) for x in range(8))
                assert abs(coefficients[8 * v + u] - exact) < 4


def test_inverse_transform_recovers_samples():
    rng = random.Random(8)
    for _ in range(40):
        samples = [rng.randint(-4095, 4095) for _ in range(64)]
        coefficients = model.dct_col(model.dct_row(samples))
        back = model.idct_row(model.idct_col(coefficients))
        assert max(abs(a - b) for a, b in zip(back, samples)) <= 4


def test_pass_rounds_half_up_and_saturates():
    assert model.transform_round(2048) == 1
    assert model.transform_round(-2048) == 0
    assert model.transform_round(-2049) == -1
    assert model.transform_round(1 << 40) == 32767
    assert model.transform_round(-(1 << 40)) == -32768


# ----------------------------------------------------------------------
# quantization
# ----------------------------------------------------------------------

def test_quant_against_formula():
    rng = random.Random(9)
    for _ in range(2000):
        value = rng.randint(-32753, 32753)
        qp = rng.randrange(52)
        dead_zone = rng.randrange(256)
        step = 65536 / model.RECIPROCAL[qp]
        magnitude = math.floor(abs(value) / step + dead_zone / 256 + 1e-9)
        expected = -magnitude if value < 0 else magnitude
        assert model.quant([value], qp, dead_zone) == [expected]


def test_quant_hand_examples():
    assert model.quant([1000, -1000], 0, 128) == [1000, -1000]
    assert model.quant([3, -3, 1, 0], 6, 0) == [1, -1, 0, 0]
    assert model.quant([2, 1], 6, 128) == [1, 1]
    assert model.quant([181], 51, 0) == [0]


def test_tile_stats():
    levels = [0] * 60 + [3, -4, 1, -1]
    assert model.tile_stats(levels) == (4, 9, 17)
    assert model.tile_stats([2000] * 64)[2] == 65535


def test_dequant_hand_examples():
    assert model.dequant([5, -5], 0) == [5, -5]
    assert model.dequant([1, -1], 51) == [362, -362]
    assert model.dequant([29179, -29179], 1) == [32767, -32768]


# ----------------------------------------------------------------------
# rate control
# ----------------------------------------------------------------------

def test_rate_control_hand_example():
    settings = model.FrameSettings(
        rc_qp=model.rc_qp_register(10, 9, 11, True),
        rc_budget=100, rc_row_tiles=2)
    estimates = [60, 40, 30, 70, 0, 5, 0, 0, 200] + [50] * 9
    counts = [160, 0] + [0] * 16
    row_starts = {0, 4, 6}

    rate_control = model.RateControl(settings)
    qps = []
    for n, (estimate, count) in enumerate(zip(estimates, counts)):
        qps.append(rate_control.tile_qp(n in row_starts))
        rate_control.record(estimate, count)

    # account: -20 0 | 40 0 | 100 190 290 390 90 ... 90 -110 -30
    assert qps == [10, 10, 11, 11, 11, 11, 11, 10, 9, 9,
                   9, 9, 9, 9, 9, 9, 10, 11]


def test_rate_control_limits():
    inverted = model.FrameSettings(rc_qp=model.rc_qp_register(50, 45, 30, 1))
    step = model.rate_control_step(inverted, 50, 0, True, 0)
    assert step == (30, inverted.row_budget)

    high = model.FrameSettings(rc_qp=model.rc_qp_register(63, 60, 62, 1))
    assert (high.qp_init, high.qp_min, high.qp_max) == (51, 51, 51)

    off = model.RateControl(model.FrameSettings(
        rc_qp=model.rc_qp_register(17, 0, 51, False), rc_row_tiles=9))
    for _ in range(20):
        assert off.tile_qp(False) == 17
        off.record(65535, 0)


def test_account_saturates():
    settings = model.FrameSettings(
        rc_qp=model.rc_qp_register(20, 0, 51, True),
        rc_budget=0, rc_row_tiles=1023)
    qp, account = model.rate_control_step(settings, 20, -(1 << 27), False,
                                          131070)
    assert (qp, account) == (21, -(1 << 27))


# ----------------------------------------------------------------------
# bounds
# ----------------------------------------------------------------------

def test_forward_bounds():
    assert bounds.forward_bounds() == (11581, 32753)
    assert bounds.quant_max(32753) == 32753

    # reached by a flat full-scale residual
    coefficients = model.dct_col(model.dct_row([4095] * 64))
    assert coefficients[0] == 32753


def test_inverse_passes_cannot_saturate():
    error = max(bounds.dequant_error(32753, qp) for qp in (0, 1, 30, 51))
    assert error <= 366
    column, row = bounds.inverse_bounds(11581, 366)
    assert column < 32767 and row < 32767


# ----------------------------------------------------------------------
# vectors
# ----------------------------------------------------------------------

def test_case_folders_complete():
    folders = sorted(path.name for path in CASES.iterdir() if path.is_dir())
    assert folders == sorted(CASE_NAMES)


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_shape(name):
    folder = CASES / name
    tiles, frames = model.read_hex(folder / "meta.hex")
    assert 0 < tiles <= 600
    widths = {"curves.hex": (512, 8), "used.hex": (64, 1),
              "frames.hex": (8 * frames, 8), "src.hex": (16 * tiles, 12),
              "base.hex": (16 * tiles, 10), "side.hex": (tiles, 1),
              "bits.hex": (tiles, 4), "coef.hex": (16 * tiles, 16),
              "qp.hex": (tiles, 2), "rec.hex": (16 * tiles, 12)}
    for file_name, (count, digits) in widths.items():
        lines = (folder / file_name).read_text().splitlines()
        assert len(lines) == count, file_name
        assert all(len(line) == digits for line in lines), file_name


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_outputs_match_model(name):
    assert model.check_case(CASES / name) == []


def test_workload_levels_all_nonzero():
    for line in (CASES / "workload" / "coef.hex").read_text().split():
        word = int(line, 16)
        lanes = [(word >> (16 * k)) & 0xFFFF for k in range(4)]
        assert all(lanes), line


def test_generator_check_passes():
    command = [sys.executable, str(ROOT / "model" / "gen_cases.py"), "--check"]
    completed = subprocess.run(command, capture_output=True, text=True)
    assert completed.returncode == 0, completed.stdout + completed.stderr

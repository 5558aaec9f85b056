#!/usr/bin/env python3
# ======================================================================
# gen_mutant_cases.py    vector cases for mutant tests
# ======================================================================

import argparse
import sys
from contextlib import contextmanager
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))
import elenc_model as model  # noqa: E402
import gen_cases  # noqa: E402

CASES = Path(__file__).resolve().parent

# the inverse quantizer's lower bound and the mutant's
SATURATION_LOW = -32768
MUTANT_LOW = -32704


def require(condition, message):
    if not condition:
        raise RuntimeError(message)


# ----------------------------------------------------------------------
# mutated model
# ----------------------------------------------------------------------

# The mutant compares against -32704 but still writes -32768, so every
# value from -32767 to -32705 leaves as -32768.
@contextmanager
def mutant_lower_bound():
    original = model.clip

    def clip(value, low, high, name=None):
        if name == "dequant" and value < MUTANT_LOW:
            return SATURATION_LOW
        return original(value, low, high, name)

    model.clip = clip
    try:
        yield
    finally:
        model.clip = original


def outputs(results):
    return [(result.qp, result.levels, result.rec) for result in results]


def mutant_outputs(case):
    with mutant_lower_bound():
        return outputs(model.run_case(case.curves, case.frames))


# ----------------------------------------------------------------------
# low bound case
# ----------------------------------------------------------------------

QP = 0
DEAD_ZONE = 0x55

# dequantized DC level of each tile, component in turn
TARGETS = (-32752, -32740, -32733, -32726, -32715, -32710, -32705, -32704)


def dc_level(tile, curve):
    result = model.run_tile(curve, tile, QP, DEAD_ZONE)
    return model.dequant([result.levels[0]], QP)[0]


# Prediction 4095 and a source of 0 give the most negative DC. One sample
# raised from 0 moves the DC level up by about one step in eight.
def single_sample(rng, curve, target):
    base = [rng.randrange(1024) for _ in range(model.TILE_SAMPLES)]
    position = rng.randrange(model.TILE_SAMPLES)
    for value in range(4096):
        src = [0] * model.TILE_SAMPLES
        src[position] = value
        if dc_level(model.Tile(src, base), curve) == target:
            return base, src
    raise RuntimeError(f"low_bound: no sample gives a DC level of {target}")


def low_bound_case():
    case = gen_cases.Case("low_bound", 707, "QP 0, prediction 4095 and a "
                          "source near 0, dequantized DC levels from "
                          "-32752 to -32704")
    for comp in range(4):
        case.curves[comp] = gen_cases.flat_curve(4095, 0, 16 * comp)

    settings = model.FrameSettings(
        curve_sel=0x03020100,
        quant=DEAD_ZONE,
        rc_qp=model.rc_qp_register(QP, 0, 51, False))
    case.frame(settings)
    for n, target in enumerate(TARGETS):
        comp = n % 4
        base, src = single_sample(case.rng, case.curves[comp], target)
        case.tile(gen_cases.fixed(base, src), comp=comp,
                  bits=gen_cases.near_estimate(5))

    # the RTL passes every level through, and the mutant clips all but
    # the last tile
    files = case.files()
    require(not case.hits.get("dequant_low"), "low_bound: the RTL clips a level")
    mutated = mutant_outputs(case)
    expected = outputs(case.results)
    for n, target in enumerate(TARGETS):
        changed = mutated[n] != expected[n]
        require(changed == (target < MUTANT_LOW),
                f"low_bound: tile {n} at DC level {target} "
                f"{'changes' if changed else 'does not change'} under the mutant")
    return case, files


# ----------------------------------------------------------------------
# QP sweep case
# ----------------------------------------------------------------------
# One frame for each QP field value from 0 to 63, rate control off, with
# one tile each. A tile is drawn until its levels change when the entry
# of its QP in the quantizer's reciprocal table takes any other value of
# the table or has any one of its 16 bits inverted, and its
# reconstruction changes when the entry in the dequantizer's scale table
# takes any other value of the table or has any one of its 15 bits
# inverted. QP fields above 51 code at QP 51.

QP_FIELDS = 64
RECIPROCAL_BITS = 16
SCALE_BITS = 15

# the fault at the reciprocal table's entry for QP 42: the label reads 41,
# so QP 41 keeps its own entry and QP 42 falls to the default, 181
FAULT_QP = 42
FAULT_VALUE = 181


@contextmanager
def table_entry(name, qp, value):
    original = getattr(model, name)
    setattr(model, name, original[:qp] + (value,) + original[qp + 1:])
    try:
        yield
    finally:
        setattr(model, name, original)


def entry_alternatives(table, qp, bits):
    value = table[qp]
    values = set(table) | {value ^ (1 << bit) for bit in range(bits)}
    values.discard(value)
    return sorted(values)


def reconstruction(pred, levels, qp):
    return model.recon(pred, model.idct_row(model.idct_col(
        model.dequant(levels, qp))))


# The levels in raster order are those that the dequantizer reads.
def table_sensitive(result, tile, curve, settings):
    qp = result.qp
    dead_zone = settings.dead_zone
    levels = model.quant(result.coefficients, qp, dead_zone)
    for value in entry_alternatives(model.RECIPROCAL, qp, RECIPROCAL_BITS):
        with table_entry("RECIPROCAL", qp, value):
            if model.quant(result.coefficients, qp, dead_zone) == levels:
                return False
    for value in entry_alternatives(model.SCALE, qp, SCALE_BITS):
        with table_entry("SCALE", qp, value):
            if reconstruction(result.pred, levels, qp) == result.rec:
                return False
    return True


# a residual of one sign with noise on it: large DC levels at every QP
def shifted(rng, curve):
    base = gen_cases.uniform_base(rng)
    pred = model.map_tile(curve, base)
    offset = rng.choice((-1, 1)) * rng.randrange(500, 4096)
    amplitude = rng.randrange(50, 2000)
    src = [p + offset + rng.randrange(-amplitude, amplitude + 1)
           for p in pred]
    return base, [model.clip(sample, 0, 4095) for sample in src]


SWEEP_CONTENTS = (gen_cases.noise, shifted, gen_cases.near_full_scale)


# The dead zone decides which coefficients lie near a step of the
# quantizer, so it is drawn anew with the tiles until one tile serves.
def sensitive_tile(case, field, comp, dead_zones=200, tiles=20):
    selects = [(4 * field + c) % model.CURVES for c in range(4)]
    curve = case.curves[selects[comp]]
    qp = min(field, model.QP_LIMIT)
    for _ in range(dead_zones):
        settings = model.FrameSettings(
            curve_sel=sum(select << (8 * c)
                          for c, select in enumerate(selects)),
            quant=case.rng.randrange(256),
            rc_qp=model.rc_qp_register(field, 0, 51, False))
        for _ in range(tiles):
            content = case.rng.choice(SWEEP_CONTENTS)
            base, src = content(case.rng, curve)
            tile = model.Tile(src, base, comp, False, True)
            result = model.run_tile(curve, tile, qp, settings.dead_zone)
            if table_sensitive(result, tile, curve, settings):
                return base, src, settings
    raise RuntimeError(f"qp_sweep: no tile found for QP field {field}")


def qp_sweep_case():
    case = gen_cases.Case("qp_sweep", 708, "QP fields 0 to 63, one tile "
                          "each, every reciprocal and scale entry told from "
                          "any other table value and from any one bit "
                          "inverted")

    # rising curves keep the prediction inside the sample range, so that
    # the reconstruction is seldom clipped
    for curve in range(model.CURVES):
        case.curves[curve] = gen_cases.ramp_curve(case.rng)
    for field in range(QP_FIELDS):
        comp = field % 4
        base, src, settings = sensitive_tile(case, field, comp)
        case.frame(settings)
        result = case.tile(gen_cases.fixed(base, src), comp=comp,
                           bits=gen_cases.near_estimate(5),
                           accept=table_sensitive, tries=1)
        require(result.qp == min(field, model.QP_LIMIT),
                f"qp_sweep: frame {field} codes at QP {result.qp}")

    # the fault changes the tile of the frame at QP 42 and no other
    files = case.files()
    expected = outputs(case.results)
    with table_entry("RECIPROCAL", FAULT_QP, FAULT_VALUE):
        mutated = outputs(model.run_case(case.curves, case.frames))
    changed = [n for n in range(len(expected)) if mutated[n] != expected[n]]
    require(changed == [FAULT_QP],
            f"qp_sweep: the QP {FAULT_QP} fault changes tiles {changed}")
    return case, files


BUILDERS = [low_bound_case, qp_sweep_case]

# ----------------------------------------------------------------------
# output
# ----------------------------------------------------------------------

def readme(cases):
    lines = [
        ".. " + "=" * 70,
        ".. README.rst    generated vector cases for mutant tests",
        ".. " + "=" * 70,
        "",
        "========================",
        "Mutant test vector cases",
        "========================",
        "",
        "Every case folder here is written by",
        "``tests/mutant_cases/gen_mutant_cases.py`` from the reference model",
        "and must not be edited by hand. Each case targets one mutant that",
        "the cases in ``tests/cases`` do not reach, and the generator checks",
        "with a mutated copy of the model that the case tells the mutant",
        "apart. The files have the format of ``tests/cases``. Run",
        "``python3 tests/mutant_cases/gen_mutant_cases.py`` to rewrite them",
        "and add ``--check`` to compare them with the model. The cases are",
        "listed in the following table.",
        "",
    ]
    lines += gen_cases.table(
        ("Case", "Tiles", "Content"),
        [(f"``{case.name}``", str(case.tile_count), case.summary)
         for case in cases])
    return "\n".join(lines)


def generate():
    cases = []
    files = {}
    for build in BUILDERS:
        case, case_files = build()
        cases.append(case)
        for name, text in case_files.items():
            files[f"{case.name}/{name}"] = text
    files["README.rst"] = readme(cases)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed files")
    options = parser.parse_args()

    files = generate()
    if options.check:
        differ = sorted(name for name in files
                        if not (CASES / name).is_file()
                        or (CASES / name).read_text() != files[name])
        for name in differ:
            print(f"differs: {name}")
        if differ:
            print(f"FAIL gen_mutant_cases: {len(differ)} files differ from the model")
            return 1
        print(f"PASS gen_mutant_cases: {len(files)} files match the model")
        return 0

    for name, text in files.items():
        path = CASES / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    print(f"wrote {len(files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())

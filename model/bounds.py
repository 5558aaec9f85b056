#!/usr/bin/env python3
# ======================================================================
# bounds.py    Worst-case ranges of the datapath stages
# ======================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import elenc_model as model  # noqa: E402

RESIDUAL_MAX = 4095
DEAD_ZONE_MAX = 255

# ----------------------------------------------------------------------
# basis sums
# ----------------------------------------------------------------------

# |C| summed over x
def row_sums():
    return [sum(abs(c) for c in row) for row in model.DCT]


# |C| summed over u
def column_sums():
    return [sum(abs(model.DCT[u][x]) for u in range(8)) for x in range(8)]


# C transposed times C
def gram():
    return [[sum(model.DCT[u][x] * model.DCT[u][z] for u in range(8))
             for z in range(8)] for x in range(8)]


def rounded(total):
    return (total + 2048) >> 12


# ----------------------------------------------------------------------
# forward path
# ----------------------------------------------------------------------

def forward_bounds():
    row = rounded(max(row_sums()) * RESIDUAL_MAX)
    column = rounded(max(row_sums()) * row)
    return row, column


def quant_max(coefficient_max):
    return (coefficient_max * model.RECIPROCAL[0] + DEAD_ZONE_MAX * 256) >> 16


# ----------------------------------------------------------------------
# dequantization
# ----------------------------------------------------------------------

def dequant_raw(level, qp):
    return (level * model.SCALE[qp] + 32) >> 6


# smallest saturating dead zone per QP
def dequant_saturation(coefficient_max):
    found = {}
    for qp in range(52):
        for dead_zone in range(DEAD_ZONE_MAX + 1):
            level = (coefficient_max * model.RECIPROCAL[qp]
                     + dead_zone * 256) >> 16
            if dequant_raw(level, qp) > 32767:
                found[qp] = dead_zone
                break
    return found


# largest |D - F| of any input
def dequant_error(coefficient_max, qp):
    worst = 0
    for magnitude in range(coefficient_max + 1):
        for dead_zone in (0, DEAD_ZONE_MAX):
            level = (magnitude * model.RECIPROCAL[qp] + dead_zone * 256) >> 16
            for sign in (1, -1):
                value = model.sat16(dequant_raw(sign * level, qp))
                worst = max(worst, abs(value - sign * magnitude))
    return worst


# ----------------------------------------------------------------------
# inverse path
# ----------------------------------------------------------------------

# Levels quantized from a real residual give D = F + E with |E| bounded per
# QP. The near-orthogonal basis then keeps G1 near F1 and G near r, which is
# far tighter than the sum of |C| over arbitrary 16-bit inputs.

def inverse_bounds(row_max, error_max):
    matrix = gram()
    scale = 4096 * 4096
    sums = column_sums()

    column_error = 0
    column_peak = 0
    for y in range(8):
        diagonal = abs(matrix[y][y] - scale)
        off_diagonal = sum(abs(matrix[y][z]) for z in range(8) if z != y)
        rounding = (0.5 + error_max) * sums[y] / 4096 + 0.5
        column_error = max(column_error, row_max * (diagonal + off_diagonal)
                           / scale + rounding)
        column_peak = max(column_peak, row_max * sum(
            abs(m) for m in matrix[y]) / scale + rounding)

    row_peak = 0
    for x in range(8):
        spread = sum(abs(m) for m in matrix[x]) / scale
        row_peak = max(row_peak, RESIDUAL_MAX * spread
                       + (0.5 + column_error) * sums[x] / 4096 + 0.5)
    return column_peak, row_peak


def arbitrary_inverse_bound():
    return rounded(max(column_sums()) * 32768)


# ----------------------------------------------------------------------
# report
# ----------------------------------------------------------------------

def main():
    row, column = forward_bounds()
    print(f"forward row pass     |F1| <= {row}")
    print(f"forward column pass  |F|  <= {column}")
    print(f"quantizer            |L|  <= {quant_max(column)}")

    saturating = dequant_saturation(column)
    print("dequantizer saturates at QP (smallest dead zone):")
    print("  " + " ".join(f"{qp}({dz})" for qp, dz in saturating.items()))

    error_max = max(dequant_error(column, qp) for qp in range(52))
    column_peak, row_peak = inverse_bounds(row, error_max)
    print(f"dequantizer error    |D - F| <= {error_max}")
    print(f"inverse column pass  |G1| <= {column_peak:.1f} from any residual")
    print(f"inverse row pass     |G|  <= {row_peak:.1f} from any residual")

    print(f"inverse passes from arbitrary 16-bit input up to "
          f"{arbitrary_inverse_bound()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

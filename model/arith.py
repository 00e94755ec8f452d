"""Beaulor-MXE arithmetic."""

import pathlib
import re

PACKAGE = pathlib.Path(__file__).resolve().parents[1] / "rtl" / "mxe_pkg.sv"


def package_value(name):
    """Read one integer localparam from the RTL package, so the model follows its sizing."""
    match = re.search(r"localparam\s+int\s+" + name + r"\s*=\s*(\d+)\s*;", PACKAGE.read_text())
    if match is None:
        raise RuntimeError(f"{name} not found in {PACKAGE}")
    return int(match.group(1))


COLS_PER_TILE = package_value("COLS_PER_TILE")
ROWS = 8
COLS = 4 * COLS_PER_TILE
SLICES = COLS
SLICE_WORDS = 8
ROW_SLICES_PER_ROW = COLS // SLICE_WORDS

ACC_MIN = -(1 << 31)
ACC_MAX = (1 << 31) - 1


def round_half_up(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value):
    """Return the clamped value and whether it was clamped."""
    if value > ACC_MAX:
        return ACC_MAX, True
    if value < ACC_MIN:
        return ACC_MIN, True
    return value, False


def accumulate(base, addend, shift):
    return saturate(base + round_half_up(addend, shift))


def mac_real(acc, row, col, shift, zero):
    """Real outer product into an 8 x 4C tile of ints or None (unknown).

    Returns the new tile and the saturation flag, which is None when an
    unknown element was accumulated.
    """
    result = [list(line) for line in acc]
    saturated = False
    for i in range(ROWS):
        for j in range(COLS):
            base = 0 if zero else acc[i][j]
            if base is None:
                result[i][j] = None
                saturated = None if saturated is False else saturated
                continue
            result[i][j], hit = accumulate(base, row[i] * col[j], shift)
            if hit:
                saturated = True
    return result, saturated


def complex_products(row, col, p, q):
    real = row[2 * p] * col[2 * q] - row[2 * p + 1] * col[2 * q + 1]
    imag = row[2 * p] * col[2 * q + 1] + row[2 * p + 1] * col[2 * q]
    return real, imag


def mac_complex(acc, row, col, shift, zero):
    """Complex outer product; odd rows are left as they are."""
    result = [list(line) for line in acc]
    saturated = False
    for p in range(ROWS // 2):
        for q in range(COLS // 2):
            parts = complex_products(row, col, p, q)
            for offset, addend in enumerate(parts):
                i, j = 2 * p, 2 * q + offset
                base = 0 if zero else acc[i][j]
                if base is None:
                    result[i][j] = None
                    saturated = None if saturated is False else saturated
                    continue
                result[i][j], hit = accumulate(base, addend, shift)
                if hit:
                    saturated = True
    return result, saturated


def slice_elements(direction, index):
    """Elements (row, column) of a slice, in word order."""
    if direction == 0:
        row = index // ROW_SLICES_PER_ROW
        part = index % ROW_SLICES_PER_ROW
        return [(row, SLICE_WORDS * part + word) for word in range(SLICE_WORDS)]
    return [(word, index) for word in range(SLICE_WORDS)]


def slices_share(direction_a, index_a, direction_b, index_b):
    return bool(set(slice_elements(direction_a, index_a)) & set(slice_elements(direction_b, index_b)))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack(words, bits):
    """Pack a list of ints (element 0 in the low bits)."""
    total = 0
    for index, word in enumerate(words):
        total |= (word & ((1 << bits) - 1)) << (bits * index)
    return total


def unpack(value, bits, count):
    return [to_signed(value >> (bits * index), bits) for index in range(count)]

import numpy as np


def rs(x, shift):
    if shift == 0:
        return x
    return (x + (1 << (shift - 1))) >> shift


def sat(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, low, high)
    return min(max(x, low), high)


def usat(x, bits):
    high = (1 << bits) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, 0, high)
    return min(max(x, 0), high)


def to_unsigned(x, bits):
    return int(x) & ((1 << bits) - 1)


def to_signed(x, bits):
    x = int(x) & ((1 << bits) - 1)
    return x - (1 << bits) if x >> (bits - 1) else x


def floor_log2(x):
    return int(x).bit_length() - 1

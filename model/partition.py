import math

import numpy as np

from model.arith import floor_log2, rs, sat, to_unsigned

PORTS = 8
PART_TONES = 768
SUBBANDS = 16
SUBBAND_TONES = 48
SRS_PER_SUBBAND = 12
TAPS = 64
COV_SHIFT = 7
COV_EXACT_BITS = 31
PIVOT_FLOOR = 8
PHASES = 4096


# TONE SETS

def subband_tones(subband, comb_offset, srs):
    tones = np.arange(subband * SUBBAND_TONES, (subband + 1) * SUBBAND_TONES)
    is_srs = (tones % 4) == comb_offset
    return tones[is_srs] if srs else tones[~is_srs]


def srs_tones(comb_offset):
    return np.arange(comb_offset, PART_TONES, 4)


# COVARIANCE
# An entry is kept exact while both parts fit 31 bits, else as rs 7 with a scale bit; the value returned is
# the stored one times its scale.

def stored_entry(acc_re, acc_im):
    limit = 1 << (COV_EXACT_BITS - 1)
    exact = (-limit <= acc_re) & (acc_re < limit) & (-limit <= acc_im) & (acc_im < limit)
    scaled_re = rs(acc_re, COV_SHIFT) << COV_SHIFT
    scaled_im = rs(acc_im, COV_SHIFT) << COV_SHIFT
    return np.where(exact, acc_re, scaled_re), np.where(exact, acc_im, scaled_im)


def covariance(x_re, x_im, subband, comb_offset):
    tones = subband_tones(subband, comb_offset, srs=False)
    a_re = x_re[:, tones]
    a_im = x_im[:, tones]
    acc_re = a_re @ a_re.T + a_im @ a_im.T
    acc_im = a_im @ a_re.T - a_re @ a_im.T
    return stored_entry(acc_re, acc_im)


# LOADING AND NORMALIZATION
# rs with a negative shift is an exact left shift.

def rs_signed(x, shift):
    if shift < 0:
        return x * (1 << -shift)
    return rs(x, shift)


def load_normalize(r_re, r_im, load_shift):
    rmax = max(int(r_re[r, r]) for r in range(PORTS))
    total = rmax + (rmax >> load_shift)
    exponent = floor_log2(total) if total > 0 else 0
    sh = exponent - 14
    sh += 1 - (sh & 1)
    load = rs_signed(rmax, sh) >> load_shift

    rn_re = rs_signed(r_re.copy(), sh)
    for r in range(PORTS):
        rn_re[r, r] += load

    return {
        "rmax": rmax,
        "load": load,
        "sh": sh,
        "rn_re": sat(rn_re, 16),
        "rn_im": sat(rs_signed(r_im.copy(), sh), 16),
    }


# RECIPROCAL SQUARE ROOT

def _seed(index):
    return math.floor(8192 / math.sqrt((index + 0.5) / 64) + 0.5)


SEED = {index: _seed(index) for index in range(16, 64)}


def rsqrt_steps(d):
    exponent = floor_log2(d)
    t = (14 - exponent) - ((14 - exponent) % 2)
    dn = d << t
    index = dn >> 9
    y = SEED[index]
    steps = {"e": exponent, "t": t, "dn": dn, "idx": index, "seed": y, "y": []}

    for _ in range(2):
        t1 = rs(dn * y, 15)
        t2 = rs(t1 * y, 13)
        t3 = 24576 - t2
        y = sat(rs(y * t3, 14), 16)
        steps["y"].append(y)

    steps["g"] = sat(rs_signed(y, 4 - t // 2), 16)
    return steps


def rsqrt(d):
    return rsqrt_steps(d)["g"]


# CHOLESKY

def cholesky(rn_re, rn_im, floor=PIVOT_FLOOR):
    a_re = [[int(rn_re[r, c]) << 15 for c in range(PORTS)] for r in range(PORTS)]
    a_im = [[int(rn_im[r, c]) << 15 for c in range(PORTS)] for r in range(PORTS)]
    l_re = [[0] * PORTS for _ in range(PORTS)]
    l_im = [[0] * PORTS for _ in range(PORTS)]
    pivots = []
    clamps = 0

    for j in range(PORTS):
        d = sat(rs(a_re[j][j], 15), 16)
        if d < floor:
            d = floor
            clamps += 1
        pivots.append(d)
        g = rsqrt(d)
        l_re[j][j] = g

        # column scale
        for r in range(j + 1, PORTS):
            w_re = sat(rs(a_re[r][j], 15), 16)
            w_im = sat(rs(a_im[r][j], 15), 16)
            l_re[r][j] = sat(rs(w_re * g, 9), 16)
            l_im[r][j] = sat(rs(w_im * g, 9), 16)

        # trailing update
        for c in range(j + 1, PORTS):
            c_re = l_re[c][j]
            c_im = l_im[c][j]
            for r in range(c, PORTS):
                r_re = l_re[r][j]
                r_im = l_im[r][j]
                a_re[r][c] -= r_re * c_re + r_im * c_im
                a_im[r][c] -= r_im * c_re - r_re * c_im

    return {
        "l_re": np.array(l_re, dtype=np.int64),
        "l_im": np.array(l_im, dtype=np.int64),
        "pivots": pivots,
        "clamps": clamps,
    }


# FORWARD SUBSTITUTION

def forward_substitution(y_re, y_im, l_re, l_im, sh):
    half = (sh - COV_SHIFT) // 2
    up = max(0, -half)
    down = 3 + max(0, half)
    zw_re = np.zeros_like(y_re)
    zw_im = np.zeros_like(y_im)

    for i in range(PORTS):
        acc_re = sat(y_re[i] * (1 << up), 16) * (1 << 15)
        acc_im = sat(y_im[i] * (1 << up), 16) * (1 << 15)
        for m in range(i):
            acc_re = acc_re - (l_re[i, m] * zw_re[m] - l_im[i, m] * zw_im[m])
            acc_im = acc_im - (l_re[i, m] * zw_im[m] + l_im[i, m] * zw_re[m])
        w_re = sat(rs(acc_re, 15), 16)
        w_im = sat(rs(acc_im, 15), 16)
        g = l_re[i, i]
        zw_re[i] = sat(rs(w_re * g, 9), 16)
        zw_im[i] = sat(rs(w_im * g, 9), 16)

    return sat(rs(zw_re, down), 16), sat(rs(zw_im, down), 16)


# TWIDDLES

def _round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


COARSE = [(_round_away(32767 * math.cos(2 * math.pi * a / 64)),
           _round_away(32767 * math.sin(2 * math.pi * a / 64))) for a in range(64)]
FINE = [(_round_away(32767 * math.cos(2 * math.pi * b / PHASES)),
         _round_away(32767 * math.sin(2 * math.pi * b / PHASES))) for b in range(64)]


def twiddle(phi):
    c_re, c_im = COARSE[phi >> 6]
    f_re, f_im = FINE[phi & 63]
    w_re = sat(rs(c_re * f_re - c_im * f_im, 15), 16)
    w_im = sat(rs(c_re * f_im + c_im * f_re, 15), 16)
    return w_re, w_im


TWIDDLE_RE = np.array([twiddle(phi)[0] for phi in range(PHASES)], dtype=np.int64)
TWIDDLE_IM = np.array([twiddle(phi)[1] for phi in range(PHASES)], dtype=np.int64)


# PARTIAL DELAY TRANSFORM

def delay_transform(z_re, z_im, base_tone, comb_offset, t0):
    tones = base_tone + srs_tones(comb_offset)
    taps = t0 + np.arange(TAPS)
    phi = (tones[:, None] * taps[None, :]) % PHASES
    w_re = TWIDDLE_RE[phi]
    w_im = TWIDDLE_IM[phi]
    acc_re = z_re @ w_re - z_im @ w_im
    acc_im = z_re @ w_im + z_im @ w_re
    return acc_re, acc_im


def round_taps(acc_re, acc_im, ret_shift):
    return sat(rs(acc_re, ret_shift), 24), sat(rs(acc_im, ret_shift), 24)


# RETURN BUS

def return_order(lanes):
    order = []
    blocks = -(-TAPS // lanes)
    for block in range(blocks):
        for port in range(PORTS):
            for j in range(lanes // 2):
                tap_a = block * lanes + 2 * j
                if tap_a < TAPS:
                    order.append((port, tap_a, tap_a + 1))
    return order


def return_beats(p_re, p_im, lanes):
    beats = []
    for port, tap_a, tap_b in return_order(lanes):
        beats.append(to_unsigned(p_re[port, tap_a], 24)
                     | to_unsigned(p_im[port, tap_a], 24) << 24
                     | to_unsigned(p_re[port, tap_b], 24) << 48
                     | to_unsigned(p_im[port, tap_b], 24) << 72)
    return beats


# OCCASION BUS

def open_param(t0, load_shift, comb_offset):
    return (t0 & 1023) << 6 | (load_shift & 15) << 2 | (comb_offset & 3)


def start_param(ret_shift):
    return ret_shift & 31


# WHOLE PARTITION

def run_partition(x_re, x_im, base_tone, comb_offset, load_shift, t0, ret_shift):
    x_re = np.asarray(x_re, dtype=np.int64)
    x_im = np.asarray(x_im, dtype=np.int64)
    z_re = np.zeros((PORTS, SUBBANDS * SRS_PER_SUBBAND), dtype=np.int64)
    z_im = np.zeros_like(z_re)
    subbands = []

    for s in range(SUBBANDS):
        r_re, r_im = covariance(x_re, x_im, s, comb_offset)
        norm = load_normalize(r_re, r_im, load_shift)
        chol = cholesky(norm["rn_re"], norm["rn_im"], max(PIVOT_FLOOR, norm["load"]))

        tones = subband_tones(s, comb_offset, srs=True)
        sz_re, sz_im = forward_substitution(x_re[:, tones], x_im[:, tones],
                                            chol["l_re"], chol["l_im"], norm["sh"])
        columns = slice(s * SRS_PER_SUBBAND, (s + 1) * SRS_PER_SUBBAND)
        z_re[:, columns] = sz_re
        z_im[:, columns] = sz_im
        subbands.append({"r_re": r_re, "r_im": r_im, **norm, **chol,
                         "z_re": sz_re, "z_im": sz_im})

    acc_re, acc_im = delay_transform(z_re, z_im, base_tone, comb_offset, t0)
    p_re, p_im = round_taps(acc_re, acc_im, ret_shift)

    return {
        "subbands": subbands,
        "clamps": sum(sb["clamps"] for sb in subbands),
        "z_re": z_re,
        "z_im": z_im,
        "acc_re": acc_re,
        "acc_im": acc_im,
        "p_re": p_re,
        "p_im": p_im,
    }

import numpy as np

from model.arith import to_unsigned, usat

PORTS = 8
TAPS = 64
REPORT_MARK = 0xFD


# COMBINER AND POWER

def combine(partitions):
    c_re = sum(part["p_re"] for part in partitions)
    c_im = sum(part["p_im"] for part in partitions)
    return c_re, c_im


def power(c_re, c_im, pwr_shift):
    profile = []
    for u in range(TAPS):
        total = sum(int(c_re[p, u]) ** 2 + int(c_im[p, u]) ** 2 for p in range(PORTS))
        profile.append(usat(total >> pwr_shift, 32))
    return profile


# CA-CFAR

def reference_cells(u, ref_count, guard):
    n = max(ref_count, 1)
    left = range(u - guard - n, u - guard)
    right = range(u + guard + 1, u + guard + n + 1)
    return [v for v in list(left) + list(right) if 0 <= v < TAPS]


def cfar(profile, ref_count, guard, factor):
    cells = []
    for u in range(TAPS):
        reference = reference_cells(u, ref_count, guard)
        count = len(reference)
        total = sum(profile[v] for v in reference)
        detect = count > 0 and profile[u] * count * 16 > factor * total
        cells.append({"count": count, "sum": total, "detect": detect})
    return cells


# FIRST-PATH PICK

def pick(profile, cells, span):
    result = {"found": 0, "u1": None, "up": 0, "frac": 0, "edge": 0, "unresolved": 0}
    detections = [u for u in range(TAPS) if cells[u]["detect"]]
    if not detections:
        return result

    u1 = detections[0]
    last = min(TAPS - 1, u1 + span)
    window = profile[u1:last + 1]
    up = u1 + window.index(max(window))
    while up < TAPS - 1 and profile[up + 1] > profile[up]:
        up += 1
    result.update(found=1, u1=u1, up=up)

    if up == 0 or up == TAPS - 1:
        result["edge"] = 1
        return result

    a, b, c = profile[up - 1], profile[up], profile[up + 1]
    denominator = 2 * b - a - c
    if b < a or b < c or denominator == 0:
        result["unresolved"] = 1
        return result

    q = 128 * abs(c - a) // denominator
    result["frac"] = q if c > a else -q if c < a else 0
    return result


def noise_threshold(cell, factor):
    noise = cell["sum"] // cell["count"] if cell["count"] else 0
    return noise, noise * factor // 16


# REPORT

def report_beats(sequence, symbol, lanes, t0, factor, profile, cells, chosen, c_re, c_im,
                 covariance_late=0):
    u_star = chosen["up"] if chosen["found"] else 0
    noise, threshold = noise_threshold(cells[u_star], factor)
    position = ((t0 + chosen["up"]) * 256 + chosen["frac"]) if chosen["found"] else 0

    header = (REPORT_MARK
              | (sequence & 0xFF) << 8
              | (symbol & 0xF) << 16
              | chosen["found"] << 20
              | chosen["edge"] << 21
              | chosen["unresolved"] << 22
              | (covariance_late & 1) << 23
              | (lanes & 0xF) << 24)
    beats = [
        header,
        to_unsigned(position, 20) | chosen["up"] << 20 | to_unsigned(chosen["frac"], 9) << 26,
        profile[u_star] | noise << 32,
        threshold | (t0 & 1023) << 36,
    ]
    for p in range(PORTS):
        beats.append(to_unsigned(c_re[p, u_star], 32) | to_unsigned(c_im[p, u_star], 32) << 32)

    summary = {"u_star": u_star, "position": position, "noise": noise, "threshold": threshold,
               "power": profile[u_star]}
    return beats, summary


def run_back_end(partitions, t0, pwr_shift, ref_count, guard, factor, span):
    c_re, c_im = combine(partitions)
    profile = power(c_re, c_im, pwr_shift)
    cells = cfar(profile, ref_count, guard, factor)
    chosen = pick(profile, cells, span)
    return {"c_re": np.asarray(c_re), "c_im": np.asarray(c_im), "profile": profile,
            "cells": cells, "pick": chosen}

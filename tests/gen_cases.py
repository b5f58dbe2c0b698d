import argparse
import math
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import partition as part  # noqa: E402
from model.fpd_model import (PORTS, TONES, Config, describe_report, occasion_beats,  # noqa: E402
                             package_lanes, run_stream, tone_bus_beats)
from model.scenario import make_tones  # noqa: E402

CASES_DIR = Path(__file__).resolve().parent / "cases"
QUADRATURE_LEVEL = 21844
QUADRATURE_STRONG = 24000.0
LANE_OPTIONS = (4, 6, 8)
QUIET_SEED = 1401
QUIET_COPY_GAIN = 16
LEVELS_SEED = 1501
LIMITS_SEED = 1601
WORD_LIMIT = 1 << (part.COV_EXACT_BITS - 1)


def occasion(seed, symbol=0, comb_offset=0, **scenario):
    x_re, x_im = make_tones(seed, comb_offset=comb_offset, **scenario)
    return occasion_beats(x_re, x_im, symbol)


# CASES

def nominal():
    # first path ahead of a stronger one, moderate interferer
    first = occasion(101, symbol=3, paths=[(12.4, 150.0), (33.0, 240.0)],
                     noise=200.0, interferer=2000.0)
    second = occasion(102, symbol=4, comb_offset=2, paths=[(9.7, 200.0), (21.2, 120.0)],
                      noise=200.0, interferer=2000.0)
    configs = [Config.make(),
               Config.make(comb_offset=2, ref_count=12, guard=3, factor=0x60, span=3)]
    return first + second, configs


def early_path():
    # path at -6.4 taps (1017.6 modulo 1024), caught by a window opened before tap 0
    beats = occasion(201, paths=[(-6.4, 150.0), (5.0, 100.0)], noise=200.0)
    return beats, [Config.make(t0=1008)]


def edge_first():
    beats = occasion(301, paths=[(100.0, 150.0)], noise=200.0)
    return beats, [Config.make(t0=100)]


def edge_last():
    beats = occasion(401, paths=[(103.0, 150.0)], noise=200.0)
    return beats, [Config.make(t0=40)]


def zero_input():
    beats = occasion(501, noise=0.0)
    return beats, [Config.make()]


def dead_port():
    # light loading, so the dead port's pivot is clamped in every subband
    beats = occasion(601, paths=[(17.6, 150.0)], noise=200.0, interferer=2000.0,
                     dead_ports=[5])
    return beats, [Config.make(load_shift=14)]


def duplicate_ports():
    beats = occasion(701, paths=[(23.2, 150.0)], noise=200.0, interferer=2000.0,
                     copies=[(2, 3)])
    return beats, [Config.make()]


def interferer_60db():
    # the path is buried under the interferer until whitening
    beats = occasion(801, paths=[(14.3, 40.0)], noise=12.0, interferer=12000.0)
    return beats, [Config.make()]


def quadrature_ports():
    # Port 1 is port 0 turned by -90 degrees on the covariance tones, at a level that puts the imaginary part
    # of Rn(1,0) within 8 LSB of -1 in every subband (load shift 15, sh 12). On the SRS tones port 0 carries
    # a strong path and port 1 the same turned, plus its own weak path, so z of port 1 shows L(1,0) to the LSB.
    x_re, x_im = make_tones(1201, paths=[(27.3, 150.0)], noise=100.0)
    k = np.arange(x_re.shape[1])
    covariance_tones = (k % 4) != 0
    quarter = np.random.default_rng(1202).integers(0, 4, len(k))
    strong = QUADRATURE_STRONG * np.exp(-2j * np.pi * k * 27.3 / 4096)
    x_re[0] = np.where(covariance_tones, QUADRATURE_LEVEL * np.array([1, 0, -1, 0])[quarter], np.round(strong.real))
    x_im[0] = np.where(covariance_tones, QUADRATURE_LEVEL * np.array([0, 1, 0, -1])[quarter], np.round(strong.imag))
    x_re[1] = np.where(covariance_tones, x_im[0], x_im[0] + x_re[1])
    x_im[1] = np.where(covariance_tones, -x_re[0], x_im[1] - x_re[0])
    return occasion_beats(x_re, x_im, 0), [Config.make(load_shift=15)]


def malformed():
    # port error, symbol change, early tlast, missing tlast, then a good occasion
    base = occasion(1101, symbol=6, paths=[(40.2, 150.0)], noise=200.0)

    port_error = [(data, 3 | 6 << 3 if n == 1600 else user, int(n == 1999))
                  for n, (data, user, _) in enumerate(base[:2000])]
    symbol_change = [(data, (user & 7) | 7 << 3 if n >= 2000 else user, int(n == 2499))
                     for n, (data, user, _) in enumerate(base[:2500])]
    early_last = [(data, user, int(n == 999)) for n, (data, user, _) in enumerate(base[:1000])]
    missing_last = [(data, user, 0) for data, user, _ in base]
    missing_last.append((0, 6 << 3, 1))

    good = occasion(1102, symbol=7, paths=[(40.2, 150.0)], noise=200.0)
    beats = port_error + symbol_change + early_last + missing_last + good
    return beats, [Config.make()] * 4 + [Config.make(span=3)]


def peak_climb():
    # rising edge of a strong path crosses first, the climb runs past the span
    beats = occasion(901, paths=[(30.6, 600.0)], noise=200.0)
    return beats, [Config.make(span=1)]


def flat_top():
    # window taps 0 to 3 saturate the power, so the pick lands on three equal values
    beats = occasion(1001, paths=[(101.0, 600.0)], noise=200.0)
    return beats, [Config.make(t0=100, pwr_shift=6, ref_count=1, guard=1, factor=0x10, span=1)]


def fine_power():
    # Power without a shift, so every bit of each tap's sum over the ports reaches P, the noise and the
    # threshold. Return shift 16 keeps the peak below the 32-bit saturation.
    beats = occasion(1301, symbol=9, paths=[(18.7, 150.0)], noise=200.0, interferer=2000.0)
    return beats, [Config.make(ret_shift=16, pwr_shift=0)]


def complex_gaussian(rng, rms, shape):
    return rms / np.sqrt(2) * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))


def quiet_floor(seed=QUIET_SEED, floor=2.0):
    # A rank-one interferer 40 dB over a 2 LSB floor on tones 0 to 767, so partition 0 sees the interferer and
    # partitions 1 to 3 the floor alone, and a weak path on the SRS tones. The second occasion is the first
    # times 16. Seed 1401 was taken because the partition arithmetic of 391b312 misses the first occasion
    # (found 0) and puts the copy within 0.1 tap of the path.
    rng = np.random.default_rng(seed)
    comb_offset = int(rng.integers(0, 4))
    t0 = int(rng.integers(0, 1024))
    delay = t0 + rng.uniform(4.0, 54.0)
    k = np.arange(TONES)
    srs = (k % 4) == comb_offset

    x = complex_gaussian(rng, floor, (PORTS, TONES))
    weight = 0.5 * (rng.standard_normal(PORTS) + 1j * rng.standard_normal(PORTS))
    x[:, :768] += weight[:, None] * complex_gaussian(rng, 200.0, 768)[None, :]
    port_phase = 2 * np.pi * rng.random(PORTS)
    x[:, srs] += 6.0 * np.exp(1j * (port_phase[:, None] - 2 * np.pi * k[srs] * delay / 4096))

    x_re = np.round(x.real).astype(np.int64)
    x_im = np.round(x.imag).astype(np.int64)
    limit = 32768 // QUIET_COPY_GAIN
    if min(x_re.min(), x_im.min()) < -limit or max(x_re.max(), x_im.max()) >= limit:
        raise ValueError(f"quiet_floor: seed {seed} overflows 16 bits in the copy")
    beats = (occasion_beats(x_re, x_im, 5)
             + occasion_beats(QUIET_COPY_GAIN * x_re, QUIET_COPY_GAIN * x_im, 5))
    config = Config.make(comb_offset=comb_offset, t0=t0)
    return beats, [config, config], [delay, delay]


# SUBBAND SCALE CASES
# The two cases below are laid out subband by subband, each partition with its own kind of subband.

def subband_sets(q, s, comb_offset):
    base = part.PART_TONES * q
    return (base + part.subband_tones(s, comb_offset, srs=False),
            base + part.subband_tones(s, comb_offset, srs=True))


def two_squares(n):
    for a in range(math.isqrt(n), -1, -1):
        if 2 * a * a < n:
            return None
        b = math.isqrt(n - a * a)
        if a * a + b * b == n:
            return a, b
    return None


def exact_power(rng, power, count):
    # Integer tones whose powers add up to exactly POWER. The first tones take about 97% of it, and the last
    # tone the rest, redrawn until the rest is a sum of two squares.
    while True:
        x = complex_gaussian(rng, 1.0, count)
        x *= math.sqrt(0.97 * power / np.sum(np.abs(x) ** 2))
        x = np.round(x.real) + 1j * np.round(x.imag)
        rest = power - int(np.sum(x[:-1].real ** 2 + x[:-1].imag ** 2))
        pair = two_squares(rest) if rest >= 0 else None
        if pair is None:
            continue
        x[-1] = pair[0] * rng.choice([-1, 1]) + 1j * pair[1] * rng.choice([-1, 1])
        if np.abs(x.real).max() < 32768 and np.abs(x.imag).max() < 32768:
            return x


def quantize(x):
    x_re = np.clip(np.round(x.real), -32768, 32767).astype(np.int64)
    x_im = np.clip(np.round(x.imag), -32768, 32767).astype(np.int64)
    return x_re, x_im


def subband_levels(seed=LEVELS_SEED):
    # Default loading, a path on the SRS tones, and one kind of subband in each partition:
    #   0  a floor of 1 to 2 LSB rms (sh -9 or -7), the path at 600 LSB in even subbands, so y saturates
    #      at both signs when raised by 7 or 8
    #   1  covariance tones zero but for up to 7 unit values, so Rmax is 0 to 7 (sh -13 or -11), the path
    #      at 20 to 60 LSB, raised by 9 or 10
    #   2  a rank-one interferer of 3000 to 27000 LSB on 5 to 8 ports over a 1.5 LSB floor, so the sums of
    #      the strong ports are stored with bit 63 beside exact ones, and pivots clamp at the load. The level
    #      steps by 2^(1/4.7), so the first pivots fall on many points of the rounding of g and some of them
    #      leave the later pivots below the load.
    #   3  one level a subband from 1 LSB to full scale, each port 3 dB below the one before (sh -9 to 23)
    rng = np.random.default_rng(seed)
    comb_offset = 2
    t0 = 300
    delay = t0 + 21.6
    k = np.arange(TONES)
    port_phase = np.exp(2j * np.pi * rng.random(PORTS))
    path = port_phase[:, None] * np.exp(-2j * np.pi * k * delay / 4096)[None, :]
    units = np.array([1, 1j, -1, -1j])
    x = np.zeros((PORTS, TONES), dtype=complex)

    for s in range(part.SUBBANDS):
        # quiet floor
        covariance, srs = subband_sets(0, s, comb_offset)
        tones = np.concatenate([covariance, srs])
        x[:, tones] = complex_gaussian(rng, (1.0, 1.5, 2.0)[s % 3], (PORTS, len(tones)))
        x[:, srs] += (600.0 if s % 2 == 0 else 6.0) * path[:, srs]

        # near-empty covariance tones
        covariance, srs = subband_sets(1, s, comb_offset)
        for _ in range(s % 8):
            x[rng.integers(0, PORTS), rng.choice(covariance[:4])] += units[rng.integers(0, 4)]
        x[:, srs] = complex_gaussian(rng, 1.5, (PORTS, len(srs))) + (20.0 + 10.0 * (s % 5)) * path[:, srs]

        # ports far apart
        covariance, srs = subband_sets(2, s, comb_offset)
        tones = np.concatenate([covariance, srs])
        strong = rng.permutation(PORTS)[:5 + s % 4]
        signature = np.exp(2j * np.pi * rng.random(PORTS))
        symbols = units[rng.integers(0, 4, len(tones))] * np.exp(1j * np.pi / 4)
        x[:, tones] = complex_gaussian(rng, 1.5, (PORTS, len(tones)))
        x[np.ix_(strong, tones)] += 3000.0 * 2 ** (s / 4.7) * signature[strong, None] * symbols[None, :]
        x[:, srs] += 300.0 * path[:, srs]

        # level sweep
        covariance, srs = subband_sets(3, s, comb_offset)
        tones = np.concatenate([covariance, srs])
        level = min(2.0 ** s, 32767.0) * 2 ** (-np.arange(PORTS) / 2)
        x[:, tones] = level[:, None] * complex_gaussian(rng, 1.0, (PORTS, len(tones)))
        x[:, srs] += 0.1 * level[:, None] * path[:, srs]
    x[0, subband_sets(3, part.SUBBANDS - 1, comb_offset)[0]] = -32768 - 32768j

    x_re, x_im = quantize(x)
    return occasion_beats(x_re, x_im, 10), [Config.make(comb_offset=comb_offset, t0=t0)]


def top_of_scale(sh, load_shift):
    # the least Rmax whose loaded diagonal, rs(Rmax, sh) plus the load, reaches 2^15 at an odd sh >= 1
    value = next(v for v in range(32000, 32769) if v + (v >> load_shift) >= 32768)
    return (2 * value - 1) << (sh - 1)


def word_limits(seed=LIMITS_SEED):
    # Load shift 7, and two kinds of subband, in partitions 0 and 2 and in 1 and 3:
    #   words at the 31-bit limit: ports 0 to 2, 3 to 5 and 6 to 7 are one vector each, turned by different
    #      multiples of 90 degrees, with powers 2^30 - 1, 2^30 and 2^30 + 1, so the sums take the last exact
    #      and the first scaled values at both signs and in both parts
    #   the loaded diagonal at the top: one port with Rmax at the least value whose loaded diagonal
    #      saturates, for each sh from 1 to 17, or one below, where it is exactly 32767
    # Load shift 7 is one of the few (0, 6 and 7) at which the loaded diagonal can pass 32767.
    load_shift = 7
    rng = np.random.default_rng(seed)
    comb_offset = 3
    t0 = 700
    delay = t0 + 38.2
    k = np.arange(TONES)
    port_phase = np.exp(2j * np.pi * rng.random(PORTS))
    path = port_phase[:, None] * np.exp(-2j * np.pi * k * delay / 4096)[None, :]
    units = np.array([1, 1j, -1, -1j])
    powers = [WORD_LIMIT - 1, WORD_LIMIT, WORD_LIMIT + 1]
    # Words with bit 63 hold multiples of 2^7, so where a top is that large, the value below it is 2^7 lower.
    # The last four subbands of these partitions take other levels.
    tops = [top_of_scale(sh, load_shift) for sh in range(1, 19, 2)]
    diagonals = tops + [top - (1 if top < WORD_LIMIT else 1 << part.COV_SHIFT) for top in tops[::4]]
    x = np.zeros((PORTS, TONES), dtype=complex)

    for q in range(4):
        for s in range(part.SUBBANDS):
            covariance, srs = subband_sets(q, s, comb_offset)
            if q % 2 == 0:
                port = 0
                for group, size in enumerate((3, 3, 2)):
                    vector = exact_power(rng, powers[(s + group) % 3], len(covariance))
                    for turn in rng.permutation(4)[:size]:
                        x[port, covariance] = units[turn] * vector
                        port += 1
                x[:, srs] = 2000.0 * path[:, srs] + complex_gaussian(rng, 300.0, (PORTS, len(srs)))
            else:
                target = diagonals[(s + q) % len(diagonals)] if s < len(diagonals) else 3 << (2 * s)
                rms = math.sqrt(target / len(covariance))
                x[:, covariance] = complex_gaussian(rng, rms / 2, (PORTS, len(covariance)))
                x[(s + q) % PORTS, covariance] = exact_power(rng, target, len(covariance))
                x[:, srs] = rms * (0.5 * path[:, srs] + complex_gaussian(rng, 0.3, (PORTS, len(srs))))

    x_re, x_im = quantize(x)
    return occasion_beats(x_re, x_im, 11), [Config.make(comb_offset=comb_offset, load_shift=load_shift, t0=t0)]


CASES = {
    "nominal": nominal,
    "early_path": early_path,
    "edge_first": edge_first,
    "edge_last": edge_last,
    "zero_input": zero_input,
    "dead_port": dead_port,
    "duplicate_ports": duplicate_ports,
    "interferer_60db": interferer_60db,
    "quadrature_ports": quadrature_ports,
    "malformed": malformed,
    "peak_climb": peak_climb,
    "flat_top": flat_top,
    "fine_power": fine_power,
    "quiet_floor": quiet_floor,
    "subband_levels": subband_levels,
    "word_limits": word_limits,
}


# FILES

def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


# delays: the true first-path delay of each occasion, written to delay.hex in 1/256 tap on the report's
# position scale, for cases whose bench run checks the position without the model.
def write_case(name, beats, configs, out_dir, lanes, delays=None):
    folder = out_dir / name
    folder.mkdir(parents=True, exist_ok=True)
    results = run_stream(beats, configs, lanes)
    reports = [r["report"] for r in results if r["report"] is not None]

    write_lines(folder / "count.hex", [len(beats), len(results), len(reports)], 8)
    write_lines(folder / "input.hex",
                [last << 72 | user << 64 | data for data, user, last in beats], 20)
    write_lines(folder / "config.hex", [w for config in configs for w in config.words()], 8)
    write_lines(folder / "report.hex", [beat for report in reports for beat in report], 16)
    if delays is not None:
        write_lines(folder / "delay.hex", [round(256 * delay) for delay in delays], 8)

    # partition vectors of the first occasion that gives a report
    index = next(i for i, r in enumerate(results) if r["report"] is not None)
    first = results[index]
    config = configs[index]
    for q in range(4):
        words = tone_bus_beats(first["occasion"]["beats"], q)
        write_lines(folder / f"part{q}_tone.hex", [tag << 64 | data for tag, data in words], 20)
        p = first["partitions"][q]
        for option in LANE_OPTIONS:
            write_lines(folder / f"part{q}_return_l{option}.hex",
                        part.return_beats(p["p_re"], p["p_im"], option), 24)
    write_lines(folder / "part_param.hex",
                [part.open_param(config.t0, config.load_shift, config.comb_offset),
                 part.start_param(config.ret_shift)], 4)
    return results


def summary_line(name, results, delays=None):
    parts = []
    for index, r in enumerate(results):
        if r["report"] is None:
            parts.append(f"aborted at beat {r['occasion']['malformed_at']}")
            continue
        d = describe_report(r["report"])
        clamps = sum(p["clamps"] for p in r["partitions"])
        parts.append(f"found {d['found']} position {d['position']} ({d['position'] / 256:.2f})"
                     f" up {d['up']} frac {d['frac']} edge {d['edge']}"
                     f" unresolved {d['unresolved']} u1 {r['pick']['u1']} clamps {clamps}")
        if delays is not None:
            parts[-1] += f" path {delays[index]:.2f}"
    return f"{name}: " + "; ".join(parts)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test cases")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    args = parser.parse_args(argv)

    lanes = package_lanes()
    for name in args.names or CASES:
        beats, configs, *delays = CASES[name]()
        delays = delays[0] if delays else None
        results = write_case(name, beats, configs, args.out, lanes, delays)
        print(summary_line(name, results, delays))


if __name__ == "__main__":
    main()

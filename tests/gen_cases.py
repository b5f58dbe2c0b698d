import argparse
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

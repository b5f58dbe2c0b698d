import argparse
import re
import sys
from pathlib import Path
from dataclasses import dataclass

import numpy as np

from model import partition as part
from model import top
from model.arith import to_signed, to_unsigned

PORTS = 8
TONES = 3072
BEATS_PER_PORT = 1536
BEATS = PORTS * BEATS_PER_PORT
PARTITIONS = 4
PART_BEATS = 384
REGISTER_ADDRESSES = (0x004, 0x008, 0x00C, 0x010, 0x014, 0x018)


# SIZES

def package_lanes(path=Path(__file__).resolve().parent.parent / "rtl" / "fpd_pkg.sv"):
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)", Path(path).read_text())
    return int(match.group(1))


# REGISTERS

@dataclass
class Config:
    comb: int = 0
    loading: int = 10
    window: int = 0
    scale: int = 12 | 16 << 8
    cfar: int = 8 | 2 << 8 | 0x50 << 16
    pick: int = 2

    @classmethod
    def make(cls, comb_offset=0, load_shift=10, t0=0, ret_shift=12, pwr_shift=16,
             ref_count=8, guard=2, factor=0x50, span=2):
        return cls(comb=comb_offset & 3,
                   loading=load_shift & 15,
                   window=t0 & 1023,
                   scale=(ret_shift & 31) | (pwr_shift & 63) << 8,
                   cfar=(ref_count & 31) | (guard & 7) << 8 | (factor & 255) << 16,
                   pick=span & 63)

    @classmethod
    def from_words(cls, words):
        return cls(*[int(w) for w in words])

    def words(self):
        return [self.comb, self.loading, self.window, self.scale, self.cfar, self.pick]

    comb_offset = property(lambda self: self.comb & 3)
    load_shift = property(lambda self: self.loading & 15)
    t0 = property(lambda self: self.window & 1023)
    ret_shift = property(lambda self: self.scale & 31)
    pwr_shift = property(lambda self: (self.scale >> 8) & 63)
    ref_count = property(lambda self: self.cfar & 31)
    guard = property(lambda self: (self.cfar >> 8) & 7)
    factor = property(lambda self: (self.cfar >> 16) & 255)
    span = property(lambda self: self.pick & 63)


# FRONTHAUL BEATS

def pack_tones(i0, q0, i1, q1):
    return (to_unsigned(i0, 16) | to_unsigned(q0, 16) << 16
            | to_unsigned(i1, 16) << 32 | to_unsigned(q1, 16) << 48)


def unpack_tones(data):
    return [to_signed(data >> shift, 16) for shift in (0, 16, 32, 48)]


def occasion_beats(x_re, x_im, symbol):
    beats = []
    for port in range(PORTS):
        for b in range(BEATS_PER_PORT):
            data = pack_tones(x_re[port, 2 * b], x_im[port, 2 * b],
                              x_re[port, 2 * b + 1], x_im[port, 2 * b + 1])
            last = int(port == PORTS - 1 and b == BEATS_PER_PORT - 1)
            beats.append((data, port | (symbol & 15) << 3, last))
    return beats


def tones_from_beats(beats):
    x_re = np.zeros((PORTS, TONES), dtype=np.int64)
    x_im = np.zeros((PORTS, TONES), dtype=np.int64)
    for n, (data, _, _) in enumerate(beats):
        port, b = divmod(n, BEATS_PER_PORT)
        i0, q0, i1, q1 = unpack_tones(data)
        x_re[port, 2 * b], x_im[port, 2 * b] = i0, q0
        x_re[port, 2 * b + 1], x_im[port, 2 * b + 1] = i1, q1
    return x_re, x_im


def split_occasions(beats):
    # A malformed beat aborts the occasion, and every beat up to the next
    # one with tlast set (the malformed beat itself included) is dropped.
    occasions = []
    current = []
    malformed_at = None
    symbol = None

    for data, user, last in beats:
        n = len(current)
        if n == 0:
            symbol = (user >> 3) & 15
        if malformed_at is None:
            port_ok = (user & 7) == n // BEATS_PER_PORT
            symbol_ok = ((user >> 3) & 15) == symbol
            last_ok = bool(last) == (n == BEATS - 1)
            if not (port_ok and symbol_ok and last_ok):
                malformed_at = n
        current.append((data, user, last))
        if last:
            occasions.append({"beats": current, "malformed_at": malformed_at, "symbol": symbol})
            current = []
            malformed_at = None

    if current:
        occasions.append({"beats": current, "malformed_at": malformed_at, "symbol": symbol,
                          "incomplete": True})
    return occasions


# TONE BUS

def tone_bus_beats(beats, q):
    words = []
    for port in range(PORTS):
        for b in range(PART_BEATS * q, PART_BEATS * (q + 1)):
            data = beats[port * BEATS_PER_PORT + b][0]
            first = int(port == 0 and b == PART_BEATS * q)
            last = int(port == PORTS - 1 and b == PART_BEATS * (q + 1) - 1)
            tag = port | b << 3 | first << 14 | last << 15
            words.append((tag, data))
    return words


def partition_tones(x_re, x_im, q):
    tones = slice(768 * q, 768 * (q + 1))
    return x_re[:, tones], x_im[:, tones]


# OCCASION

def run_partitions(x_re, x_im, config):
    results = []
    for q in range(PARTITIONS):
        p_re, p_im = partition_tones(x_re, x_im, q)
        results.append(part.run_partition(p_re, p_im, 768 * q, config.comb_offset,
                                          config.load_shift, config.t0, config.ret_shift))
    return results


def run_occasion(x_re, x_im, config, symbol=0, sequence=0, lanes=8):
    partitions = run_partitions(x_re, x_im, config)
    back_end = top.run_back_end(partitions, config.t0, config.pwr_shift, config.ref_count,
                                config.guard, config.factor, config.span)
    report, summary = top.report_beats(sequence, symbol, lanes, config.t0, config.factor,
                                       back_end["profile"], back_end["cells"], back_end["pick"],
                                       back_end["c_re"], back_end["c_im"])
    return {"partitions": partitions, **back_end, "report": report, "summary": summary}


def run_stream(beats, configs, lanes=8):
    # configs: one Config per occasion in the input, aborted ones included
    results = []
    sequence = 0
    for index, occasion in enumerate(split_occasions(beats)):
        if occasion["malformed_at"] is not None or occasion.get("incomplete"):
            results.append({"occasion": occasion, "report": None})
            continue
        x_re, x_im = tones_from_beats(occasion["beats"])
        result = run_occasion(x_re, x_im, configs[index], occasion["symbol"], sequence, lanes)
        result["occasion"] = occasion
        results.append(result)
        sequence += 1
    return results


def reports(beats, configs, lanes=8):
    return [r["report"] for r in run_stream(beats, configs, lanes) if r["report"] is not None]


def describe_report(report):
    header = report[0]
    frac = to_signed(report[1] >> 26, 9)
    return {
        "sequence": (header >> 8) & 0xFF,
        "symbol": (header >> 16) & 0xF,
        "found": (header >> 20) & 1,
        "edge": (header >> 21) & 1,
        "unresolved": (header >> 22) & 1,
        "late": (header >> 23) & 1,
        "lanes": (header >> 24) & 0xF,
        "position": report[1] & 0xFFFFF,
        "up": (report[1] >> 20) & 63,
        "frac": frac,
        "power": report[2] & 0xFFFFFFFF,
        "noise": report[2] >> 32,
        "threshold": report[3] & ((1 << 36) - 1),
        "t0": (report[3] >> 36) & 1023,
    }


# CASE FILES

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_case(folder):
    words = read_hex(f"{folder}/input.hex")
    beats = [(w & ((1 << 64) - 1), (w >> 64) & 0xFF, (w >> 72) & 1) for w in words]
    config_words = read_hex(f"{folder}/config.hex")
    configs = [Config.from_words(config_words[i:i + 6]) for i in range(0, len(config_words), 6)]
    return beats, configs


# DEBUG DUMP

def _print_matrix(title, m_re, m_im, lower=True, out=sys.stdout):
    print(title, file=out)
    for r in range(m_re.shape[0]):
        cols = range(r + 1) if lower else range(m_re.shape[1])
        print("  " + " ".join(f"{int(m_re[r, c])}{int(m_im[r, c]):+d}j" for c in cols), file=out)


def dump(folder, occasion, q, subband, out=sys.stdout):
    beats, configs = read_case(folder)
    good = split_occasions(beats)[occasion]
    if good["malformed_at"] is not None:
        print(f"occasion {occasion} is malformed at beat {good['malformed_at']}", file=out)
        return
    config = configs[occasion]
    x_re, x_im = tones_from_beats(good["beats"])
    p_re, p_im = partition_tones(x_re, x_im, q)
    result = part.run_partition(p_re, p_im, 768 * q, config.comb_offset, config.load_shift,
                                config.t0, config.ret_shift)
    sb = result["subbands"][subband]

    print(f"case {folder} occasion {occasion} partition {q} subband {subband}", file=out)
    print(f"open_param {part.open_param(config.t0, config.load_shift, config.comb_offset):04x}"
          f" start_param {part.start_param(config.ret_shift):04x}", file=out)
    _print_matrix("R (stored, lower)", sb["r_re"], sb["r_im"], out=out)
    print(f"rmax {sb['rmax']} load {sb['load']} sh {sb['sh']}", file=out)
    _print_matrix("Rn", sb["rn_re"], sb["rn_im"], out=out)
    print(f"pivots {sb['pivots']} clamps {sb['clamps']} (partition {result['clamps']})", file=out)
    for j, d in enumerate(sb["pivots"]):
        steps = part.rsqrt_steps(d)
        print(f"  rsqrt column {j}: d {d} e {steps['e']} t {steps['t']} dn {steps['dn']}"
              f" idx {steps['idx']} seed {steps['seed']} y {steps['y'][0]} {steps['y'][1]}"
              f" g {steps['g']}", file=out)
    _print_matrix("L (diagonal holds g)", sb["l_re"], sb["l_im"], out=out)
    tones = 768 * q + part.subband_tones(subband, config.comb_offset, srs=True)
    _print_matrix(f"z (columns are tones {' '.join(str(k) for k in tones)})",
                  sb["z_re"], sb["z_im"], lower=False, out=out)
    _print_matrix("tap sums acc(port, u), u = 0..63", result["acc_re"], result["acc_im"],
                  lower=False, out=out)
    _print_matrix("returned p(port, u)", result["p_re"], result["p_im"], lower=False, out=out)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Dump intermediate values of one subband")
    parser.add_argument("case", help="folder of a test case, e.g. tests/cases/nominal")
    parser.add_argument("--occasion", type=int, default=0)
    parser.add_argument("--partition", type=int, default=0)
    parser.add_argument("--subband", type=int, default=0)
    parser.add_argument("--reports", action="store_true", help="print the reports of the case")
    args = parser.parse_args(argv)

    if args.reports:
        beats, configs = read_case(args.case)
        for report in reports(beats, configs, package_lanes()):
            print(describe_report(report))
        return
    dump(args.case, args.occasion, args.partition, args.subband)


if __name__ == "__main__":
    main()

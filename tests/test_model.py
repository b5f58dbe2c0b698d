import filecmp
import math
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

import gen_cases  # noqa: E402
from model import partition as part  # noqa: E402
from model import top  # noqa: E402
from model.fpd_model import (Config, describe_report, occasion_beats, partition_tones, read_case,  # noqa: E402
                             read_hex, run_occasion, run_partitions, run_stream, split_occasions,
                             tone_bus_beats, tones_from_beats)
from model.scenario import make_tones  # noqa: E402

CASES_DIR = Path(__file__).resolve().parent / "cases"
Z_SCALE = 256 / 6
WORD_LIMIT = 1 << (part.COV_EXACT_BITS - 1)


def interference_partition(seed, subband_gain=None):
    x_re, x_im = make_tones(seed, noise=300.0, interferer=3000.0)
    x = (x_re + 1j * x_im)[:, :768]
    if subband_gain is not None:
        x = x * np.repeat(subband_gain, 48)[None, :]
    x_re = np.clip(np.round(x.real), -32768, 32767).astype(np.int64)
    x_im = np.clip(np.round(x.imag), -32768, 32767).astype(np.int64)
    return x_re, x_im


# RECIPROCAL SQUARE ROOT AND TWIDDLES

def test_seed_table_formula():
    assert part.SEED[16] == 16134
    assert part.SEED[63] == 8224
    assert all(0 < value < 32768 for value in part.SEED.values())


def test_rsqrt_accuracy_over_all_pivots():
    for d in range(part.PIVOT_FLOOR, 32768):
        exact = min(512 / math.sqrt(d / 32768), 32767)
        assert abs(part.rsqrt(d) - exact) <= 0.55 + exact * 2 ** -13, d


def test_rsqrt_steps_ranges():
    for d in (8, 9, 15, 16, 1000, 8191, 8192, 16383, 16384, 32767):
        steps = part.rsqrt_steps(d)
        assert 1 << 13 <= steps["dn"] < 1 << 15
        assert 16 <= steps["idx"] <= 63
        assert steps["t"] % 2 == 0


def test_twiddle_accuracy():
    for phi in range(part.PHASES):
        w_re, w_im = part.twiddle(phi)
        exact = 32767 * np.exp(2j * np.pi * phi / part.PHASES)
        assert abs(complex(w_re, w_im) - exact) <= 2.5, phi


def test_twiddle_quarter_points():
    assert part.twiddle(0) == (32766, 0)
    assert part.twiddle(1024) == (0, 32766)
    assert part.twiddle(2048) == (-32766, 0)


# WHITENING

def float_whitening(x_re, x_im, subband, comb_offset, load_shift):
    x = x_re + 1j * x_im
    other = part.subband_tones(subband, comb_offset, srs=False)
    srs = part.subband_tones(subband, comb_offset, srs=True)
    r = x[:, other] @ x[:, other].conj().T / 128
    r += np.eye(8) * np.floor(np.max(r.diagonal().real) / 2 ** load_shift)
    lower = np.linalg.cholesky(r)
    return np.linalg.solve(lower, x[:, srs]) * 2 ** 7.5 / 8


def test_covariance_is_exact_and_hermitian():
    x_re, x_im = interference_partition(11)
    x_re[:4] *= 3
    x_im[:4] *= 3
    r_re, r_im = part.covariance(x_re, x_im, 3, 0)
    x = (x_re + 1j * x_im)[:, part.subband_tones(3, 0, srs=False)]
    exact_re = (x @ x.conj().T).real.astype(np.int64)
    exact_im = (x @ x.conj().T).imag.astype(np.int64)
    small = np.maximum(np.abs(exact_re), np.abs(exact_im)) < 1 << 30
    assert small.any() and not small.all()
    assert np.array_equal(r_re[small], exact_re[small])
    assert np.array_equal(r_im[small], exact_im[small])
    assert np.array_equal(r_re[~small], np.floor((exact_re[~small] + 64) / 128).astype(np.int64) * 128)
    assert np.all(r_im.diagonal() == 0)


def test_stored_entry_limit():
    limit = 1 << 30
    values = np.array([limit - 1, -limit, limit, -limit - 1, (1 << 37) - 1])
    stored_re, _ = part.stored_entry(values, np.zeros_like(values))
    assert list(stored_re[:2]) == [limit - 1, -limit]
    assert list(stored_re[2:]) == [limit, -limit, 1 << 37]


def test_whitening_matches_float_reference():
    # g in Q6.9 keeps about 10 bits for a large pivot, which shows as a few
    # percent of scale error on the ports after a strong first column
    x_re, x_im = interference_partition(12)
    result = part.run_partition(x_re, x_im, 0, 0, 10, 0, 12)
    errors = []
    for s in range(part.SUBBANDS):
        sb = result["subbands"][s]
        reference = float_whitening(x_re, x_im, s, 0, 10)
        fixed = sb["z_re"] + 1j * sb["z_im"]
        errors.append(np.sqrt(np.mean(np.abs(fixed - reference) ** 2)) / Z_SCALE)
    assert max(errors) < 0.08, errors
    assert np.mean(errors) < 0.03, errors


def test_whitened_interference_scale_is_the_same_in_every_subband():
    gain = 2.0 ** (np.arange(16) / 3 - 2)
    x_re, x_im = interference_partition(13, gain)
    result = part.run_partition(x_re, x_im, 0, 0, 10, 0, 12)
    variances = []
    for sb in result["subbands"]:
        variances.append(np.mean(sb["z_re"] ** 2 + sb["z_im"] ** 2) / Z_SCALE ** 2)
    shifts = [sb["sh"] for sb in result["subbands"]]
    assert len(set(shifts)) > 3
    # whitening with a 36-tone estimate leaves a little more than unit variance
    assert all(0.6 < v < 2.0 for v in variances), variances
    assert 0.9 < np.mean(variances) < 1.5, variances


@pytest.mark.parametrize("rms", [1, 2, 4, 30, 300, 3000])
def test_whitened_scale_does_not_follow_the_input_level(rms):
    rng = np.random.default_rng(15)
    x = (rng.standard_normal((8, 768)) + 1j * rng.standard_normal((8, 768))) * rms / np.sqrt(2)
    x_re = np.round(x.real).astype(np.int64)
    x_im = np.round(x.imag).astype(np.int64)
    result = part.run_partition(x_re, x_im, 0, 0, 10, 0, 12)
    variance = np.mean(result["z_re"] ** 2 + result["z_im"] ** 2) / Z_SCALE ** 2
    assert result["clamps"] == 0
    assert 1.0 < variance < 1.5, variance


def test_pivot_clamp_on_dead_port():
    x_re, x_im = interference_partition(14)
    x_re[5] = 0
    x_im[5] = 0
    result = part.run_partition(x_re, x_im, 0, 0, 15, 0, 12)
    assert all(sb["clamps"] == 1 and sb["pivots"][5] == part.PIVOT_FLOOR
               for sb in result["subbands"])
    assert np.all(result["z_re"][5] == 0) and np.all(result["z_im"][5] == 0)


def test_zero_input_clamps_every_pivot():
    zero = np.zeros((8, 768), dtype=np.int64)
    result = part.run_partition(zero, zero, 0, 0, 10, 0, 12)
    assert result["clamps"] == 8 * part.SUBBANDS
    assert not result["p_re"].any() and not result["p_im"].any()


# DELAY TRANSFORM AND RETURN

def test_delay_transform_peak_and_rounding():
    z_re = np.zeros((8, 192), dtype=np.int64)
    z_im = np.zeros_like(z_re)
    k = 768 + part.srs_tones(1)
    z = np.round(1000 * np.exp(-2j * np.pi * k * 20 / 4096))
    z_re[:] = z.real
    z_im[:] = z.imag
    acc_re, acc_im = part.delay_transform(z_re, z_im, 768, 1, 0)
    power = acc_re.astype(float) ** 2 + acc_im.astype(float) ** 2
    assert np.all(np.argmax(power, axis=1) == 20)
    p_re, _ = part.round_taps(acc_re, acc_im, 12)
    assert p_re[0, 20] == (int(acc_re[0, 20]) + 2048) >> 12


@pytest.mark.parametrize("lanes", [4, 6, 8])
def test_return_order_covers_every_tap_once(lanes):
    order = part.return_order(lanes)
    assert len(order) == 256
    taps = sorted((port, tap) for port, a, b in order for tap in (a, b))
    assert taps == [(port, tap) for port in range(8) for tap in range(64)]
    assert order[:lanes // 2] == [(0, 2 * j, 2 * j + 1) for j in range(lanes // 2)]


def test_return_order_last_block_at_six_lanes():
    order = part.return_order(6)
    assert order[-2:] == [(7, 60, 61), (7, 62, 63)]
    assert order[-4:-2] == [(6, 60, 61), (6, 62, 63)]


# CFAR AND PICK

def test_cfar_uses_only_existing_cells():
    assert top.reference_cells(0, 8, 2) == list(range(3, 11))
    assert top.reference_cells(63, 8, 2) == list(range(53, 61))
    assert top.reference_cells(5, 8, 2) == [0, 1, 2] + list(range(8, 16))
    assert top.reference_cells(10, 0, 0) == [9, 11]
    assert top.reference_cells(0, 16, 7) == list(range(8, 24))


def test_cfar_detection_rule():
    profile = [10] * 64
    profile[30] = 50
    cells = top.cfar(profile, 8, 2, 0x50)
    assert [u for u in range(64) if cells[u]["detect"]] == []
    profile[30] = 51
    cells = top.cfar(profile, 8, 2, 0x50)
    assert [u for u in range(64) if cells[u]["detect"]] == [30]
    assert cells[30]["count"] == 16 and cells[30]["sum"] == 160


def test_cfar_no_cells_no_detection():
    profile = [0] * 64
    profile[0] = 100
    cells = top.cfar(profile, 1, 7, 0x10)
    assert cells[0]["detect"]
    assert top.noise_threshold(cells[0], 0x10) == (0, 0)


def pick_on(profile, detect, span):
    cells = [{"count": 1, "sum": 0, "detect": u in detect} for u in range(64)]
    return top.pick(profile, cells, span)


def test_pick_climbs_past_the_span():
    profile = [1] * 64
    profile[20:26] = [5, 7, 9, 12, 8, 2]
    chosen = pick_on(profile, {20}, 1)
    assert chosen["up"] == 23
    assert chosen["frac"] == -(128 * 1 // 7)


def test_pick_takes_lowest_maximum_in_span():
    profile = [1] * 64
    profile[10:15] = [4, 9, 9, 3, 2]
    chosen = pick_on(profile, {10}, 3)
    assert chosen["up"] == 11
    assert chosen["frac"] == 128


def test_pick_edges():
    profile = [1] * 64
    profile[0] = 9
    chosen = pick_on(profile, {0}, 2)
    assert (chosen["up"], chosen["edge"], chosen["frac"]) == (0, 1, 0)
    profile = [1] * 64
    profile[60:64] = [2, 3, 4, 5]
    chosen = pick_on(profile, {60}, 0)
    assert (chosen["up"], chosen["edge"], chosen["frac"]) == (63, 1, 0)


def test_pick_flat_top_is_unresolved():
    profile = [1] * 64
    profile[29:32] = [6, 6, 6]
    chosen = pick_on(profile, {30}, 1)
    assert (chosen["up"], chosen["unresolved"], chosen["frac"]) == (30, 1, 0)


def test_pick_below_left_neighbour_is_unresolved():
    profile = [1] * 64
    profile[29:32] = [7, 6, 2]
    chosen = pick_on(profile, {30}, 0)
    assert (chosen["up"], chosen["unresolved"]) == (30, 1)


def test_pick_symmetric_and_none():
    profile = [1] * 64
    profile[39:42] = [3, 8, 3]
    assert pick_on(profile, {40}, 2)["frac"] == 0
    assert pick_on(profile, set(), 2)["found"] == 0


# FRAMING

def small_occasion(seed, symbol):
    x_re, x_im = make_tones(seed, paths=[(12.0, 150.0)], noise=200.0)
    return occasion_beats(x_re, x_im, symbol)


@pytest.fixture(scope="module")
def good_beats():
    return small_occasion(5, 2)


def test_split_occasions_flags_each_malformation(good_beats):
    port_error = list(good_beats)
    data, user, last = port_error[1600]
    port_error[1600] = (data, 0, last)
    early_last = list(good_beats[:100])
    early_last[99] = (early_last[99][0], early_last[99][1], 1)
    missing_last = list(good_beats)
    missing_last[-1] = (missing_last[-1][0], missing_last[-1][1], 0)

    occasions = split_occasions(port_error + early_last + good_beats)
    assert [o["malformed_at"] for o in occasions] == [1600, 99, None]
    occasions = split_occasions(missing_last + good_beats)
    assert len(occasions) == 1 and occasions[0]["malformed_at"] == 12287


def test_aborted_occasion_gives_no_report(good_beats):
    bad = [(d, u | (3 << 3 if n == 500 else 0), l) for n, (d, u, l) in enumerate(good_beats)]
    results = run_stream(bad + good_beats, [Config.make(), Config.make()])
    assert results[0]["report"] is None
    report = describe_report(results[1]["report"])
    assert report["sequence"] == 0 and report["found"] == 1 and report["up"] == 12


def test_tone_bus_tags(good_beats):
    words = tone_bus_beats(good_beats, 2)
    assert len(words) == 3072
    assert words[0][0] == 0 | 768 << 3 | 1 << 14
    assert words[-1][0] == 7 | 1151 << 3 | 1 << 15
    assert words[384][1] == good_beats[1536 + 768][0]


# CASE FILES

CASE_NAMES = list(gen_cases.CASES)


def test_generated_files_are_reproducible(tmp_path):
    gen_cases.main(["--out", str(tmp_path)])
    for name in CASE_NAMES:
        committed = sorted(p.name for p in (CASES_DIR / name).iterdir())
        fresh = sorted(p.name for p in (tmp_path / name).iterdir())
        assert committed == fresh, name
        match, mismatch, errors = filecmp.cmpfiles(CASES_DIR / name, tmp_path / name, fresh,
                                                   shallow=False)
        assert mismatch == [] and errors == [], (name, mismatch, errors)


def test_cases_stay_small():
    total = sum(p.stat().st_size for p in CASES_DIR.rglob("*") if p.is_file())
    assert total < 10 * 2 ** 20


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_are_consistent(name):
    folder = CASES_DIR / name
    count = read_hex(folder / "count.hex")
    beats, configs = read_case(folder)
    assert count[0] == len(beats) and count[1] == len(configs)
    assert len(read_hex(folder / "report.hex")) == 12 * count[2]
    for q in range(4):
        assert len(read_hex(folder / f"part{q}_tone.hex")) == 3072
        for lanes in (4, 6, 8):
            assert len(read_hex(folder / f"part{q}_return_l{lanes}.hex")) == 256
    assert len(read_hex(folder / "part_param.hex")) == 2


def case_reports(name):
    words = read_hex(CASES_DIR / name / "report.hex")
    return [describe_report(words[i:i + 12]) for i in range(0, len(words), 12)]


def test_case_reports_show_their_purpose():
    nominal = case_reports("nominal")
    assert len(nominal) == 2 and [r["sequence"] for r in nominal] == [0, 1]
    assert abs(nominal[0]["position"] / 256 - 12.4) < 0.5
    assert abs(nominal[1]["position"] / 256 - 9.7) < 0.5

    early = case_reports("early_path")[0]
    assert early["t0"] == 1008 and abs(early["position"] / 256 - 1017.6) < 0.5

    first = case_reports("edge_first")[0]
    assert (first["found"], first["edge"], first["up"], first["frac"]) == (1, 1, 0, 0)
    last = case_reports("edge_last")[0]
    assert (last["found"], last["edge"], last["up"], last["frac"]) == (1, 1, 63, 0)

    zero = case_reports("zero_input")[0]
    assert (zero["found"], zero["position"], zero["power"], zero["noise"]) == (0, 0, 0, 0)

    for name, delay in (("dead_port", 17.6), ("duplicate_ports", 23.2),
                        ("interferer_60db", 14.3), ("malformed", 40.2), ("peak_climb", 30.6)):
        reports = case_reports(name)
        assert len(reports) == 1, name
        assert reports[0]["found"] == 1 and abs(reports[0]["position"] / 256 - delay) < 0.5, name

    climb = case_reports("peak_climb")[0]
    beats, configs = read_case(CASES_DIR / "peak_climb")
    result = run_stream(beats, configs)[0]
    assert climb["up"] > result["pick"]["u1"] + configs[0].span

    flat = case_reports("flat_top")[0]
    assert (flat["found"], flat["unresolved"], flat["frac"]) == (1, 1, 0)
    beats, configs = read_case(CASES_DIR / "flat_top")
    profile = run_stream(beats, configs)[0]["profile"]
    up = flat["up"]
    assert profile[up - 1] == profile[up] == profile[up + 1]


def test_malformed_case_covers_each_error():
    beats, configs = read_case(CASES_DIR / "malformed")
    occasions = split_occasions(beats)
    assert [o["malformed_at"] for o in occasions] == [1600, 2000, 999, 12287, None]
    assert len(configs) == len(occasions)


def test_whitening_is_needed_for_interferer_case():
    beats, configs = read_case(CASES_DIR / "interferer_60db")
    occasion = split_occasions(beats)[0]
    x = np.zeros((8, 3072), dtype=complex)
    for n, (data, _, _) in enumerate(occasion["beats"]):
        port, b = divmod(n, 1536)
        values = [((data >> s) & 0xFFFF) - ((data >> s) & 0x8000) * 2 for s in (0, 16, 32, 48)]
        x[port, 2 * b:2 * b + 2] = [values[0] + 1j * values[1], values[2] + 1j * values[3]]
    k = np.arange(0, 3072, 4)
    raw = x[:, k] @ np.exp(2j * np.pi * np.outer(k, np.arange(64)) / 4096)
    profile = [int(v) for v in (np.abs(raw) ** 2).sum(axis=0) / 2 ** 30]
    cells = top.cfar(profile, 8, 2, 0x50)
    assert not any(cells[u]["detect"] for u in range(12, 17))
    assert case_reports("interferer_60db")[0]["up"] == 14


def test_quiet_floor_is_found_at_both_levels():
    folder = CASES_DIR / "quiet_floor"
    beats, configs = read_case(folder)
    delays = read_hex(folder / "delay.hex")
    found = []
    for result, delay in zip(run_stream(beats, configs), delays):
        report = describe_report(result["report"])
        found.append((report["found"], report["position"] / 256, delay / 256))
    assert all(flag == 1 and abs(position - delay) <= 0.5 for flag, position, delay in found), found


# SUBBAND SCALE CASES

def case_partitions(name):
    beats, configs = read_case(CASES_DIR / name)
    x_re, x_im = tones_from_beats(split_occasions(beats)[0]["beats"])
    partitions = run_partitions(x_re, x_im, configs[0])
    tones = [partition_tones(x_re, x_im, q) for q in range(4)]
    return configs[0], tones, partitions


def exact_sums(tones, subband, comb_offset):
    x_re, x_im = tones
    other = part.subband_tones(subband, comb_offset, srs=False)
    a_re = x_re[:, other]
    a_im = x_im[:, other]
    lower = np.tril(np.ones((part.PORTS, part.PORTS), dtype=bool))
    return (a_re @ a_re.T + a_im @ a_im.T)[lower], (a_im @ a_re.T - a_re @ a_im.T)[lower]


def stored_with_scale(sums_re, sums_im):
    return ((sums_re < -WORD_LIMIT) | (sums_re >= WORD_LIMIT)
            | (sums_im < -WORD_LIMIT) | (sums_im >= WORD_LIMIT))


def raised_limits(tones, subband, comb_offset, sh):
    # counts of raised SRS values above 32767 and below -32768, for I and for Q
    up = max(0, -((sh - part.COV_SHIFT) // 2))
    srs = part.subband_tones(subband, comb_offset, srs=True)
    counts = []
    for values in tones:
        raised = values[:, srs] * (1 << up)
        counts += [int((raised > 32767).sum()), int((raised < -32768).sum())]
    return counts


def test_subband_levels_reaches_its_paths():
    config, tones, partitions = case_partitions("subband_levels")
    comb_offset = config.comb_offset

    # quiet floor: raised y saturates at both signs in I and Q
    quiet = [raised_limits(tones[0], s, comb_offset, sb["sh"])
             for s, sb in enumerate(partitions[0]["subbands"]) if sb["sh"] < 0]
    assert len(quiet) == part.SUBBANDS
    assert any(min(counts) > 0 for counts in quiet), quiet

    # Rmax of a few units, at the deepest shift
    deepest = [raised_limits(tones[1], s, comb_offset, sb["sh"])
               for s, sb in enumerate(partitions[1]["subbands"]) if sb["sh"] == -13 and 0 < sb["rmax"] <= 3]
    assert any(min(counts) > 0 for counts in deepest), deepest

    # words with bit 63 beside exact ones, and pivots clamped at a load above 8
    mixed = []
    for s, sb in enumerate(partitions[2]["subbands"]):
        scaled = stored_with_scale(*exact_sums(tones[2], s, comb_offset))
        mixed.append((bool(scaled.any() and not scaled.all()), sb["load"] > 8 and sb["clamps"] > 0))
    assert any(words and clamped for words, clamped in mixed), mixed

    # shifts from below zero to the largest, 23
    shifts = [sb["sh"] for sb in partitions[3]["subbands"]]
    assert min(shifts) < 0 and max(shifts) == 23, shifts


def test_word_limits_reaches_its_paths():
    config, tones, partitions = case_partitions("word_limits")
    limits = {WORD_LIMIT - 1, -WORD_LIMIT, WORD_LIMIT, -WORD_LIMIT - 1}

    # the last exact and first scaled sums at both signs, all in one subband, and each in Q somewhere
    for q in (0, 2):
        in_one_subband = False
        in_q = set()
        for s in range(part.SUBBANDS):
            sums_re, sums_im = exact_sums(tones[q], s, config.comb_offset)
            in_one_subband |= limits <= set(sums_re) | set(sums_im)
            in_q |= limits & set(sums_im)
        assert in_one_subband and in_q == limits, (q, in_one_subband, in_q)

    # the loaded diagonal passes 32767 and saturates, and in other subbands lands on 32767 exactly
    for q in (1, 3):
        saturated = exactly = 0
        for sb in partitions[q]["subbands"]:
            loaded = part.rs_signed(sb["rmax"], sb["sh"]) + sb["load"]
            assert sb["rn_re"].diagonal().max() == min(loaded, 32767)
            saturated += loaded > 32767
            exactly += loaded == 32767
        assert saturated > 0 and exactly > 0, (q, saturated, exactly)


def test_occasion_report_layout():
    x_re, x_im = make_tones(7, paths=[(33.3, 150.0)], noise=200.0)
    result = run_occasion(x_re, x_im, Config.make(t0=3), symbol=9, sequence=300, lanes=6)
    report = result["report"]
    fields = describe_report(report)
    assert report[0] & 0xFF == 0xFD and report[0] >> 28 == 0
    assert (fields["sequence"], fields["symbol"], fields["lanes"], fields["t0"]) == (44, 9, 6, 3)
    assert fields["position"] == (3 + fields["up"]) * 256 + fields["frac"]
    up = fields["up"]
    assert fields["power"] == result["profile"][up]
    for p in range(8):
        value = report[4 + p]
        re = (value & 0xFFFFFFFF) - (1 << 32 if value & 1 << 31 else 0)
        assert re == result["c_re"][p, up]

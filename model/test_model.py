#!/usr/bin/env python3
# Reference model tests

import argparse
import filecmp
import math
import random
import sys
import tempfile
import time
from pathlib import Path

import numpy as np

import make_cases
from kgre import block, gather, gram, rate, rsqrt, streams, tile
from kgre.fixed import round_shift, saturate

CASES_FOLDER = make_cases.DEFAULT_OUTPUT
FLOAT_CASES = ("directed", "random_a", "random_b", "workload")
RATE_TOLERANCE = 0.05
RSQRT_TOLERANCE = 5e-4
LOG_TOLERANCE_LSB = 3.5


def generated_cases():
    if not hasattr(generated_cases, "cases"):
        generated_cases.cases = {case.name: case for case in (make() for make in make_cases.CASES)}
    return generated_cases.cases


def subband_cases():
    return {name: case for name, case in generated_cases().items() if isinstance(case, make_cases.Case)}


def read_hex(folder, name):
    return [int(line, 16) for line in (folder / name).read_text().split()]


def full_matrix(matrix):
    a = np.zeros((8, 8), dtype=complex)
    for i in range(8):
        for j in range(i + 1):
            a[i, j] = complex(*matrix[i][j])
            a[j, i] = a[i, j].conjugate()
    return a


# Checks

def test_float_rates():
    worst = (0.0, None)
    compared = 0
    for name in FLOAT_CASES:
        case = generated_cases()[name]
        assert gram.saturated_entries(case.gram) == 0, f"{name} saturates"
        for r in case.results:
            assert not r.clamp, f"{name} group {r.users} clamps"
            q = np.real(np.diag(np.linalg.inv(full_matrix(r.matrix))))
            expected = np.clip(-np.log2(case.noise * q), 0, case.cap / 512)
            error = np.abs(expected - np.array(r.trace.rates) / 512)
            compared += 8
            if error.max() > worst[0]:
                worst = (float(error.max()), f"{name} group {r.users}")
    assert worst[0] <= RATE_TOLERANCE, f"layer rate off by {worst[0]:.4f} bits in {worst[1]}"
    return f"{compared} layer rates, worst {worst[0]:.4f} bits ({worst[1]})"


def test_symmetric_saturation():
    assert saturate(-40000, 16) == -32767 and saturate(40000, 16) == 32767
    assert saturate(-(1 << 40), 36) == -(1 << 35) + 1
    saturated = 0
    for name, case in subband_cases().items():
        g = case.gram
        assert np.abs(g).max() <= 32767, f"{name} holds -32768"
        assert np.array_equal(g[:, :, 0], g[:, :, 0].T), f"{name} real parts differ between copies"
        assert np.array_equal(g[:, :, 1], -g[:, :, 1].T), f"{name} imaginary parts are not negated"
        saturated += gram.saturated_entries(g)
    g = generated_cases()["sat_imag"].gram
    assert g[2, 5, 1] == -32767 and g[5, 2, 1] == 32767
    assert g[2, 4, 1] == -32767 and g[4, 2, 1] == 32767
    return f"{saturated} saturated parts over all cases, every copy an exact conjugate"


def test_conjugate_reads():
    case = generated_cases()["sat_imag"]
    g = case.gram
    rows = {(2, 5): gather.read_row(2, 5), (2, 4): gather.read_row(2, 4)}
    assert rows == {(2, 5): 2, (2, 4): 4}, rows
    for r in case.results:
        for a, b in gather.pairs():
            expected = (int(g[r.users[a], r.users[b], 0]), int(g[r.users[a], r.users[b], 1]))
            assert r.matrix[a][b] == expected, (r.users, a, b)
    return "pairs (2, 5) and (2, 4) read opposite copies and gather to G[u_a][u_b]"


def test_builder():
    rng = random.Random(7)
    channel = np.array([[[rng.randint(-32768, 32767) for _ in range(2)] for _ in range(32)] for _ in range(64)])
    for scale, noise in ((0, 64), (17, 300), (31, 16384)):
        g = gram.build_gram(channel, scale, noise)
        h = channel[:, :, 0] + 1j * channel[:, :, 1]
        for _ in range(200):
            i, j = sorted(rng.sample(range(64), 2))
            p = sum(int(h[i, b].real) * int(h[j, b].real) + int(h[i, b].imag) * int(h[j, b].imag) for b in range(32))
            q = sum(int(h[i, b].real) * int(h[j, b].imag) - int(h[i, b].imag) * int(h[j, b].real) for b in range(32))
            assert tuple(g[i, j]) == (saturate(round_shift(p, scale), 16), saturate(round_shift(q, scale), 16))
        for i in range(64):
            p = sum(int(h[i, b].real) ** 2 + int(h[i, b].imag) ** 2 for b in range(32))
            assert tuple(g[i, i]) == (saturate(round_shift(p, scale) + noise, 16), 0)
    return "600 pairs and 192 diagonals recomputed beam by beam at scales 0, 17 and 31"


def test_orientation():
    case = generated_cases()["half_lsb"]
    p_re, p_im = gram.correlations(case.channel)
    assert p_im[1, 16] % 2 == 1
    assert round_shift(-1, 1) == 0 and round_shift(1, 1) == 1 and round_shift(-3, 1) == -1
    wrong = gram.build_gram(case.channel, case.scale, case.noise, conjugate_lower=False)
    right = case.gram
    assert right[1, 16, 1] == round_shift(int(p_im[1, 16]), 1)
    assert wrong[1, 16, 1] == right[1, 16, 1] - 1
    differ = np.argwhere(np.any(wrong != right, axis=2))
    assert sorted(map(tuple, differ)) == [(1, 16), (16, 1)], differ
    users, tag = case.groups[0]
    wrong_result = block.evaluate_group(wrong, case.noise, case.cap, users, tag)
    assert wrong_result.sum_rate != case.results[0].sum_rate
    return (f"G[1][16] imaginary {right[1, 16, 1]} against {wrong[1, 16, 1]}, group sum "
            f"{case.results[0].sum_rate} against {wrong_result.sum_rate}")


def test_clamp():
    cases = generated_cases()
    for r in cases["collinear"].results[:2]:
        low = min(r.trace.pivots)
        assert r.clamp and low < 4 * 64 and r.trace.D[r.trace.pivots.index(low)] == 4 * 64
    assert not any(r.clamp for r in cases["collinear"].results[2:])
    assert cases["saturation"].results[0].trace.pivots[1] < 0 and cases["saturation"].results[0].clamp
    for r in cases["repeated"].results[:4]:
        assert r.repeated and r.clamp and r.flags == 3
    assert cases["repeated"].results[4].flags == 0
    for r in cases["zero_channel"].results:
        assert not r.clamp and r.trace.D == [256] * 8
    for case in subband_cases().values():
        for r in case.results:
            assert r.clamp == any(p < 4 * case.noise for p in r.trace.pivots)
            assert all(4 * case.noise <= d < 1 << 17 for d in r.trace.D)
    for n, g in enumerate(cases["tile_stress"].groups):
        assert g.trace.clamp == any(p < 4 * g.noise for p in g.trace.pivots)
        assert all(4 * g.noise <= d < 1 << 17 for d in g.trace.D)
        assert (g.trace.pivots[0] < 4 * g.noise) == (n % 2 == 1), f"tile_stress group {n} first pivot"
    return (f"collinear pivot {min(cases['collinear'].results[0].trace.pivots)}, saturation pivot "
            f"{cases['saturation'].results[0].trace.pivots[1]}, repeated pivot "
            f"{cases['repeated'].results[0].trace.pivots[1]} (LSB 2^-2)")


def test_rsqrt():
    worst = (0.0, 0)
    for d in range(rsqrt.D_MIN, rsqrt.D_MAX + 1):
        r, r_squared = rsqrt.rsqrt(d)
        assert 1 <= r <= rsqrt.R_MAX and r_squared == r * r
        error = abs(r / (2 ** 20 / math.sqrt(d / 4)) - 1)
        if error > worst[0]:
            worst = (error, d)
    assert worst[0] < RSQRT_TOLERANCE, worst
    assert rsqrt.SEED[16] == 1008 and rsqrt.SEED[63] == 514
    return f"{rsqrt.D_MAX + 1 - rsqrt.D_MIN} pivots, max relative error {worst[0]:.3e} at D = {worst[1]}"


def test_log_table():
    for x in range(128):
        exact = 512 * math.log2(1 + (x + 0.5) / 128)
        assert abs(rate.LOG[x] - exact) <= 0.5 and (x == 0 or rate.LOG[x] >= rate.LOG[x - 1])
    assert rate.layer_rate(64, 0, 1234) == 1234
    assert rate.layer_rate(64, 1 << 40, 4000) == 0
    assert rate.sum_rate([0x7FFF] * 8) == 32767
    rng = random.Random(11)
    worst = 0.0
    for _ in range(20000):
        product = max(1, rng.randint(1, (1 << 50) - 1) >> rng.randint(0, 48))
        exact = -512 * math.log2(product / 2 ** 40)
        table = rate.layer_rate(1, product, 0x7FFF)
        if 0 < exact < 0x7FFF - 4:
            worst = max(worst, abs(table - exact))
    assert worst <= LOG_TOLERANCE_LSB, worst
    return f"128 entries within half an LSB, layer rate within {worst:.2f} LSB of -log2 over 20,000 products"


def test_bank_map():
    for row in range(64):
        for column_class in range(16):
            bank = gather.word_bank(row, column_class)
            assert bank == (row % 4 + column_class // 4) % 4
            assert gather.word_address(row, column_class) >> 2 == row
    assert gather.read_row(0, 1) == 0 and gather.read_row(1, 16) == 16
    assert gather.read_row(2, 4) == 4 and gather.read_row(3, 19) == 19 and gather.read_row(35, 19) == 35
    assert gather.gather_cycles([0, 2, 18, 34, 50, 3, 14, 30]) == 16
    return "bank and address map, class rule examples, worst group gathers in 16 cycles"


def check_tile_case_files(folder):
    """Decode a tile-only case folder and recompute the tile outputs from its bus beats."""
    count, _, _, _, errors = read_hex(folder, "meta.hex")
    tile_lines = read_hex(folder, "tile.hex")
    flags = read_hex(folder, "flags.hex")
    tile_out = read_hex(folder, "tile_out.hex")
    assert count == len(flags) == len(tile_out) == len(tile_lines) // 10
    clamp_any = False
    for n in range(count):
        matrix, tag, noise, cap = streams.unpack_tile_beats(tile_lines[10 * n:10 * n + 10])
        trace = tile.evaluate(matrix, noise, cap)
        assert streams.tile_out_word(tag, trace.sum_rate, trace.clamp) == tile_out[n], f"tile_out.hex group {n}"
        assert int(trace.clamp) << 1 == flags[n], f"flags.hex group {n}"
        clamp_any |= trace.clamp
    assert errors == int(clamp_any) << 2, "meta.hex error flags"
    return count


def check_case_files(folder, expected_results=None):
    """Decode one case folder and recompute every file from the one before it."""
    if not (folder / "channel.hex").exists():
        return check_tile_case_files(folder)
    meta = read_hex(folder, "meta.hex")
    count, scale, noise, cap, errors = meta
    beats = read_hex(folder, "channel.hex")
    channel = np.array(streams.unpack_channel(beats), dtype=np.int64)
    g = gram.build_gram(channel, scale, noise)
    words = read_hex(folder, "gram.hex")
    assert words == make_cases.gram_words(g), "gram.hex"
    groups = [streams.unpack_group(beat) for beat in read_hex(folder, "groups.hex")]
    tile_lines = read_hex(folder, "tile.hex")
    results = expected_results or read_hex(folder, "results.hex")
    flags = read_hex(folder, "flags.hex")
    tile_out = read_hex(folder, "tile_out.hex")
    assert len(groups) == count == len(results) == len(flags) == len(tile_out) == len(tile_lines) // 10
    repeated_any = clamp_any = False
    for n, (users, tag) in enumerate(groups):
        r = block.evaluate_group(g, noise, cap, users, tag)
        bus = tile_lines[10 * n:10 * n + 10]
        assert streams.tile_beats(r.matrix, tag, noise, cap) == bus, f"tile.hex group {n}"
        matrix, bus_tag, bus_noise, bus_cap = streams.unpack_tile_beats(bus)
        trace = tile.evaluate(matrix, bus_noise, bus_cap)
        word = streams.tile_out_word(bus_tag, trace.sum_rate, trace.clamp)
        assert word == tile_out[n], f"tile_out.hex group {n}"
        assert streams.result_beat(tag, trace.sum_rate) == results[n], f"results.hex group {n}"
        assert r.flags == flags[n], f"flags.hex group {n}"
        repeated_any |= r.repeated
        clamp_any |= r.clamp
    assert errors == int(repeated_any) << 1 | int(clamp_any) << 2, "meta.hex error flags"
    return count


def test_case_files():
    folders = sorted(p for p in CASES_FOLDER.iterdir() if p.is_dir())
    assert [p.name for p in folders] == sorted(generated_cases()), [p.name for p in folders]
    total = 0
    for folder in folders:
        total += check_case_files(folder)
    return f"{len(folders)} case folders decoded and recomputed, {total} groups"


def test_regeneration():
    with tempfile.TemporaryDirectory() as scratch:
        for case in generated_cases().values():
            make_cases.write_case(case, Path(scratch) / case.name)
        comparison = filecmp.dircmp(scratch, CASES_FOLDER)
        names = sorted(generated_cases())
        mismatched = []
        for name in names:
            files = sorted(p.name for p in (Path(scratch) / name).iterdir())
            match, mismatch, errors = filecmp.cmpfiles(Path(scratch) / name, CASES_FOLDER / name, files, shallow=False)
            mismatched += [f"{name}/{f}" for f in mismatch + errors]
        assert not comparison.left_only and not comparison.right_only, (comparison.left_only, comparison.right_only)
        assert not mismatched, mismatched
    return "every case file regenerates byte for byte"


TESTS = [
    test_float_rates,
    test_symmetric_saturation,
    test_conjugate_reads,
    test_builder,
    test_orientation,
    test_clamp,
    test_rsqrt,
    test_log_table,
    test_bank_map,
    test_case_files,
    test_regeneration,
]


def perturbed_expectation():
    # Check the directed case against a result beat that is off by one LSB
    folder = CASES_FOLDER / "directed"
    results = read_hex(folder, "results.hex")
    results[7] += 1
    check_case_files(folder, expected_results=results)
    return "the perturbed result was accepted"


def run(tests):
    passed = failed = 0
    for test in tests:
        start = time.time()
        try:
            detail = test()
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {type(error).__name__} {error}", flush=True)
            continue
        passed += 1
        print(f"PASS {test.__name__}: {detail} ({time.time() - start:.1f} s)", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Test the reference model and its cases")
    parser.add_argument("--perturb", action="store_true",
                        help="only check a deliberately wrong expected result, which must fail")
    args = parser.parse_args()
    if args.perturb:
        return run([perturbed_expectation])
    print("generating the cases", flush=True)
    generated_cases()
    return run(TESTS)


if __name__ == "__main__":
    sys.exit(main())

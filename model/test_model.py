import random
from fractions import Fraction
from math import floor

import numpy as np
import pytest

from model import pim_model as pm


def gauss(rng, amplitude):
    return tuple(int(max(-32767, min(32767, rng.gauss(0, amplitude)))) for _ in range(2))


def header(index=0, shift=8, restart=0, leak=4, pmax=24576, p0=16384):
    return pm.pack_header(index, shift, restart, leak, pmax, p0)


def as_matrix(partition, chain):
    stored = partition.p_matrix(chain)
    return np.array([[complex(*stored[i][j]) for j in range(16)] for i in range(16)])


# rnd and sat

def test_rnd_half_away_from_zero():
    cases = [((5, 1), 3), ((-5, 1), -3), ((3, 1), 2), ((-3, 1), -2), ((1, 1), 1), ((-1, 1), -1),
             ((4, 2), 1), ((-6, 2), -2), ((-5, 2), -1), ((6, 2), 2), ((0, 7), 0), ((-16384, 15), -1),
             ((-16383, 15), 0), ((16384, 15), 1)]
    for (value, shift), expected in cases:
        assert pm.rnd(value, shift) == expected, (value, shift)
    rng = random.Random(3)
    for _ in range(2000):
        value = rng.randint(-(1 << 40), 1 << 40)
        shift = rng.randint(1, 20)
        exact = Fraction(abs(value), 1 << shift)
        expected = floor(exact + Fraction(1, 2)) * (1 if value >= 0 else -1)
        assert pm.rnd(value, shift) == expected


def test_sat_symmetric():
    assert pm.sat(32767) == 32767
    assert pm.sat(32768) == 32767
    assert pm.sat(-32767) == -32767
    assert pm.sat(-32768) == -32767
    assert pm.sat(-(1 << 40)) == -32767
    assert pm.sat(12) == 12
    for value in range(-40000, 40000, 97):
        assert pm.sat(-value) == -pm.sat(value)


# SECDED

def test_hsiao_columns():
    assert pm.HSIAO_COLUMNS[:8] == [7, 11, 13, 14, 19, 21, 22, 25]
    assert len(set(pm.HSIAO_COLUMNS)) == 32
    assert pm.hsiao_encode(0) == 0
    assert pm.hsiao_encode(1) == 1 | (7 << 32)
    assert pm.hsiao_encode(1 << 31) == (1 << 31) | (pm.HSIAO_COLUMNS[31] << 32)


def test_hsiao_single_errors_corrected():
    rng = random.Random(5)
    for data in [0, 0xFFFFFFFF, 0x8000_0001] + [rng.getrandbits(32) for _ in range(30)]:
        word = pm.hsiao_encode(data)
        assert pm.hsiao_decode(word) == (data, "ok")
        for bit in range(39):
            assert pm.hsiao_decode(word ^ (1 << bit)) == (data, "corr"), (hex(data), bit)


def test_hsiao_double_errors_flagged():
    rng = random.Random(6)
    for data in [0, 0xFFFFFFFF] + [rng.getrandbits(32) for _ in range(6)]:
        word = pm.hsiao_encode(data)
        for first in range(39):
            for second in range(first + 1, 39):
                assert pm.hsiao_decode(word ^ (1 << first) ^ (1 << second))[1] == "uncorr"


# basis terms

def exact_term(x4, a, b):
    square = pm.crnd_sat(pm.cmul(x4[a], x4[a]), 15)
    return pm.crnd_sat(pm.cmul(square, (x4[b][0], -x4[b][1])), 15)


def test_basis_term_order():
    order = [(0, 0), (1, 1), (2, 2), (3, 3), (0, 1), (0, 2), (0, 3), (1, 0), (1, 2), (1, 3),
             (2, 0), (2, 1), (2, 3), (3, 0), (3, 1), (3, 2)]
    rng = random.Random(7)
    for _ in range(50):
        x4 = [gauss(rng, 15000) for _ in range(4)]
        terms = pm.basis_terms(x4)
        assert terms == [exact_term(x4, a, b) for a, b in order]


def test_basis_values():
    x4 = [(16384, 0), (0, 16384), (0, 0), (-32767, 0)]
    terms = pm.basis_terms(x4)
    assert terms[0] == (4096, 0)
    assert terms[1] == (0, 4096)
    assert terms[2] == (0, 0)
    assert terms[3] == (-32765, 0)
    assert terms[4] == (0, -4096)
    assert terms[7] == (-4096, 0)
    assert terms[13] == (16383, 0)
    muted = pm.basis_terms([(9000, -3000), (200, 17000), (-12000, 5), (0, 0)])
    assert [i for i, t in enumerate(muted) if t == (0, 0)] == [3, 6, 9, 12, 13, 14, 15]
    assert pm.basis_energy(terms) == sum(t[0] ** 2 + t[1] ** 2 for t in terms) >> 4
    assert pm.basis_energy([(32767, -32767)] * 16) == 2 * 32767 * 32767


def test_beats_round_trip():
    data = pm.pack_header(0xBEEF, 9, 1, 5, 0x7FFF, 0x1234)
    assert data == 0xBEEF | (9 << 16) | (1 << 20) | (5 << 22) | (0x7FFF << 32) | (0x1234 << 48)
    assert pm.unpack_header(data) == {"index": 0xBEEF, "shift": 9, "restart": 1, "leak": 5,
                                      "pmax": 0x7FFF, "p0": 0x1234}
    terms = [(i * 1000 - 7000, -i * 77) for i in range(16)]
    beats = pm.pack_terms(terms)
    assert beats[1] == ((-5000) & 0xFFFF) | (((-154) & 0xFFFF) << 16) | (((-4000) & 0xFFFF) << 32) \
        | (((-231) & 0xFFFF) << 48)
    assert pm.unpack_terms(beats) == terms
    assert pm.pack_trailer(True) == 1 and pm.unpack_trailer(1) == 1
    lanes = [(1, -1), (-32767, 32767), (5, 6), (-7, 0)]
    assert pm.unpack_lanes(pm.pack_lanes(lanes)) == lanes
    assert pm.pack_lanes(lanes) & 0xFFFFFFFF == 0xFFFF0001


# independent transcription of one chain update on the full matrix

def reference_update(p, w, energy, x, d, shift, leak, pmax, dither):
    """p is a dict (i, j) -> (re, im); returns the new p, w, energy, dither, or None for a reload."""
    def mul(a, b):
        return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])

    def cj(a):
        return (a[0], -a[1])

    acc = [0, 0]
    for i in range(16):
        product = mul(cj(w[i]), x[i])
        acc = [acc[0] + product[0], acc[1] + product[1]]
    e = (pm.sat(d[0] - pm.rnd(acc[0], 13)), pm.sat(d[1] - pm.rnd(acc[1], 13)))
    pi = []
    for i in range(16):
        total = [0, 0]
        for j in range(16):
            product = mul(p[i, j], x[j])
            total = [total[0] + product[0], total[1] + product[1]]
        pi.append((pm.sat(pm.rnd(total[0], 15)), pm.sat(pm.rnd(total[1], 15))))
    alpha = sum(x[i][0] * pi[i][0] + x[i][1] * pi[i][1] for i in range(16))
    if alpha < 0 or min(p[i, i][0] for i in range(16)) <= 0:
        return None
    f = [1 if p[i, i][0] < pmax else 0 for i in range(16)]
    r = min(32767, (1 << 40) // (alpha + (1 << 26) - (1 << (26 - shift))))
    k = [(pm.sat(pm.rnd(r * v[0], 14)), pm.sat(pm.rnd(r * v[1], 14))) for v in pi]
    w = list(w)
    energy = list(energy)
    for i in range(16):
        correction = mul(k[i], cj(e))
        w[i] = (pm.sat(w[i][0] + pm.rnd(correction[0], 13)), pm.sat(w[i][1] + pm.rnd(correction[1], 13)))
        energy[i] = energy[i] + ((w[i][0] ** 2 + w[i][1] ** 2 - energy[i]) >> leak)

    def grow(u, times):
        for _ in range(times):
            u = u + (u >> (shift + 1))
        return u

    order = [(i, j) for i in range(16) for j in range(i + 1, 16)] + [("d", m) for m in range(8)]
    new = {}
    for item in order:
        a = (dither & 0xFF) * 8
        b = (dither >> 8) * 8
        if item[0] == "d":
            for q, add in ((2 * item[1], a), (2 * item[1] + 1, b)):
                u = p[q, q][0] * 2048 - (k[q][0] * pi[q][0] + k[q][1] * pi[q][1])
                new[q, q] = (min(32767, max(1, (grow(u, 2 * f[q]) + add) >> 11)), 0)
        else:
            i, j = item
            product = mul(k[i], cj(pi[j]))
            u_re = grow(p[i, j][0] * 2048 - product[0], f[i] + f[j])
            u_im = grow(p[i, j][1] * 2048 - product[1], f[i] + f[j])
            value = (pm.sat((u_re + a) >> 11), pm.sat((u_im + b) >> 11))
            new[i, j] = value
            new[j, i] = (value[0], -value[1])
        bit = ((dither >> 15) ^ (dither >> 13) ^ (dither >> 12) ^ (dither >> 10)) & 1
        dither = ((dither << 1) & 0xFFFF) | bit
    return new, w, energy, dither


def test_update_matches_transcription():
    rng = random.Random(11)
    partition = pm.Partition()
    reference = [None] * 4
    dither = pm.DITHER_RESET
    for round_number in range(40):
        shift = rng.choice([2, 3, 5, 8, 15])
        leak = rng.choice([0, 1, 4, 15])
        pmax = rng.choice([24576, 1000, 32767, 0])
        p0 = rng.choice([16384, 1, 32767, 300])
        restart = round_number in (0, 17)
        amplitude = rng.choice([3000, 15000, 32767])
        x4 = [gauss(rng, amplitude) for _ in range(4)]
        terms = pm.basis_terms(x4)
        if round_number % 7 == 3:
            terms = [gauss(rng, 32767) for _ in range(16)]
        d4 = [gauss(rng, rng.choice([100, 5000, 40000])) for _ in range(4)]
        hdr = pm.pack_header(round_number, shift, restart, leak, pmax, p0)
        results, events = partition.process_round(hdr, terms, 0, 0, d4)
        expected = []
        for chain in range(4):
            if restart or reference[chain] is None:
                p = {(i, j): ((p0, 0) if i == j else (0, 0)) for i in range(16) for j in range(16)}
                state = (p, [(0, 0)] * 16, [0] * 16)
            else:
                state = reference[chain]
            outcome = reference_update(*state, terms, d4[chain], shift, leak, pmax, dither)
            assert outcome is not None
            p, w, energy, dither = outcome
            reference[chain] = (p, w, energy)
            expected.extend((chain, i, energy[i]) for i in range(16))
        assert events == []
        assert results == expected, round_number
        assert partition.dither == dither
        for chain in range(4):
            stored = partition.p_matrix(chain)
            assert all(stored[i][j] == reference[chain][0][i, j] for i in range(16) for j in range(16))


# soaks for the design-review findings R1 and R2

def soak_terms(kind, rng, gains):
    if kind == "rank1":
        s = gauss(rng, 9000)
        x4 = [(int(s[0] * g[0] - s[1] * g[1]), int(s[0] * g[1] + s[1] * g[0])) for g in gains]
    else:
        x4 = [gauss(rng, 9000) for _ in range(4)]
        if kind == "muted":
            x4[3] = (0, 0)
    return pm.basis_terms(x4)


def check_p(partition, limit, label):
    smallest = None
    for chain in range(4):
        stored = partition.p_matrix(chain)
        for i in range(16):
            assert stored[i][i][1] == 0, label
            assert 1 <= stored[i][i][0] <= limit, label
            for j in range(i + 1, 16):
                assert stored[j][i] == (stored[i][j][0], -stored[i][j][1]), label
                assert abs(stored[i][j][0]) < 32767 and abs(stored[i][j][1]) < 32767, label
        matrix = as_matrix(partition, chain)
        assert np.array_equal(matrix, matrix.conj().T), label
        value = np.linalg.eigvalsh(matrix)[0]
        smallest = value if smallest is None else min(smallest, value)
    return smallest


def soak(kind, updates=16000, shift=8, pmax=24576, seed=1):
    rng = random.Random(seed)
    gains = [(rng.uniform(-1, 1), rng.uniform(-1, 1)) for _ in range(4)]

    # the top skips rounds below EXCITE, set here to 0.1% of the mean basis energy
    probe = random.Random(seed + 100)
    energies = [pm.basis_energy(soak_terms(kind, probe, gains)) for _ in range(2000)]
    excite = sum(energies) // len(energies) // 1000

    partition = pm.Partition()
    done = 0
    skipped = 0
    number = 0
    smallest = []
    limit = pmax * (1 + 2 ** -(shift + 1)) ** 2 + 1
    while done < updates:
        terms = soak_terms(kind, rng, gains)
        skip = pm.basis_energy(terms) < excite
        skipped += skip
        d4 = [gauss(rng, 2000) for _ in range(4)]
        results, events = partition.process_round(header(number, shift, number == 0, 4, pmax), terms,
                                                  skip, 0, d4)
        assert events == [], (kind, number, events)
        done += len(results) // 16
        number += 1
        if number % 250 == 0:
            smallest.append(check_p(partition, limit, (kind, number)))
    smallest.append(check_p(partition, limit, (kind, number)))
    return done, skipped, min(smallest), partition


@pytest.mark.parametrize("kind", ["full", "rank1", "muted"])
def test_soak_hermitian_bounded(kind):
    updates, skipped, smallest, partition = soak(kind)
    assert updates >= 16000
    assert skipped < (1000 if kind == "rank1" else 100)
    if kind == "rank1":
        # the dithered growth of the 15 unexcited directions leaves rounding noise there, which
        # takes the smallest eigenvalue slightly negative (-102 with this seed) without touching alpha
        assert smallest > -24576 / 100
    else:
        assert smallest > 0
    diagonal = [partition.p_matrix(0)[i][i][0] for i in range(16)]
    if kind == "muted":
        # the seven terms of the muted chain are never excited, so forgetting takes them to PMAX
        assert all(diagonal[i] >= 24576 for i in [3, 6, 9, 12, 13, 14, 15])
        assert max(diagonal[i] for i in [0, 1, 2, 4, 5, 7, 8, 10, 11]) < 24576
    if kind == "rank1":
        assert sorted(diagonal)[-8] >= 24576


# case 2: forgetting growth below 512 LSB survives through the dither

def loud_then_quiet(dither_on):
    rng = random.Random(21)
    partition = pm.Partition()
    for number in range(150):
        terms = pm.basis_terms([gauss(rng, 26000) for _ in range(4)])
        partition.process_round(header(number, 8, number == 0), terms, 0, 0,
                                [gauss(rng, 3000) for _ in range(4)])
    after_loud = [partition.p_matrix(0)[i][i][0] for i in range(16)]
    if not dither_on:
        partition.dither = 0
    quiet = [(0, 0)] * 16
    for number in range(1900):
        results, events = partition.process_round(header(number, 8), quiet, 0, 0, [(0, 0)] * 4)
        assert events == [] and len(results) == 64
    return after_loud, [partition.p_matrix(0)[i][i][0] for i in range(16)], partition


def test_dither_recovery_after_loud_period():
    after_loud, after_quiet, partition = loud_then_quiet(True)
    assert max(after_loud) < 256
    assert min(after_quiet) >= 24576
    matrix = as_matrix(partition, 0)
    assert np.array_equal(matrix, matrix.conj().T)

    # with the dither held at 0 the same history stalls, which is what the dither is for
    stalled_loud, stalled_quiet, _ = loud_then_quiet(False)
    assert stalled_loud == after_loud
    assert max(stalled_quiet) < 512


@pytest.mark.xfail(strict=True, reason="the growth from about 30 to PMAX amplifies the dither's "
                   "rounding noise about 1000 times, and P leaves the quiet period indefinite")
def test_quiet_recovery_keeps_p_definite():
    _, _, partition = loud_then_quiet(True)
    assert min(np.linalg.eigvalsh(as_matrix(partition, chain))[0] for chain in range(4)) > -256


# case 3: an indefinite P is detected and reloaded

def indefinite_partition():
    rng = random.Random(31)
    partition = pm.Partition()
    for number in range(3):
        terms = pm.basis_terms([gauss(rng, 9000) for _ in range(4)])
        partition.process_round(header(number, 8, number == 0), terms, 0, 0,
                                [gauss(rng, 2000) for _ in range(4)])
    words = list(partition.p[2])
    words[0] = pm.pack_p_word((9000, 0), (9000, 0))
    words[120] = pm.pack_p_word((3000, 0), (3000, 0))
    partition.p[2] = words
    return partition


def test_indefinite_p_reloaded():
    partition = indefinite_partition()
    assert np.linalg.eigvalsh(as_matrix(partition, 2))[0] < 0
    terms = [(20000, 0), (-20000, 0)] + [(0, 0)] * 14
    before_p = list(partition.p[2])
    before_w = partition.w[32:48]
    dither = partition.dither
    d4 = [(100, 0)] * 4
    results, events = partition.process_round(header(10, 8, 0, 4, 24576, 5000), terms, 0, 0, d4)
    assert events == [("reinit", 2)]
    assert [r[0] for r in results[::16]] == [0, 1, 3]
    assert partition.p[2] == before_p and partition.w[32:48] == before_w
    assert partition.pending_reload == [False, False, True, False]
    assert partition.dither != dither

    # the next update starts from P0 I and keeps w and E
    expected_state = ({(i, j): ((7000, 0) if i == j else (0, 0)) for i in range(16) for j in range(16)},
                      partition.coefficients(2), partition.energies(2))
    dither = partition.dither
    results, events = partition.process_round(header(11, 8, 0, 4, 24576, 7000), terms, 0, 0, d4)
    assert events == []
    expected = None
    for chain in range(4):
        state = expected_state
        outcome = reference_update(*state, terms, d4[chain], 8, 4, 24576, dither)
        dither = outcome[3]
        if chain == 2:
            expected = outcome
    assert results[32:48] == [(2, i, expected[2][i]) for i in range(16)]
    assert partition.pending_reload == [False] * 4
    assert all(partition.p_matrix(2)[i][j] == expected[0][i, j] for i in range(16) for j in range(16))


def test_zero_diagonal_reloaded():
    partition = indefinite_partition()
    words = list(partition.p[1])
    words[125] = pm.pack_p_word((0, 0), (500, 0))
    partition.p[1] = words
    results, events = partition.process_round(header(10), [(0, 0)] * 16, 0, 0, [(0, 0)] * 4)
    assert events == [("reinit", 1)]
    assert len(results) == 48


def test_indefinite_through_ports():
    # a single layer on every chain with FORGET 2 and PMAX 32767: saturated entries turn P indefinite
    rng = random.Random(0)
    gains = [(rng.uniform(-1, 1), rng.uniform(-1, 1)) for _ in range(4)]
    partition = pm.Partition()
    seen = []
    for number in range(12):
        s = gauss(rng, 12000)
        x4 = [(int(s[0] * g[0] - s[1] * g[1]), int(s[0] * g[1] + s[1] * g[0])) for g in gains]
        smallest = np.linalg.eigvalsh(as_matrix(partition, 0))[0]
        results, events = partition.process_round(header(number, 2, number == 0, 4, 32767, 16384),
                                                  pm.basis_terms(x4), 0, 0, [(0, 0)] * 4)
        if ("reinit", 0) in events:
            seen.append(number)
            assert smallest < 0
            assert partition.pending_reload[0]
    assert seen


# case 1: a restart carried by a skipped or a missed round

@pytest.mark.parametrize("carrier", ["skip", "missed"])
def test_restart_through_idle_round(carrier):
    rng = random.Random(41)
    partition = pm.Partition()
    for number in range(4):
        terms = pm.basis_terms([gauss(rng, 9000) for _ in range(4)])
        partition.process_round(header(number, 8, number == 0), terms, 0, 0,
                                [gauss(rng, 2000) for _ in range(4)])
    dither = partition.dither
    skip = carrier == "skip"
    results, events = partition.process_round(header(9, 8, 1, 4, 24576, 1000), [(5, 5)] * 16, skip,
                                              not skip, [(0, 0)] * 4)
    assert results == []
    assert events == ([] if skip else [("missed",)])
    assert partition.pending_restart == [True] * 4
    assert partition.dither == dither

    terms = pm.basis_terms([gauss(rng, 9000) for _ in range(4)])
    d4 = [gauss(rng, 2000) for _ in range(4)]
    fresh = pm.Partition()
    fresh.dither = dither
    expected, _ = fresh.process_round(header(10, 8, 0, 4, 24576, 12000), terms, 0, 0, d4)
    results, events = partition.process_round(header(10, 8, 0, 4, 24576, 12000), terms, 0, 0, d4)
    assert results == expected
    assert partition.p == fresh.p and partition.w == fresh.w
    assert partition.pending_restart == [False] * 4


def test_core_reset_restarts_and_reseeds():
    rng = random.Random(43)
    partition = pm.Partition()
    terms = pm.basis_terms([gauss(rng, 9000) for _ in range(4)])
    d4 = [gauss(rng, 2000) for _ in range(4)]
    first, _ = partition.process_round(header(0, 8, 1), terms, 0, 0, d4)
    partition.process_round(header(1, 8, 0), terms, 0, 0, d4)
    partition.reset()
    again, _ = partition.process_round(header(2, 8, 0), terms, 0, 0, d4)
    assert again == first


# ranking

def test_rank_ties_and_validity():
    rank = pm.Rank()
    assert rank.worst() is None and rank.worst_register() == (0, 0)
    rank.add_results(3, [(1, i, 50 if i in (4, 9) else 10) for i in range(16)])
    assert rank.chain_worst_register(13) == (1 << 31) | 4 and rank.chain_energy[13] == 50
    rank.add_results(0, [(2, i, 50 if i == 2 else 0) for i in range(16)])
    assert rank.worst() == (2, 2, 50)
    rank.add_results(0, [(2, i, 0) for i in range(16)])
    assert rank.worst() == (13, 4, 50)
    assert rank.worst_register() == ((1 << 31) | (13 << 4) | 4, 50)
    rank.add_results(0, [(0, i, 0) for i in range(15)])
    assert not rank.chain_valid[0]

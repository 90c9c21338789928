"""Bit-exact reference model of Cavally-PIM. Complex values are (I, Q) tuples of integers."""

TERMS = 16
CHAINS = 4
P_WORDS = 128
INDEX_RANGE = 1 << 16
DITHER_RESET = 0xACE1

TERM_PAIRS = [
    (0, 0), (1, 1), (2, 2), (3, 3),
    (0, 1), (0, 2), (0, 3), (1, 0), (1, 2), (1, 3),
    (2, 0), (2, 1), (2, 3), (3, 0), (3, 1), (3, 2),
]

P_PAIRS = [(i, j) for i in range(TERMS) for j in range(i + 1, TERMS)]


# integer operators

def rnd(value, shift):
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((half - value) >> shift)


def sat(value):
    if value > 32767:
        return 32767
    if value < -32767:
        return -32767
    return value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def crnd_sat(a, shift):
    return (sat(rnd(a[0], shift)), sat(rnd(a[1], shift)))


def index_behind(a, b):
    """True when index a is behind index b, modulo 2^16 against half the range."""
    return 1 <= (b - a) % INDEX_RANGE <= 32767


# window SECDED, (39,32) Hsiao

HSIAO_COLUMNS = [v for v in range(128) if bin(v).count("1") == 3][:32]


def hsiao_check(data):
    check = 0
    for bit in range(32):
        if (data >> bit) & 1:
            check ^= HSIAO_COLUMNS[bit]
    return check


def hsiao_encode(data):
    data &= 0xFFFFFFFF
    return data | (hsiao_check(data) << 32)


def hsiao_decode(word):
    data = word & 0xFFFFFFFF
    syndrome = hsiao_check(data) ^ ((word >> 32) & 0x7F)
    if syndrome == 0:
        return data, "ok"
    if syndrome in HSIAO_COLUMNS:
        return data ^ (1 << HSIAO_COLUMNS.index(syndrome)), "corr"
    if bin(syndrome).count("1") == 1:
        return data, "corr"
    return data, "uncorr"


# basis terms

def basis_terms(x4):
    squares = [crnd_sat(cmul(x, x), 15) for x in x4]
    return [crnd_sat(cmul(squares[a], conj(x4[b])), 15) for a, b in TERM_PAIRS]


def basis_energy(terms):
    total = sum(t[0] * t[0] + t[1] * t[1] for t in terms)
    return min((1 << 32) - 1, total >> 4)


# stream lanes and window words

def pack_sample(sample):
    return (sample[0] & 0xFFFF) | ((sample[1] & 0xFFFF) << 16)


def unpack_sample(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


def pack_lanes(samples):
    beat = 0
    for lane, sample in enumerate(samples):
        beat |= pack_sample(sample) << (32 * lane)
    return beat


def unpack_lanes(beat):
    return [unpack_sample(beat >> (32 * lane)) for lane in range(4)]


# basis bus beats

def pack_header(index, shift, restart, leak, pmax, p0):
    assert 0 <= pmax <= 0x7FFF and 0 <= p0 <= 0x7FFF
    return ((index & 0xFFFF) | ((shift & 0xF) << 16) | ((restart & 1) << 20)
            | ((leak & 0xF) << 22) | (pmax << 32) | (p0 << 48))


def unpack_header(data):
    return {
        "index": data & 0xFFFF,
        "shift": (data >> 16) & 0xF,
        "restart": (data >> 20) & 1,
        "leak": (data >> 22) & 0xF,
        "pmax": (data >> 32) & 0x7FFF,
        "p0": (data >> 48) & 0x7FFF,
    }


def pack_terms(terms):
    return [pack_sample(terms[2 * k]) | (pack_sample(terms[2 * k + 1]) << 32) for k in range(8)]


def unpack_terms(beats):
    terms = []
    for beat in beats:
        terms.append(unpack_sample(beat))
        terms.append(unpack_sample(beat >> 32))
    return terms


def pack_trailer(skip):
    return 1 if skip else 0


def unpack_trailer(data):
    return data & 1


# P and w_ram words

def pack_p_word(low, high):
    return pack_sample(low) | (pack_sample(high) << 32)


def signed16(value):
    return ((value & 0xFFFF) ^ 0x8000) - 0x8000


def unpack_p_word(word):
    return ((signed16(word), signed16(word >> 16)), (signed16(word >> 32), signed16(word >> 48)))


def identity_words(p0):
    words = [0] * P_WORDS
    for m in range(8):
        words[120 + m] = pack_p_word((p0, 0), (p0, 0))
    return words


def dither_step(value):
    feedback = ((value >> 15) ^ (value >> 13) ^ (value >> 12) ^ (value >> 10)) & 1
    return ((value << 1) & 0xFFFF) | feedback


DITHER_NEXT = [dither_step(value) for value in range(1 << 16)]


def assemble_p(words):
    """16 x 16 matrix of (re, im) as stored, both triangles from their own halves."""
    matrix = [[None] * TERMS for _ in range(TERMS)]
    for address, (i, j) in enumerate(P_PAIRS):
        matrix[i][j], matrix[j][i] = unpack_p_word(words[address])
    for m in range(8):
        low, high = unpack_p_word(words[120 + m])
        matrix[2 * m][2 * m] = low
        matrix[2 * m + 1][2 * m + 1] = high
    return matrix


class Partition:
    """One pim_part: four RX chains, their P, w and E memories and the dither register."""

    def __init__(self):
        self.p = [[0] * P_WORDS for _ in range(CHAINS)]
        self.w = [0] * 64
        self.reset()

    def reset(self):
        # memories keep their contents, every chain restarts before its next update
        self.pending_restart = [True] * CHAINS
        self.pending_reload = [False] * CHAINS
        self.dither = DITHER_RESET

    def p_matrix(self, chain):
        return assemble_p(self.p[chain])

    def coefficients(self, chain):
        return [unpack_sample(self.w[16 * chain + i]) for i in range(TERMS)]

    def energies(self, chain):
        return [self.w[16 * chain + i] >> 32 for i in range(TERMS)]

    def process_round(self, hdr, terms, skip, missed, d4):
        """Returns ([(chain, term, energy), ...], [('missed',) or ('reinit', chain), ...])."""
        header = unpack_header(hdr)
        results = []
        events = []
        if header["restart"]:
            self.pending_restart = [True] * CHAINS
        if missed:
            events.append(("missed",))
            return results, events
        if skip:
            return results, events
        for chain in range(CHAINS):
            chain_results = self.update_chain(chain, header, terms, d4[chain])
            if chain_results is None:
                events.append(("reinit", chain))
            else:
                results.extend(chain_results)
        return results, events

    def update_chain(self, chain, header, x, d):
        shift = header["shift"]
        leak = header["leak"]
        pmax = header["pmax"]
        growth = shift + 1

        # state at the start of the update
        words = self.p[chain]
        if self.pending_restart[chain] or self.pending_reload[chain]:
            words = identity_words(header["p0"])
        if self.pending_restart[chain]:
            w = [(0, 0)] * TERMS
            energy = [0] * TERMS
        else:
            w = self.coefficients(chain)
            energy = self.energies(chain)
        fields = [unpack_p_word(word) for word in words]

        # The 40-bit accumulators never saturate: every product is below 2^31 in magnitude and no
        # accumulator takes more than 32 of them, so the sums below are exact.

        # error
        acc_re = 0
        acc_im = 0
        for (w_re, w_im), (x_re, x_im) in zip(w, x):
            acc_re += w_re * x_re + w_im * x_im
            acc_im += w_re * x_im - w_im * x_re
        e_re = sat(d[0] - rnd(acc_re, 13))
        e_im = sat(d[1] - rnd(acc_im, 13))

        # pass 1
        pi_re = [0] * TERMS
        pi_im = [0] * TERMS
        diagonal = [0] * TERMS
        for address in range(120):
            (a_re, a_im), (b_re, b_im) = fields[address]
            i, j = P_PAIRS[address]
            x_re, x_im = x[j]
            pi_re[i] += a_re * x_re - a_im * x_im
            pi_im[i] += a_re * x_im + a_im * x_re
            x_re, x_im = x[i]
            pi_re[j] += b_re * x_re - b_im * x_im
            pi_im[j] += b_re * x_im + b_im * x_re
        for m in range(8):
            (a_re, _), (b_re, _) = fields[120 + m]
            for q, value in ((2 * m, a_re), (2 * m + 1, b_re)):
                diagonal[q] = value
                pi_re[q] += value * x[q][0]
                pi_im[q] += value * x[q][1]
        pi_re = [sat(rnd(v, 15)) for v in pi_re]
        pi_im = [sat(rnd(v, 15)) for v in pi_im]
        forget = [1 if diagonal[i] < pmax else 0 for i in range(TERMS)]

        # alpha
        alpha = 0
        for i in range(TERMS):
            alpha += x[i][0] * pi_re[i] + x[i][1] * pi_im[i]

        # definiteness
        if alpha < 0 or min(diagonal) <= 0:
            self.pending_reload[chain] = True
            return None

        # reciprocal and gain
        denominator = alpha + (1 << 26) - (1 << (26 - shift))
        r = min(32767, (1 << 40) // denominator)
        k_re = [sat(rnd(r * v, 14)) for v in pi_re]
        k_im = [sat(rnd(r * v, 14)) for v in pi_im]

        # coefficients and energies
        for i in range(TERMS):
            w_re = sat(w[i][0] + rnd(k_re[i] * e_re + k_im[i] * e_im, 13))
            w_im = sat(w[i][1] + rnd(k_im[i] * e_re - k_re[i] * e_im, 13))
            w[i] = (w_re, w_im)
            energy[i] += (w_re * w_re + w_im * w_im - energy[i]) >> leak

        # pass 2
        new_words = [0] * P_WORDS
        dither = self.dither
        for address in range(P_WORDS):
            dither_low = (dither & 0xFF) * 8
            dither_high = (dither >> 8) * 8
            if address < 120:
                i, j = P_PAIRS[address]
                p_re, p_im = fields[address][0]
                u_re = p_re * 2048 - (k_re[i] * pi_re[j] + k_im[i] * pi_im[j])
                u_im = p_im * 2048 - (k_im[i] * pi_re[j] - k_re[i] * pi_im[j])
                for _ in range(forget[i] + forget[j]):
                    u_re += u_re >> growth
                    u_im += u_im >> growth
                re = sat((u_re + dither_low) >> 11) & 0xFFFF
                im = sat((u_im + dither_high) >> 11)
                new_words[address] = re | ((im & 0xFFFF) << 16) | (re << 32) | ((-im & 0xFFFF) << 48)
            else:
                q = 2 * (address - 120)
                values = []
                for offset, dither_add in ((0, dither_low), (1, dither_high)):
                    u = diagonal[q + offset] * 2048 - (k_re[q + offset] * pi_re[q + offset]
                                                        + k_im[q + offset] * pi_im[q + offset])
                    for _ in range(2 * forget[q + offset]):
                        u += u >> growth
                    values.append(max(1, sat((u + dither_add) >> 11)))
                new_words[address] = pack_p_word((values[0], 0), (values[1], 0))
            dither = DITHER_NEXT[dither]
        self.dither = dither

        # write back
        self.p[chain] = new_words
        for i in range(TERMS):
            self.w[16 * chain + i] = pack_sample(w[i]) | (energy[i] << 32)
        self.pending_restart[chain] = False
        self.pending_reload[chain] = False
        return [(chain, i, energy[i]) for i in range(TERMS)]


class Rank:
    """Per-chain worst term and the overall worst over the eight partitions, as settled after a sweep."""

    def __init__(self, partitions=8):
        self.partitions = partitions
        self.reset()

    def reset(self):
        chains = 4 * self.partitions
        self.chain_valid = [False] * chains
        self.chain_worst = [0] * chains
        self.chain_energy = [0] * chains
        self.burst = [None] * self.partitions

    def add_result(self, partition, tag, energy):
        chain = (tag >> 4) & 3
        term = tag & 15
        best = self.burst[partition]
        if term == 0 or best is None:
            best = (energy, term)
        elif energy > best[0]:
            best = (energy, term)
        self.burst[partition] = best
        if term == 15:
            g = 4 * partition + chain
            self.chain_valid[g] = True
            self.chain_energy[g] = best[0]
            self.chain_worst[g] = best[1]
            self.burst[partition] = None

    def add_results(self, partition, results):
        for chain, term, energy in results:
            self.add_result(partition, (chain << 4) | term, energy)

    def worst(self):
        """(chain, term, energy) of the largest valid CHAIN_ENERGY, lowest chain on a tie, or None."""
        found = None
        for g in range(4 * self.partitions):
            if self.chain_valid[g] and (found is None or self.chain_energy[g] > found[2]):
                found = (g, self.chain_worst[g], self.chain_energy[g])
        return found

    def worst_register(self):
        found = self.worst()
        if found is None:
            return 0, 0
        g, term, energy = found
        return (1 << 31) | (g << 4) | term, energy

    def chain_worst_register(self, g):
        if not self.chain_valid[g]:
            return 0
        return (1 << 31) | self.chain_worst[g]

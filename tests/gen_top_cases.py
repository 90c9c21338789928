#!/usr/bin/env python3
import copy
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import pim_model as model  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")

# registers
ID = 0x000
CTRL = 0x004
FORGET = 0x008
LEAD = 0x00C
DELAY = 0x010
EXCITE = 0x014
PMAX = 0x018
P0 = 0x01C
LEAK = 0x020
ALARM = 0x024
STATUS = 0x028
IRQ_ENABLE = 0x02C
ROUNDS = 0x030
SKIPS = 0x034
ECC_CORR = 0x038
ECC_UNCORR = 0x03C
REINITS = 0x040
WORST = 0x044
WORST_ENERGY = 0x048
TX_INDEX = 0x04C
STATE = 0x050
CHAIN_WORST = 0x100
CHAIN_ENERGY = 0x180

CONFIG_RESET = {
    FORGET: 8, LEAD: 64, DELAY: 0, EXCITE: 0, PMAX: 24576, P0: 16384, LEAK: 4, ALARM: 0xFFFFFFFF,
    IRQ_ENABLE: 0,
}
CONFIG_MASK = {
    FORGET: 0xF, LEAD: 0xFFFF, DELAY: 0x7FF, EXCITE: 0xFFFFFFFF, PMAX: 0x7FFF, P0: 0x7FFF, LEAK: 0xF,
    ALARM: 0xFFFFFFFF, IRQ_ENABLE: 0xFFFFFF,
}
COUNTERS = [ROUNDS, SKIPS, ECC_CORR, ECC_UNCORR, REINITS]
READ_ONLY = [ID, WORST, WORST_ENERGY, TX_INDEX, STATE]

ENABLE_BIT = 1
RESTART_BIT = 2
STEP_BIT = 4

ID_VALUE = 0xCA710100
ID_MASK = 0xFFFFFFF0

# script operations, as numbered in the testbench
OP_WRITE = 1
OP_READ = 2
OP_POLL = 3
OP_WAIT_CORE = 4
OP_WAIT_PS = 5
OP_LIMIT = 6
OP_WAIT_STREAMS = 7
OP_STREAM_CONFIG = 8
OP_STOP = 9
OP_ASSERT = 10
OP_RELEASE = 11
OP_SWITCH = 12
OP_MEASURE = 13
OP_MARK = 14
OP_SELECT = 15
OP_CHECK_TX_INDEX = 16
OP_CHECK_IRQ = 17
OP_WRITE_READ = 18
OP_CHECK_LAST = 19
OP_HOLD_WRITE = 20
OP_HOLD_READ = 21
OP_WRITE_ASYNC = 22
OP_WAIT_AXI = 23
OP_TIMEOUT = 24
OP_RESTROBE = 25
OP_WAIT_ACCEPT = 26
OP_WATCHDOG = 27
OP_CHECK_IDLE_ROUNDS = 28
OP_RECORD = 29
OP_CHECK_RECORD = 30
OP_READ_RANGE = 31
OP_HOLD_RESET = 32
OP_TEST_MODE = 33
OP_CHECK_FLIP = 34
OP_END = 255

FIELD_PERIOD = 0
FIELD_SEED = 1
FIELD_SHIFT = 2
FIELD_BUBBLE = 3
FIELD_RECUR = 4
FIELD_MUTE_MASK = 5
FIELD_MUTE_LOW = 6
FIELD_MUTE_HIGH = 7
FIELD_TABLE = 8

RESET_CORE = 1
RESET_CFG = 2
RESET_SMP = 4
RESET_ALL = 7

STREAMS = 9
TX = 1
RX_ALL = 0x1FE
ALL = 0x1FF
FREE = 0xFFFFFFFF
PERIOD = 1000
MINIMUM_RESET_PS = 64000
CORE_PS = 1017.253
SMP_W_PS = 2034.505
SMP_D_PS = 2712.674

SLVERR = 2


def mix32(value):
    h = value & 0xFFFFFFFF
    h ^= h >> 16
    h = (h * 0x85EBCA6B) & 0xFFFFFFFF
    h ^= h >> 13
    h = (h * 0xC2B2AE35) & 0xFFFFFFFF
    h ^= h >> 16
    return h


def signed16(value):
    return model.to_signed(value, 16)


def rotate39(mask, places):
    places %= 39
    return ((mask << places) | (mask >> (39 - places))) & ((1 << 39) - 1)


def stream_bit(stream):
    return 1 << stream


def rx_stream(partition):
    return partition + 1


class Stream:
    """The bench's source for one stream, beat for beat."""

    def __init__(self, number):
        self.number = number
        self.index = 0
        self.limit = 0
        self.period = PERIOD
        self.seed = 1
        self.shift = 0
        self.recur = 0
        self.mute_mask = 0
        self.mute_low = 0
        self.mute_high = 0
        self.table = None
        self.use_table = False

    def lanes(self, index):
        position = index if self.period == 0 else index % self.period
        if self.use_table:
            lanes = list(self.table[position % len(self.table)])
        else:
            lanes = []
            for lane in range(4):
                key = (self.seed * 0x9E3779B1 + self.number * 0x85EBCA77 + position * 0xC2B2AE3D
                       + lane * 0x27D4EB2F)
                h = mix32(key)
                lanes.append((signed16(h) >> self.shift, signed16(h >> 16) >> self.shift))
        for lane in range(4):
            if (self.mute_mask >> lane) & 1 and self.mute_low <= index < self.mute_high:
                lanes[lane] = (0, 0)
        return lanes

    def strobe(self, index):
        return (index & 0xFFFF) == 0 or (self.recur != 0 and index % self.recur == 0)

    def strobe_error_between(self, first, last):
        """True when a beat in [first, last) strobes at a nonzero index."""
        if self.recur == 0 or last <= first:
            return False
        multiple = -(-first // self.recur) * self.recur
        while multiple < last:
            if multiple & 0xFFFF:
                return True
            multiple += self.recur
        return False


class State:
    """What the block holds, as far as the registers show it."""

    def __init__(self):
        self.config = dict(CONFIG_RESET)
        self.enable = False
        self.restart_pending = False
        self.status = 0
        self.alarm_unknown = False
        self.counters = {counter: 0 for counter in COUNTERS}
        self.partitions = [model.Partition() for _ in range(8)]
        self.rank = model.Rank()
        self.tx_aligned = False
        self.rx_aligned = [False] * 8
        self.fill_kept = None

    def core_reset(self):
        for partition in self.partitions:
            partition.reset()
        self.rank.reset()
        self.status = 0
        self.alarm_unknown = False
        self.counters = {counter: 0 for counter in COUNTERS}
        self.tx_aligned = False
        self.rx_aligned = [False] * 8
        self.fill_kept = None

    def cfg_reset(self):
        self.config = dict(CONFIG_RESET)
        self.enable = False
        self.restart_pending = False

    def bump(self, counter, amount=1):
        self.counters[counter] = min(0xFFFFFFFF, self.counters[counter] + amount)


class Plan:
    pass


class Case:

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.lines = []
        self.streams = [Stream(number) for number in range(STREAMS)]
        self.state = State()
        self.step = 0
        self.tables = {}
        self.flips = []
        self.settle_cycles = 200

    # script lines

    def op(self, code, a=0, b=0, c=0, condition=0, response=0, immediate=False, comment=None):
        word = code | (condition << 8) | (response << 16) | ((1 if immediate else 0) << 20)
        if comment:
            self.lines.append("// " + comment)
        self.lines.append("%08x_%08x_%08x_%08x" % (word, a & 0xFFFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF))

    def mark(self, comment):
        self.step += 1
        self.op(OP_MARK, self.step, comment="step %d: %s" % (self.step, comment))

    def write(self, address, data, strobe=0xF, response=0, condition=0, immediate=False):
        self.op(OP_WRITE, address, data, strobe, condition=condition, response=response, immediate=immediate)
        if response == 0:
            self.apply_write(self.state, address, data, strobe)

    def read(self, address, expect, mask=0xFFFFFFFF, response=0, condition=0, immediate=False):
        self.op(OP_READ, address, expect, mask, condition=condition, response=response, immediate=immediate)

    def poll(self, address, value, mask=0xFFFFFFFF):
        self.op(OP_POLL, address, value, mask)

    def wait_core(self, cycles):
        self.op(OP_WAIT_CORE, cycles)

    def wait_ps(self, picoseconds):
        self.op(OP_WAIT_PS, int(picoseconds))

    # register semantics

    def apply_write(self, state, address, data, strobe):
        address &= 0xFFC
        byte_mask = 0
        for byte in range(4):
            if (strobe >> byte) & 1:
                byte_mask |= 0xFF << (8 * byte)
        if address in CONFIG_MASK:
            value = (state.config[address] & ~byte_mask) | (data & byte_mask)
            value &= CONFIG_MASK[address]
            if address == FORGET and value < 2:
                value = 2
            if address == P0 and value == 0:
                value = 1
            if address == ALARM:
                found = state.rank.worst()
                if found is not None and found[2] >= value:
                    state.status |= 1
            state.config[address] = value
        elif address == CTRL:
            if strobe & 1:
                state.enable = bool(data & ENABLE_BIT)
                if data & RESTART_BIT:
                    state.restart_pending = True
                assert not (data & STEP_BIT), "STEP goes through step_round"
        elif address == STATUS:
            state.status &= ~(data & byte_mask)
            if data & byte_mask & 1:
                state.alarm_unknown = False
        elif address in COUNTERS:
            state.counters[address] = 0

    # streams

    def configure(self, mask, field, value):
        self.op(OP_STREAM_CONFIG, mask, field, value)
        for stream in self.streams:
            if (mask >> stream.number) & 1:
                if field == FIELD_PERIOD:
                    stream.period = value
                elif field == FIELD_SEED:
                    stream.seed = value
                elif field == FIELD_SHIFT:
                    stream.shift = value
                elif field == FIELD_RECUR:
                    stream.recur = value
                elif field == FIELD_MUTE_MASK:
                    stream.mute_mask = value
                elif field == FIELD_MUTE_LOW:
                    stream.mute_low = value
                elif field == FIELD_MUTE_HIGH:
                    stream.mute_high = value
                elif field == FIELD_TABLE:
                    stream.table = self.tables[stream.number]
                    stream.use_table = bool(value)

    def set_table(self, stream, beats):
        self.tables[stream] = beats
        self.configure(stream_bit(stream), FIELD_TABLE, 1)

    def limit(self, limits):
        """limits: {stream: absolute index}. Beats below the limit are sent."""
        grouped = {}
        for stream, value in limits.items():
            grouped.setdefault(value, 0)
            grouped[value] |= stream_bit(stream)
        for value, mask in sorted(grouped.items()):
            self.op(OP_LIMIT, mask, value)
        for stream, value in limits.items():
            self.streams[stream].limit = value

    def wait_streams(self, mask):
        self.op(OP_WAIT_STREAMS, mask)
        for stream in self.streams:
            if (mask >> stream.number) & 1:
                assert stream.limit != FREE
                self.passed(stream, stream.index, stream.limit)
                stream.index = stream.limit

    def advance(self, limits):
        for stream, value in limits.items():
            assert value >= self.streams[stream].index, (stream, value, self.streams[stream].index)
        self.limit(limits)
        mask = 0
        for stream in limits:
            mask |= stream_bit(stream)
        self.wait_streams(mask)

    def passed(self, stream, first, last):
        """Status effects of beats [first, last) of a stream."""
        if last <= first:
            return
        if stream.number == 0:
            if first == 0:
                self.state.tx_aligned = True
            if self.state.tx_aligned and stream.strobe_error_between(max(first, 1), last):
                self.state.status |= 1 << 1
        else:
            partition = stream.number - 1
            if first == 0:
                self.state.rx_aligned[partition] = True
            if self.state.rx_aligned[partition] and stream.strobe_error_between(max(first, 1), last):
                self.state.status |= 1 << (16 + partition)

    def restrobe_state(self, mask, limit):
        for stream in self.streams:
            if (mask >> stream.number) & 1:
                stream.index = 0
                stream.limit = limit

    def tx_newest(self):
        return self.streams[0].index - 1

    # window memory model, as the error injection of the run's plusargs leaves it

    def stored_word(self, address, data):
        word = model.hsiao_encode(data)
        for start, count, mask, select in self.flips:
            offset = address - start
            if 0 <= offset < count and (select is None or (data >> select) & 1):
                word ^= rotate39(mask, offset)
        return word

    def flip_plusargs(self):
        texts = []
        for region, (start, count, mask, select) in enumerate(self.flips):
            text = "+ram_flip%d=%d:%d:%x" % (region, start, count, mask)
            if select is not None:
                text += ":%d" % select
            texts.append(text)
        return " ".join(texts)

    def check_flips(self):
        for region in range(4):
            if region < len(self.flips):
                start, count, mask, select = self.flips[region]
            else:
                start, count, mask, select = 0, 0, 0, None
            selected = 0 if select is None else select + 1
            self.op(OP_CHECK_FLIP, region | (selected << 8) | ((mask >> 32) << 16), start | (count << 16),
                    mask & 0xFFFFFFFF)

    # start of every case

    def power_on(self, watchdog_us, limit=1):
        self.op(OP_WATCHDOG, watchdog_us, comment="case %s" % self.name)
        self.mark("release the power-on reset with a strobe beat on every stream")
        self.op(OP_RELEASE, RESET_ALL | (ALL << 8), limit, 0)
        self.restrobe_state(ALL, limit)
        if limit > 0:
            self.wait_streams(ALL)

    def finish(self):
        self.op(OP_END)

    # checks

    def expect_all(self, state, condition=0, chains=True):
        config_read = [(CTRL, (ENABLE_BIT if state.enable else 0) | (RESTART_BIT if state.restart_pending else 0))]
        for address, expect in config_read:
            self.read(address, expect, 0xFFFFFFFF, condition=condition)
        status_mask = 0xFFFFFFFE if state.alarm_unknown else 0xFFFFFFFF
        self.read(STATUS, state.status, status_mask, condition=condition)
        for counter in COUNTERS:
            self.read(counter, state.counters[counter], condition=condition)
        worst, worst_energy = state.rank.worst_register()
        self.read(WORST, worst, condition=condition)
        self.read(WORST_ENERGY, worst_energy, condition=condition)
        self.read(STATE, 1, condition=condition)
        if chains:
            for g in range(32):
                self.read(CHAIN_WORST + 4 * g, state.rank.chain_worst_register(g), condition=condition)
                self.read(CHAIN_ENERGY + 4 * g, state.rank.chain_energy[g] if state.rank.chain_valid[g] else 0,
                          condition=condition)
        irq_enable = state.config[IRQ_ENABLE]
        if not (state.alarm_unknown and irq_enable & 1):
            self.op(OP_CHECK_IRQ, 1 if state.status & irq_enable else 0, condition=condition)

    def expect_config(self, state, condition=0, immediate_first=False):
        first = True
        for address in sorted(CONFIG_MASK):
            self.read(address, state.config[address], condition=condition, immediate=immediate_first and first)
            first = False

    def expect_reset_values(self):
        self.read(ID, ID_VALUE, ID_MASK)
        self.read(CTRL, 0)
        self.expect_config(self.state)
        self.expect_all(self.state)

    # rounds

    def plan_round(self, state, tx_extra=0, rx_extra=None):
        """Works out what a STEP round sent now will read and capture."""
        plan = Plan()
        tx = self.streams[0]
        config = dict(state.config)
        plan.config = config
        assert state.tx_aligned
        newest_bench = tx.index - 1
        newest = newest_bench & 0xFFFF
        plan.newest = newest
        plan.index = (newest + config[LEAD]) & 0xFFFF
        target = (plan.index - config[DELAY]) & 0xFFFF
        plan.target = target
        ahead = (target - newest) & 0xFFFF
        plan.tx_limit = None
        if 1 <= ahead <= 32767:
            target_bench = newest_bench + ahead
            plan.tx_limit = target_bench + 1 + tx_extra
            ages = [0, tx_extra]
            newest_at_read = [target_bench, target_bench + tx_extra]
        else:
            age = (newest - target) & 0xFFFF
            target_bench = newest_bench - age
            ages = [age]
            newest_at_read = [newest_bench]
        valid = set()
        for age, newest_read in zip(ages, newest_at_read):
            fills = [min(2048, newest_read + 1)]
            if state.fill_kept is not None:
                fills.append(min(2048, state.fill_kept + newest_read + 1))
            for fill in fills:
                valid.add(age < fill and age <= 2043)
        assert len(valid) == 1, "round validity depends on timing"
        plan.valid = valid.pop()
        plan.target_bench = target_bench
        plan.corrected = 0
        plan.uncorrectable = 0
        if plan.valid:
            plan.samples = []
            for sample in tx.lanes(target_bench):
                word = self.stored_word(target & 0x7FF, model.pack_sample(sample))
                data, verdict = model.hsiao_decode(word)
                plan.samples.append(model.unpack_sample(data))
                plan.corrected += 1 if verdict == "corr" else 0
                plan.uncorrectable += 1 if verdict == "uncorr" else 0
            plan.terms = model.basis_terms(plan.samples)
            plan.energy = model.basis_energy(plan.terms)
        else:
            plan.samples = None
            plan.terms = [(0, 0)] * 16
            plan.energy = 0
        plan.skip = (not plan.valid) or plan.uncorrectable > 0 or plan.energy < config[EXCITE]
        plan.missed = []
        plan.d4 = []
        plan.rx_limits = {}
        for partition in range(8):
            stream = self.streams[rx_stream(partition)]
            next_index = stream.index & 0xFFFF
            missed = model.index_behind(plan.index, next_index) if stream.index > 0 else False
            if stream.index == 0:
                capture = (plan.index - 0) & 0xFFFF
            else:
                capture = stream.index + ((plan.index - next_index) & 0xFFFF)
            plan.missed.append(missed)
            if missed:
                plan.d4.append(None)
            else:
                plan.d4.append(stream.lanes(capture))
                extra = 0 if rx_extra is None else rx_extra[partition]
                plan.rx_limits[rx_stream(partition)] = capture + 1 + extra
        plan.header = None
        return plan

    def apply_round(self, state, plan, restart):
        config = plan.config
        header = model.pack_header(plan.index, config[FORGET], 1 if restart else 0, config[LEAK], config[PMAX],
                                   config[P0])
        before = [(state.rank.chain_valid[g], state.rank.chain_energy[g]) for g in range(32)]
        state.bump(ROUNDS)
        if plan.skip:
            state.bump(SKIPS)
        state.bump(ECC_CORR, plan.corrected)
        state.bump(ECC_UNCORR, plan.uncorrectable)
        if plan.uncorrectable:
            state.status |= 1 << 2
        for partition in range(8):
            results, events = state.partitions[partition].process_round(header, plan.terms, plan.skip,
                                                                        plan.missed[partition], plan.d4[partition])
            state.rank.add_results(partition, results)
            for event in events:
                if event[0] == "missed":
                    state.status |= 1 << (8 + partition)
                elif event[0] == "reinit":
                    state.status |= 1 << 3
                    state.bump(REINITS)
        alarm = state.config[ALARM]
        after = state.rank.worst()
        definite = after is not None and after[2] >= alarm
        possible = False
        for g in range(32):
            if before[g][0] and before[g][1] >= alarm:
                possible = True
            if state.rank.chain_valid[g] and state.rank.chain_energy[g] >= alarm:
                possible = True
        if definite:
            state.status |= 1
        elif possible and not state.status & 1:
            state.alarm_unknown = True
        state.restart_pending = False

    def step_round(self, comment, restart=False, tx_extra=0, rx_extra=None, after_header=None, while_streaming=None,
                   check=True, chains=True, wait_after_header=0):
        self.mark("round: " + comment)
        state = self.state
        assert not state.enable
        self.poll(TX_INDEX, 0x80000000 | (self.tx_newest() & 0xFFFF))
        if rx_extra is None:
            rx_extra = [self.random.randrange(0, 4) for _ in range(8)]
        plan = self.plan_round(state, tx_extra, rx_extra)
        carried = restart or state.restart_pending
        self.op(OP_WRITE, CTRL, STEP_BIT | (RESTART_BIT if restart else 0), 0xF)
        self.poll(CTRL, 0, STEP_BIT)
        if wait_after_header:
            self.wait_core(wait_after_header)
        if after_header:
            after_header()
        limits = dict(plan.rx_limits)
        if plan.tx_limit is not None:
            limits[0] = plan.tx_limit
        for stream, value in limits.items():
            assert value >= self.streams[stream].index
        self.limit(limits)
        if while_streaming:
            while_streaming()
        mask = 0
        for stream in limits:
            mask |= stream_bit(stream)
        if mask:
            self.wait_streams(mask)
        self.poll(STATE, 1)
        self.wait_core(self.settle_cycles)
        self.apply_round(state, plan, carried)
        if check:
            self.op(OP_CHECK_TX_INDEX)
            self.expect_all(state, chains=chains)
        return plan

    def settle_streams(self, tx_gap=None, rx_behind=None):
        """Moves the streams on between rounds: TX ahead, every RX stream short of the next capture index."""
        tx = self.streams[0]
        lead = self.state.config[LEAD]
        if tx_gap is None:
            tx_gap = self.random.randrange(20, 400)
        rx_max = max(self.streams[rx_stream(p)].index for p in range(8))
        tx_target = max(tx.index + tx_gap, rx_max + 4 - lead + 1)
        limits = {0: tx_target}
        newest = tx_target - 1
        for partition in range(8):
            stream = self.streams[rx_stream(partition)]
            behind = rx_behind if rx_behind is not None else self.random.randrange(4, 40)
            target = newest + lead - behind
            if target > stream.index:
                limits[rx_stream(partition)] = target
        self.advance(limits)


# data sets

def pim_rx_table(case, tx_stream, delay, chain_lane, term, coefficient, noise_shift, noise_seed, length=PERIOD):
    """RX beats carrying coefficient x term of the TX sample DELAY earlier on one lane, and noise."""
    beats = []
    for index in range(length):
        samples = tx_stream.lanes((index - delay) % length)
        terms = model.basis_terms(samples)
        lanes = []
        for lane in range(4):
            h = mix32(noise_seed * 0x9E3779B1 + index * 0xC2B2AE3D + lane * 0x27D4EB2F)
            noise = (signed16(h) >> noise_shift, signed16(h >> 16) >> noise_shift)
            if lane == chain_lane:
                value = model.cmul(coefficient, terms[term])
                noise = (model.sat(model.rnd(value[0], 15) + noise[0]), model.sat(model.rnd(value[1], 15) + noise[1]))
            lanes.append(noise)
        beats.append(lanes)
    return beats


def one_layer_table(seed, gains, amplitude_shift, length=PERIOD):
    """TX beats with one layer on every chain: chain c carries gain_c x s, and a zero gain mutes a chain."""
    beats = []
    for index in range(length):
        h = mix32(seed * 0x9E3779B1 + index * 0xC2B2AE3D)
        symbol = (signed16(h) >> amplitude_shift, signed16(h >> 16) >> amplitude_shift)
        beats.append([model.crnd_sat(model.cmul(symbol, gain), 15) for gain in gains])
    return beats


def table_lines(beats):
    lines = ["// generated by tests/gen_top_cases.py"]
    for lanes in beats:
        lines.append("%032x" % model.pack_lanes(lanes))
    return lines


def default_streams(case, tx_shift=1, rx_shift=2, bubbles=False):
    case.configure(TX, FIELD_SHIFT, tx_shift)
    case.configure(RX_ALL, FIELD_SHIFT, rx_shift)
    case.configure(ALL, FIELD_SEED, case.random.randrange(1, 1 << 31))
    if bubbles:
        for stream in range(STREAMS):
            case.configure(stream_bit(stream), FIELD_BUBBLE, case.random.choice([0, 16, 64, 128]))


def random_config(case):
    case.write(FORGET, case.random.choice([2, 3, 5, 8, 11, 15]))
    case.write(LEAK, case.random.choice([0, 1, 3, 4, 7, 15]))
    case.write(PMAX, case.random.choice([1500, 9000, 24576, 32767]))
    case.write(P0, case.random.choice([1, 700, 4096, 16384, 32767]))


# cases

def build_normal():
    case = Case("normal", 101)
    case.power_on(100)
    default_streams(case, bubbles=True)
    case.mark("register reset values")
    case.expect_reset_values()
    case.advance({0: 300})
    case.settle_streams(tx_gap=1)

    case.step_round("defaults, first update of every chain")
    case.settle_streams()
    case.write(DELAY, 0)
    case.step_round("DELAY 0, the round waits for TX index N", tx_extra=3)
    case.settle_streams()
    case.write(DELAY, 1000)
    case.write(LEAD, 100)
    case.step_round("DELAY 1000, LEAD 100")
    case.settle_streams()
    case.write(FORGET, 2)
    case.write(LEAK, 0)
    case.step_round("fast forgetting, no energy averaging")
    case.settle_streams()
    case.write(FORGET, 15)
    case.write(LEAK, 15)
    case.write(PMAX, 9000)
    case.step_round("slow forgetting, PMAX below P")
    case.settle_streams()
    case.write(P0, 3000)
    case.write(FORGET, 5)
    case.write(LEAK, 3)
    case.write(PMAX, 24576)
    case.step_round("restart with P0 3000", restart=True)

    # EXCITE at the basis energy of the next round and one above it
    case.settle_streams()
    plan = case.plan_round(case.state)
    case.write(EXCITE, plan.energy)
    case.step_round("EXCITE equal to the basis energy, no skip")
    case.settle_streams()
    plan = case.plan_round(case.state)
    case.write(EXCITE, plan.energy + 1)
    case.step_round("EXCITE one above the basis energy, skipped")
    case.write(EXCITE, 0)

    # alarm and interrupt
    case.mark("ALARM at the worst energy raises STATUS.ALARM and irq")
    worst = case.state.rank.worst()
    case.write(IRQ_ENABLE, 0x00FFFF01)
    case.write(ALARM, worst[2])
    case.wait_core(200)
    case.expect_all(case.state, chains=False)
    case.write(ALARM, worst[2] + 1)
    case.write(STATUS, 1)
    case.wait_core(200)
    case.expect_all(case.state, chains=False)
    case.write(STATUS, 0xFFFFFFFF)

    for number in range(6):
        case.settle_streams()
        random_config(case)
        case.write(DELAY, case.random.choice([0, 5, 63, 64, 500, 1500, 2000]))
        case.write(LEAD, case.random.choice([16, 64, 200]))
        case.step_round("random configuration %d" % number, restart=number == 3, tx_extra=case.random.randrange(4))

    case.write(DELAY, 300)
    case.write(LEAD, 64)
    case.write(FORGET, 8)
    case.write(PMAX, 24576)
    case.write(P0, 16384)
    case.settle_streams()
    back_to_back_rounds(case, "a restart with P0 16384, then P0 700", {P0: 700})
    case.settle_streams()
    case.step_round("the restarted chains go on from the first round's P0")
    case.finish()
    return case


def back_to_back_rounds(case, comment, second_config):
    """Two STEP rounds in flight together, the first with a restart, the second with its own header values."""
    case.mark("two rounds in flight: " + comment)
    state = case.state
    tx = case.streams[0]
    case.poll(TX_INDEX, 0x80000000 | (case.tx_newest() & 0xFFFF))
    first = case.plan_round(state, 0, [0] * 8)
    assert first.tx_limit is None and not first.skip
    case.op(OP_WRITE, CTRL, STEP_BIT | RESTART_BIT, 0xF)
    case.poll(CTRL, 0, STEP_BIT)

    # the second header names a later index, and takes the values written after the first one was sent
    case.advance({0: tx.index + 8})
    for address, value in second_config.items():
        case.write(address, value)
    case.poll(TX_INDEX, 0x80000000 | (case.tx_newest() & 0xFFFF))
    second = case.plan_round(state)
    assert second.tx_limit is None and not second.skip and not any(second.missed)
    case.op(OP_WRITE, CTRL, STEP_BIT, 0xF)
    case.poll(CTRL, 0, STEP_BIT)

    # both captures pass in one stretch of the RX streams, so the partitions run the rounds back to back
    for stream, value in first.rx_limits.items():
        assert second.rx_limits[stream] > value
    case.advance(second.rx_limits)
    case.poll(STATE, 1)
    case.wait_core(case.settle_cycles)
    case.apply_round(state, first, True)
    case.apply_round(state, second, False)
    case.op(OP_CHECK_TX_INDEX)
    case.expect_all(state)


def workload_data(case, delay):
    tx = case.streams[0]
    planted = (13, 6, (12000, -9000))
    partition, lane = planted[0] // 4, planted[0] % 4
    beats = pim_rx_table(case, tx, delay, lane, planted[1], planted[2], 5, 77)
    case.set_table(rx_stream(partition), beats)
    return planted


def check_workload_model(case, planted, delay, rounds=40, trials=3):
    """Runs the model on the workload's data at random capture indices and returns the WORST_ENERGY range."""
    low = None
    high = None
    for trial in range(trials):
        state = copy.deepcopy(case.state)
        generator = random.Random(1000 + trial)
        for round_number in range(rounds):
            index = generator.randrange(0, PERIOD * 8)
            samples = case.streams[0].lanes(index - delay)
            terms = model.basis_terms(samples)
            header = model.pack_header(index & 0xFFFF, state.config[FORGET], 0, state.config[LEAK],
                                       state.config[PMAX], state.config[P0])
            for partition in range(8):
                d4 = case.streams[rx_stream(partition)].lanes(index)
                results, events = state.partitions[partition].process_round(header, terms, False, False, d4)
                assert not events
                state.rank.add_results(partition, results)
            if round_number >= rounds // 2:
                g, term, energy = state.rank.worst()
                assert (g, term) == planted[:2], (trial, round_number, g, term)
                low = energy if low is None else min(low, energy)
                high = energy if high is None else max(high, energy)
    return low, high


def build_workload():
    case = Case("workload", 202)
    case.power_on(120, limit=0)
    delay = 40
    default_streams(case, tx_shift=1, rx_shift=6)
    planted = workload_data(case, delay)
    low, high = check_workload_model(case, planted, delay)
    case.write(DELAY, delay)
    case.write(LEAD, 64)
    case.mark("continuous streams, every stream aligned at once")
    case.op(OP_RESTROBE, ALL, FREE)
    case.write(CTRL, ENABLE_BIT)
    case.mark("sustained rounds: measure the chain update")
    case.op(OP_MEASURE, 24, 6)
    case.mark("stop, drain, and check the planted source")
    case.write(CTRL, 0)
    case.poll(STATE, 1)
    case.op(OP_CHECK_IDLE_ROUNDS, 3000)
    case.read(STATUS, 0, 0xFFFFFF0E)
    case.read(SKIPS, 0)
    case.read(REINITS, 0)
    case.read(WORST, 0x80000000 | (planted[0] << 4) | planted[1])
    case.op(OP_READ_RANGE, WORST_ENERGY, low // 2, high * 3 // 2,
            comment="the model gives %d to %d over random capture indices" % (low, high))
    case.op(OP_STOP, ALL)
    case.finish()
    return case


def build_reset_core():
    case = Case("reset_core", 303)
    case.power_on(120, limit=0)
    default_streams(case)
    case.mark("random traffic with ENABLE")
    random_config(case)
    case.write(DELAY, 200)
    case.write(LEAD, 96)
    case.write(ALARM, 0x12345678)
    case.write(IRQ_ENABLE, 0x0000FF02)
    case.op(OP_RESTROBE, ALL, FREE)
    case.write(CTRL, ENABLE_BIT)
    case.wait_core(6000)

    case.mark("core_rst_n alone for 64 ns in mid-traffic")
    case.op(OP_WAIT_ACCEPT, 0)
    case.op(OP_ASSERT, RESET_CORE, 0, 300)
    case.write(CTRL, 0)
    case.read(LEAD, case.state.config[LEAD])
    case.read(DELAY, case.state.config[DELAY])
    case.read(TX_INDEX, 0, 0x80000000)
    case.op(OP_HOLD_RESET, MINIMUM_RESET_PS)
    case.op(OP_RELEASE, RESET_CORE | (ALL << 8), 1, 0)
    case.state.core_reset()
    case.restrobe_state(ALL, 1)
    case.read(STATUS, 0, immediate=True)
    case.wait_streams(ALL)

    case.mark("reset table: configuration kept, core state cleared")
    case.expect_config(case.state)
    case.expect_all(case.state)
    case.op(OP_CHECK_TX_INDEX)
    case.settle_streams(tx_gap=0)
    plan = case.step_round("the window holds nothing from before the reset")
    assert plan.skip and not plan.valid

    case.advance({0: 400})
    case.settle_streams(tx_gap=1)
    for number in range(4):
        case.step_round("after the core reset %d" % number, restart=number == 2)
        case.settle_streams()
    test_mode_rounds(case)
    case.finish()
    return case


def test_mode_rounds(case):
    """Functional logic on scan_clk with the resets taken from the pins, then back to the functional clocks."""
    case.mark("test mode entered under reset")
    case.op(OP_ASSERT, RESET_ALL, 0, 0)
    case.op(OP_TEST_MODE, 1)
    case.op(OP_HOLD_RESET, MINIMUM_RESET_PS)

    # a round takes about ten times as long on scan_clk, and so does the rank sweep
    case.op(OP_TIMEOUT, 400000)
    case.settle_cycles = 2000
    case.op(OP_RELEASE, RESET_ALL | (ALL << 8), 1, 0)
    case.state.core_reset()
    case.state.cfg_reset()
    case.restrobe_state(ALL, 1)
    case.read(ID, ID_VALUE, ID_MASK, immediate=True)
    case.wait_streams(ALL)
    case.expect_reset_values()

    case.mark("registers and a round on scan_clk")
    case.write(DELAY, 50)
    case.write(LEAD, 40)
    case.write(FORGET, 6)
    case.write(P0, 9000)
    case.write(LEAK, 2)
    case.write(IRQ_ENABLE, 0x00FFFF0F)
    case.expect_config(case.state)
    case.advance({0: 200})
    case.settle_streams(tx_gap=1)
    case.step_round("test mode, every partition updates its four chains", restart=True)

    case.mark("back to the functional clocks")
    case.op(OP_ASSERT, RESET_ALL, 0, 0)
    case.op(OP_TEST_MODE, 0)
    case.op(OP_HOLD_RESET, MINIMUM_RESET_PS)
    case.op(OP_RELEASE, RESET_ALL | (ALL << 8), 1, 0)
    case.op(OP_TIMEOUT, 20000)
    case.settle_cycles = 200
    case.state.core_reset()
    case.state.cfg_reset()
    case.restrobe_state(ALL, 1)
    case.read(ID, ID_VALUE, ID_MASK, immediate=True)
    case.wait_streams(ALL)
    case.expect_reset_values()
    case.write(DELAY, 50)
    case.advance({0: 200})
    case.settle_streams(tx_gap=1)
    case.step_round("functional mode again")


def build_reset_smp():
    case = Case("reset_smp", 404)
    case.power_on(60)
    default_streams(case)
    case.write(DELAY, 150)
    case.advance({0: 400})
    case.settle_streams(tx_gap=1)
    case.step_round("before the reset 0")
    case.settle_streams()
    case.step_round("before the reset 1")
    case.settle_streams(rx_behind=60)

    # the round has read its TX sample and waits for RX index N when the reset hits
    def reset_in_flight():
        case.op(OP_ASSERT, RESET_SMP, 0, 12000)
        case.wait_ps(20000)
        case.read(TX_INDEX, 0, 0x80000000)
        case.read(ROUNDS, case.state.counters[ROUNDS] + 1)
        case.op(OP_HOLD_RESET, MINIMUM_RESET_PS)
        case.op(OP_RELEASE, RESET_SMP | (ALL << 8), 1, 0)
        case.read(ROUNDS, case.state.counters[ROUNDS] + 1, immediate=True)
        case.state.tx_aligned = False
        case.state.rx_aligned = [False] * 8
        case.state.fill_kept = min(2048, case.tx_newest() + 1)
        case.restrobe_state(ALL, 1)

    case.mark("smp_rst_n alone while a round waits for its RX samples")
    state = case.state
    case.poll(TX_INDEX, 0x80000000 | (case.tx_newest() & 0xFFFF))
    plan = case.plan_round(state, 0, [0] * 8)
    assert plan.tx_limit is None
    case.op(OP_WRITE, CTRL, STEP_BIT, 0xF)
    case.poll(CTRL, 0, STEP_BIT)
    case.limit({rx_stream(p): case.streams[rx_stream(p)].index + 8 for p in range(8)})
    reset_in_flight()
    case.wait_streams(ALL)

    # after the reset the round captures RX index N of the new alignment
    for partition in range(8):
        stream = case.streams[rx_stream(partition)]
        assert not model.index_behind(plan.index, stream.index & 0xFFFF)
        plan.d4[partition] = stream.lanes(plan.index)
        plan.missed[partition] = False
    case.mark("the waiting round completes after the new strobe")
    case.advance({rx_stream(p): plan.index + 1 for p in range(8)})
    case.poll(STATE, 1)
    case.wait_core(200)
    case.apply_round(state, plan, False)
    case.expect_all(state)

    case.advance({0: 300})
    case.settle_streams(tx_gap=1)
    for number in range(3):
        case.step_round("after the sample reset %d" % number)
        case.settle_streams()
    case.finish()
    return case


def build_reset_cfg():
    case = Case("reset_cfg", 505)
    case.power_on(70)
    default_streams(case)
    case.write(DELAY, 300)
    case.write(FORGET, 4)
    case.write(LEAK, 2)
    case.write(P0, 9000)
    case.write(LEAD, 80)
    case.advance({0: 500})
    case.settle_streams(tx_gap=1)
    case.step_round("before the reset 0")
    case.settle_streams()
    case.write(IRQ_ENABLE, 0x00000100)
    case.advance({rx_stream(0): case.streams[rx_stream(0)].index + 200})
    case.step_round("partition 0 misses, irq raised")
    case.settle_streams()
    case.op(OP_CHECK_IRQ, 1)

    def reset_in_flight():
        case.op(OP_ASSERT, RESET_CFG, 0, 8000)
        case.op(OP_HOLD_RESET, MINIMUM_RESET_PS)
        case.op(OP_RELEASE, RESET_CFG, 0, 0)
        case.state.cfg_reset()
        case.read(CTRL, 0, immediate=True)

    case.mark("cfg_rst_n alone during a round")
    case.step_round("round in flight across the cfg reset", rx_extra=[60] * 8, while_streaming=reset_in_flight)
    case.mark("reset table: configuration at reset values, core state kept, irq low")
    case.expect_config(case.state)
    case.op(OP_CHECK_IRQ, 0)
    case.settle_streams()
    for number in range(3):
        case.step_round("after the cfg reset %d" % number)
        case.settle_streams()
    case.mark("cfg_rst_n with ENABLE traffic: rounds in flight complete, none start")
    case.op(OP_LIMIT, ALL, FREE)
    case.write(CTRL, ENABLE_BIT)
    case.wait_core(4000)
    case.op(OP_ASSERT, RESET_CFG, 0, 1000)
    case.op(OP_HOLD_RESET, MINIMUM_RESET_PS)
    case.op(OP_RELEASE, RESET_CFG, 0, 0)
    case.read(CTRL, 0, immediate=True)
    case.poll(STATE, 1)
    case.op(OP_CHECK_IDLE_ROUNDS, 4000)
    case.op(OP_STOP, ALL)
    case.finish()
    return case


def build_reset_all():
    case = Case("reset_all", 606)
    case.power_on(250, limit=0)
    default_streams(case)
    anchors = ["tx", "rx", "axi"]
    for iteration in range(24):
        case.mark("random traffic before reset %d" % iteration)
        random_config(case)
        case.write(DELAY, case.random.choice([10, 100, 700]))
        case.write(LEAD, case.random.choice([40, 64, 100]))
        case.write(ALARM, case.random.randrange(1, 1 << 26))
        case.write(IRQ_ENABLE, 0xFFFFFF)
        case.op(OP_RESTROBE, ALL, FREE)
        case.write(CTRL, ENABLE_BIT)
        case.wait_core(case.random.randrange(1500, 4000))

        anchor = anchors[iteration % 3]
        offset_ps = int((iteration // 3) * CORE_PS + case.random.randrange(0, 500))
        case.mark("all resets for 64 ns, %d ps after a %s transfer" % (offset_ps, anchor))
        if anchor == "tx":
            case.op(OP_WAIT_ACCEPT, 0)
        elif anchor == "rx":
            case.op(OP_WAIT_ACCEPT, rx_stream(iteration % 8))
        else:
            case.op(OP_WRITE_ASYNC, LEAD, 0x55, 0xF)
        case.op(OP_ASSERT, RESET_ALL, 0, offset_ps)
        case.op(OP_HOLD_RESET, MINIMUM_RESET_PS)
        case.op(OP_RELEASE, RESET_ALL | (ALL << 8), 1, 0)
        case.op(OP_WAIT_AXI)
        case.state.core_reset()
        case.state.cfg_reset()
        case.restrobe_state(ALL, 1)
        case.read(ID, ID_VALUE, ID_MASK, immediate=True)
        case.wait_streams(ALL)
        case.expect_reset_values()
        case.op(OP_CHECK_TX_INDEX)

        case.advance({0: case.random.randrange(100, 300)})
        case.settle_streams(tx_gap=1)
        case.step_round("first round after reset %d" % iteration, chains=iteration % 4 == 0)
        case.settle_streams()
    case.finish()
    return case


def build_axil():
    case = Case("axil", 707)
    case.power_on(350)
    default_streams(case)

    case.mark("reset values")
    case.expect_reset_values()

    case.mark("field widths")
    for address in sorted(CONFIG_MASK):
        case.write(address, 0xFFFFFFFF)
        case.read(address, case.state.config[address])
    case.write(ALARM, 0xFFFFFFFF)
    case.write(IRQ_ENABLE, 0)
    case.write(CTRL, 0xFFFFFFF8)
    case.read(CTRL, 0)

    case.mark("write rules of FORGET and P0")
    for value in [0, 1, 2, 15, 16]:
        case.write(FORGET, value)
        case.read(FORGET, case.state.config[FORGET])
    for value in [0, 1, 0x8000, 0x7FFF]:
        case.write(P0, value)
        case.read(P0, case.state.config[P0])

    case.mark("byte strobes")
    case.write(EXCITE, 0x11223344)
    for strobe in [0x1, 0x2, 0x4, 0x8, 0x5, 0xA, 0x0, 0xF]:
        case.write(EXCITE, case.random.randrange(1 << 32), strobe)
        case.read(EXCITE, case.state.config[EXCITE])
    case.write(LEAD, 0x1234)
    case.write(LEAD, 0xABCD, 0x2)
    case.read(LEAD, 0xAB34)
    case.write(ALARM, 0xDEADBEEF, 0x6)
    case.read(ALARM, case.state.config[ALARM])
    case.write(ALARM, 0xFFFFFFFF)

    case.mark("address bits [1:0] are ignored")
    case.write(LEAD + 2, 77)
    case.read(LEAD + 3, 77)
    case.write(LEAD, 64)

    case.mark("unmapped addresses: SLVERR, read data 0, no change")
    for address in [0x054, 0x058, 0x0FC, 0x200, 0x7FC, 0xFFC]:
        case.read(address, 0, response=SLVERR)
        case.write(address, 0xFFFFFFFF, response=SLVERR)
    case.expect_config(case.state)

    case.mark("read-only registers ignore writes")
    for address in READ_ONLY + [CHAIN_WORST, CHAIN_WORST + 124, CHAIN_ENERGY, CHAIN_ENERGY + 124]:
        case.write(address, 0xFFFFFFFF)
    case.read(ID, ID_VALUE, ID_MASK)
    case.expect_all(case.state)

    case.mark("write and read of one register together")
    case.op(OP_WRITE_READ, LEAD, 0x0321, LEAD)
    case.op(OP_CHECK_LAST, 0x0321, 0xFFFFFFFF)
    case.state.config[LEAD] = 0x0321
    case.op(OP_WRITE_READ, DELAY, 0x0555, DELAY)
    case.op(OP_CHECK_LAST, 0x0555, 0xFFFFFFFF)
    case.state.config[DELAY] = 0x0555
    case.write(LEAD, 64)
    case.write(DELAY, 100)

    case.mark("one outstanding write and one outstanding read")
    case.op(OP_HOLD_WRITE, EXCITE, 0, 6)
    case.state.config[EXCITE] = 0
    case.op(OP_HOLD_READ, LEAK, 0, 6)
    case.read(LEAK, case.state.config[LEAK])
    case.read(EXCITE, 0)

    # rounds, with counters and writes racing the round
    case.advance({0: 400})
    case.settle_streams(tx_gap=1)
    case.step_round("first round")
    case.settle_streams()

    case.mark("configuration written during a round keeps the round's values")

    def rewrite():
        saved = copy.deepcopy(case.state.config)
        for address, value in [(LEAD, 300), (DELAY, 7), (FORGET, 3), (PMAX, 100), (P0, 5), (LEAK, 9),
                               (EXCITE, 0xFFFFFFFF)]:
            case.op(OP_WRITE, address, value, 0xF)
        case.pending_config = {LEAD: 300, DELAY: 7, FORGET: 3, PMAX: 100, P0: 5, LEAK: 9, EXCITE: 0xFFFFFFFF}
        case.saved_config = saved

    case.step_round("registers rewritten after the header", after_header=rewrite, wait_after_header=300)
    case.state.config.update(case.pending_config)
    case.expect_config(case.state)
    case.settle_streams()
    case.step_round("the next round takes the new values (skipped by EXCITE)")
    for address, value in case.saved_config.items():
        case.write(address, value)
    case.settle_streams()

    case.mark("counters clear on any write")
    for counter in COUNTERS:
        case.write(counter, 0, 0x1)
    case.expect_all(case.state, chains=False)

    case.mark("STATUS is write-one-to-clear")
    case.advance({rx_stream(5): case.streams[rx_stream(5)].index + 300})
    case.step_round("partition 5 misses")
    case.write(IRQ_ENABLE, 1 << 13)
    case.wait_core(20)
    case.op(OP_CHECK_IRQ, 1)
    case.write(STATUS, 0xFFFFDFFF)
    case.wait_core(20)
    case.expect_all(case.state, chains=False)
    case.write(STATUS, 1 << 13)
    case.wait_core(20)
    case.expect_all(case.state, chains=False)
    case.write(IRQ_ENABLE, 0)
    case.settle_streams()

    # restart written around the header: the CTRL bit tells which header carried it
    case.write(DELAY, 20)
    for offset in range(-3, 7):
        restart_race(case, offset)
    case.op(OP_CHECK_RECORD, 1, comment="carried by the first header where the write came first")
    case.settle_streams()

    # STATUS set by hardware near a clearing write
    case.mark("TX strobe errors against clearing writes")
    case.configure(TX, FIELD_RECUR, 997)
    case.write(STATUS, 0xFFFFFFFF)
    tx = case.streams[0]
    for delay in range(0, 16):
        next_strobe = (tx.index // 997 + 1) * 997
        case.advance({0: next_strobe - 1})
        case.write(STATUS, 0xFFFFFFFF)
        case.op(OP_LIMIT, TX, next_strobe + 1)
        case.wait_core(delay)
        case.op(OP_WRITE, STATUS, 2, 0xF)
        case.op(OP_WAIT_STREAMS, TX)
        case.wait_core(50)
        case.op(OP_RECORD, STATUS, 2)
        tx.index = next_strobe + 1
    case.op(OP_CHECK_RECORD, 1, comment="bit set where the clear came first, never cleared and set again")
    case.configure(TX, FIELD_RECUR, 0)
    case.write(STATUS, 0xFFFFFFFF)
    case.state.status = 0

    # counter event near a clearing write: the header waits for TX alignment after a core reset
    case.mark("ROUNDS event against clearing writes")
    case.write(EXCITE, 0xFFFFFFFF)
    case.write(DELAY, 100)
    for delay in range(-4, 10):
        case.op(OP_STOP, ALL)
        case.op(OP_WAIT_STREAMS, ALL)
        case.op(OP_ASSERT, RESET_CORE, 0, 100)
        case.op(OP_HOLD_RESET, MINIMUM_RESET_PS)
        case.op(OP_RELEASE, RESET_CORE | (RX_ALL << 8), 1, 0)
        case.op(OP_WAIT_STREAMS, RX_ALL)
        case.wait_core(20)
        case.op(OP_WRITE, CTRL, STEP_BIT, 0xF)
        if delay >= 0:
            case.op(OP_RESTROBE, TX, 1)
            case.wait_core(delay)
            case.op(OP_WRITE, ROUNDS, 0, 0xF)
        else:
            case.op(OP_WRITE_ASYNC, ROUNDS, 0, 0xF)
            case.wait_core(-delay)
            case.op(OP_RESTROBE, TX, 1)
            case.op(OP_WAIT_AXI)
        case.op(OP_LIMIT, RX_ALL, 200)
        case.op(OP_WAIT_STREAMS, RX_ALL)
        case.poll(STATE, 1)
        case.op(OP_RECORD, ROUNDS, 1)
        case.read(ROUNDS, 0, 0xFFFFFFFE)
        case.read(SKIPS, 1)
    case.op(OP_CHECK_RECORD, 1, comment="count kept where the clear came first")
    case.state.core_reset()
    case.state.rx_aligned = [True] * 8
    case.state.tx_aligned = True
    for stream in case.streams:
        stream.index = 1 if stream.number == 0 else 200
        stream.limit = stream.index
    case.write(EXCITE, 0)
    case.write(STATUS, 0xFFFFFFFF)
    case.write(ROUNDS, 0)
    case.write(SKIPS, 0)

    reinit_rounds(case)

    case.mark("ENABLE cleared during a round: the round completes and no other starts")
    case.op(OP_LIMIT, ALL, FREE)
    case.write(CTRL, ENABLE_BIT)
    case.wait_core(5000)
    case.write(CTRL, 0)
    case.poll(STATE, 1)
    case.op(OP_CHECK_IDLE_ROUNDS, 4000)
    case.read(STATUS, 0, 0x0000FF00)
    case.op(OP_STOP, ALL)
    case.finish()
    return case


def restart_race(case, offset):
    """CTRL.RESTART written near the header of a STEP round that waits for TX alignment."""
    case.mark("RESTART written %d core cycles after the aligning TX beat" % offset)
    case.op(OP_STOP, ALL)
    case.op(OP_WAIT_STREAMS, ALL)
    case.op(OP_ASSERT, RESET_CORE, 0, 100)
    case.op(OP_HOLD_RESET, MINIMUM_RESET_PS)
    case.op(OP_RELEASE, RESET_CORE | (RX_ALL << 8), 1, 0)
    case.state.core_reset()
    case.restrobe_state(RX_ALL, 1)
    case.wait_streams(RX_ALL)
    case.op(OP_WRITE, CTRL, STEP_BIT, 0xF)
    case.wait_core(20)
    if offset >= 0:
        case.op(OP_RESTROBE, TX, 1)
        case.wait_core(offset)
        case.op(OP_WRITE, CTRL, RESTART_BIT, 0xF)
    else:
        case.op(OP_WRITE_ASYNC, CTRL, RESTART_BIT, 0xF)
        case.wait_core(-offset)
        case.op(OP_RESTROBE, TX, 1)
        case.op(OP_WAIT_AXI)
    case.restrobe_state(TX, 1)
    case.wait_streams(TX)
    case.poll(CTRL, 0, STEP_BIT)
    state0 = case.state
    plan_a = case.plan_round(state0, 0, [0] * 8)
    assert plan_a.newest == 0 and not plan_a.skip
    limits = dict(plan_a.rx_limits)
    if plan_a.tx_limit is not None:
        limits[0] = plan_a.tx_limit
    case.advance(limits)
    case.poll(STATE, 1)
    case.wait_core(200)
    case.op(OP_SELECT, CTRL, RESTART_BIT)
    case.op(OP_RECORD, CTRL, RESTART_BIT, 1)

    # variant 1: the first header carried the restart; variant 2: it is still pending
    carried = copy.deepcopy(state0)
    case.apply_round(carried, plan_a, True)
    pending = copy.deepcopy(state0)
    case.apply_round(pending, plan_a, False)
    pending.restart_pending = True
    case.expect_all(carried, condition=1)
    case.expect_all(pending, condition=2)

    case.state = carried
    case.settle_streams()
    case.poll(TX_INDEX, 0x80000000 | (case.tx_newest() & 0xFFFF))
    plan_b = case.plan_round(carried, 0, [0] * 8)
    case.op(OP_WRITE, CTRL, STEP_BIT, 0xF)
    case.poll(CTRL, 0, STEP_BIT)
    limits = dict(plan_b.rx_limits)
    if plan_b.tx_limit is not None:
        limits[0] = plan_b.tx_limit
    case.advance(limits)
    case.poll(STATE, 1)
    case.wait_core(200)
    case.apply_round(carried, plan_b, False)
    case.apply_round(pending, plan_b, True)
    assert carried.rank.chain_energy != pending.rank.chain_energy
    case.expect_all(carried, condition=1)
    case.expect_all(pending, condition=2)

    # a definite restart brings both variants to one state
    case.settle_streams()
    plan_c = case.step_round("restart merges the variants", restart=True, check=False)
    case.apply_round(pending, plan_c, True)
    for partition_a, partition_b in zip(case.state.partitions, pending.partitions):
        assert partition_a.dither == partition_b.dither
        assert partition_a.w == partition_b.w and partition_a.p == partition_b.p
    assert case.state.rank.chain_energy == pending.rank.chain_energy
    assert case.state.counters == pending.counters and case.state.status == pending.status
    case.op(OP_CHECK_TX_INDEX)
    case.expect_all(case.state)


def reinit_rounds(case):
    """A rank-1 basis with P0 1 and no forgetting limit loses definiteness in every partition together."""
    case.mark("P reloads in all partitions at once")
    gains = [(32767, 0), (20000, -9000), (-15000, 12000), (0, 0)]
    case.tables[0] = one_layer_table(31, gains, 0)
    case.configure(TX, FIELD_TABLE, 1)
    case.write(P0, 32767)
    case.write(PMAX, 32767)
    case.write(FORGET, 2)
    case.write(DELAY, 0)
    case.write(LEAD, 64)
    rounds = 0
    while True:
        case.settle_streams()
        case.step_round("rank-1 basis, fast forgetting, round %d" % rounds, restart=rounds == 0, chains=False)
        rounds += 1
        if case.state.counters[REINITS] >= 8 or rounds >= 12:
            break
    assert case.state.counters[REINITS] >= 8, "no reload found"
    case.expect_all(case.state)
    case.configure(TX, FIELD_TABLE, 0)
    case.write(P0, 16384)
    case.write(PMAX, 24576)
    case.write(FORGET, 8)


def build_mode_switch():
    case = Case("mode_switch", 808)
    case.power_on(100)
    default_streams(case, bubbles=False)
    case.write(DELAY, 40)
    case.write(LEAD, 64)
    case.advance({0: 300})
    case.settle_streams(tx_gap=1)
    case.step_round("WIDE before the switch")
    select = 0
    for number in range(6):
        case.settle_streams(tx_gap=case.random.randrange(100, 300), rx_behind=case.random.randrange(8, 30))
        select ^= 1
        delay_ps = case.random.randrange(0, 5000)
        seed = case.random.randrange(1 << 31)

        def switch(select=select, delay_ps=delay_ps, seed=seed):
            case.op(OP_SWITCH, select, delay_ps, seed)

        case.step_round("switch to %s under traffic" % ("DUAL" if select else "WIDE"), tx_extra=300,
                        while_streaming=switch)
    assert select == 0
    case.mark("switches with continuous streams and ENABLE")
    case.op(OP_LIMIT, ALL, FREE)
    case.write(CTRL, ENABLE_BIT)
    for number in range(4):
        case.wait_core(case.random.randrange(1500, 4000))
        case.op(OP_SWITCH, (number + 1) & 1, case.random.randrange(0, 5000), case.random.randrange(1 << 31))
    case.wait_core(3000)
    case.write(CTRL, 0)
    case.poll(STATE, 1)
    case.op(OP_STOP, ALL)
    case.op(OP_WAIT_STREAMS, ALL)
    case.op(OP_CHECK_TX_INDEX)
    case.read(STATUS, 0, 0x00FFFF0E)
    case.finish()
    return case


def build_r4_lead():
    case = Case("r4_lead", 909)
    case.power_on(100)
    default_streams(case)
    case.write(DELAY, 80)
    case.advance({0: 300})
    case.settle_streams(tx_gap=1)
    case.step_round("aligned streams")
    case.settle_streams()
    skewed = rx_stream(5)
    case.mark("RX stream of partition 5 leads TX by 100 samples")
    case.advance({skewed: case.tx_newest() + 100})
    case.step_round("LEAD 64 is passed: partition 5 misses")
    for number in range(2):
        tx_target = case.streams[skewed].index - 100 + 200
        case.advance({0: tx_target})
        limits = {}
        for partition in range(8):
            stream = case.streams[rx_stream(partition)]
            target = case.tx_newest() + (100 if partition == 5 else 10)
            if target > stream.index:
                limits[rx_stream(partition)] = target
        case.advance(limits)
        case.step_round("partition 5 still ahead of LEAD 64, %d" % number)
    case.mark("recovery with LEAD 120")
    case.write(STATUS, 0xFFFFFFFF)
    case.write(LEAD, 120)
    for number in range(2):
        tx_target = case.streams[skewed].index - 100 + 200
        case.advance({0: tx_target})
        limits = {}
        for partition in range(8):
            stream = case.streams[rx_stream(partition)]
            target = case.tx_newest() + (100 if partition == 5 else 10)
            if target > stream.index:
                limits[rx_stream(partition)] = target
        case.advance(limits)
        case.step_round("LEAD 120 covers the skew, %d" % number)

    case.mark("continuous streams with the skew and LEAD 64: misses, rounds go on")
    base = max(stream.index for stream in case.streams) + 10
    limits = {0: base}
    for partition in range(8):
        limits[rx_stream(partition)] = base + (100 if partition == 5 else 0)
    case.advance(limits)
    case.write(LEAD, 64)
    case.write(STATUS, 0xFFFFFFFF)
    case.op(OP_LIMIT, ALL, FREE)
    case.write(CTRL, ENABLE_BIT)
    case.write(ROUNDS, 0)
    case.wait_core(8000)
    case.read(STATUS, 1 << 13, 0x0000FF00)
    case.write(CTRL, 0)
    case.poll(STATE, 1)
    case.op(OP_READ_RANGE, ROUNDS, 4, 1000)
    case.mark("continuous streams with LEAD 108, the minimum for a skew of 100: no misses")
    case.write(LEAD, 108)
    case.write(STATUS, 0xFFFFFFFF)
    case.write(ROUNDS, 0)
    case.write(CTRL, ENABLE_BIT)
    case.wait_core(8000)
    case.write(CTRL, 0)
    case.poll(STATE, 1)
    case.read(STATUS, 0, 0x0000FF00)
    case.op(OP_READ_RANGE, ROUNDS, 4, 1000)
    case.op(OP_STOP, ALL)
    case.finish()
    return case


# window error injection of the r5_delay run: (first address, count, mask, data bit that selects the word)
ECC_REGIONS = [
    (1000, 39, 0x1, None),
    (1100, 12, 0x1, 0),
    (1104, 12, 0x6, 1),
    (1200, 9, 0x20021, None),
]


def build_r5_delay():
    case = Case("r5_delay", 1010)
    case.flips = list(ECC_REGIONS)
    case.power_on(200, limit=0)
    case.check_flips()
    default_streams(case)

    case.mark("a round in the first cycles after reset: STEP before TX alignment, DELAY 2047")
    case.write(DELAY, 2047)
    case.op(OP_WRITE, CTRL, STEP_BIT, 0xF)
    case.wait_core(50)
    case.op(OP_RESTROBE, ALL, 1)
    case.restrobe_state(ALL, 1)
    case.wait_streams(ALL)
    case.poll(CTRL, 0, STEP_BIT)
    plan = case.plan_round(case.state, 0, [0] * 8)
    assert not plan.valid and plan.skip
    case.advance(plan.rx_limits)
    case.poll(STATE, 1)
    case.wait_core(200)
    case.apply_round(case.state, plan, False)
    case.expect_all(case.state)

    case.write(DELAY, 0)
    case.settle_streams(tx_gap=5)
    case.step_round("DELAY 0 early after reset", tx_extra=0)
    case.settle_streams()
    case.step_round("DELAY 0", tx_extra=2)

    case.write(DELAY, 2047)
    case.write(LEAD, 64)
    case.mark("DELAY 2047 with the fill count one short")
    case.advance({0: 1983})
    plan = case.step_round("fill 1983, age 1983: skipped", rx_extra=[0] * 8)
    assert plan.skip and not plan.valid
    case.advance({0: 1984})
    plan = case.step_round("fill 1984, age 1983: the oldest sample is read", rx_extra=[0] * 8)
    assert plan.valid and plan.target == 0
    case.settle_streams(tx_gap=400)
    case.write(LEAD, 4)
    plan = case.step_round("LEAD 4: age 2043 is read")
    assert plan.valid
    case.settle_streams(tx_gap=30)
    case.write(LEAD, 3)
    plan = case.step_round("LEAD 3: age 2044 is skipped")
    assert plan.skip and not plan.valid
    case.write(LEAD, 64)
    case.settle_streams()
    case.step_round("DELAY 2047, LEAD 64")
    window_errors(case)
    case.finish()
    return case


def window_errors(case):
    """Rounds that read the words that the memory model stores with flipped bits."""
    case.mark("window SECDED: single flips of every bit, selected single and double flips, triple flips")
    lead = 64
    case.write(LEAD, lead)
    addresses = sorted(set(start + offset for start, count, mask, select in case.flips for offset in range(count)))
    tx = case.streams[0]
    corrected = set()
    uncorrectable = set()
    outcomes = set()
    for number, address in enumerate(addresses):
        # the streams move on at least a few samples a round, so DELAY follows to keep the target
        case.settle_streams(tx_gap=1)
        newest = tx.index - 1
        age = (newest - address) % 2048
        if age < 100 or age > 1000:
            case.settle_streams(tx_gap=(address + 100 - newest) % 2048)
            newest = tx.index - 1
            age = (newest - address) % 2048
        case.write(DELAY, age + lead)

        # the single flips of every bit check the corrected data through the updates; the selected flips
        # check only the counts, so their rounds skip by EXCITE and run no update
        selected = any(start <= address < start + count and select is not None
                       for start, count, mask, select in case.flips)
        excite = 0xFFFFFFFF if selected else 0
        if case.state.config[EXCITE] != excite:
            case.write(EXCITE, excite)
        plan = case.step_round("window address %d" % address, rx_extra=[0] * 8,
                               chains=number % 10 == 9 or number == len(addresses) - 1)
        assert plan.valid and plan.target & 0x7FF == address
        if not selected:
            assert plan.corrected + plan.uncorrectable == 4, (address, plan.corrected, plan.uncorrectable)
        corrected.add(plan.corrected)
        uncorrectable.add(plan.uncorrectable)
        outcomes.add((plan.corrected, plan.uncorrectable))
    assert {1, 2, 3, 4} <= corrected and {1, 2, 3} <= uncorrectable, (corrected, uncorrectable)
    assert any(c and u for c, u in outcomes), outcomes

    case.mark("STATUS.ECC_UNCORR and the ECC counters clear")
    assert case.state.status & (1 << 2)
    case.write(STATUS, 1 << 2)
    case.write(ECC_CORR, 0)
    case.write(ECC_UNCORR, 0)
    case.expect_all(case.state, chains=False)


def build_r6_silence():
    case = Case("r6_silence", 1111)
    case.power_on(100)
    default_streams(case, rx_shift=6)
    gains = [(23000, 0), (-9000, 17000), (12000, 12000), (0, 0)]
    table = one_layer_table(66, gains, 1)
    case.tables[0] = table
    case.configure(TX, FIELD_TABLE, 1)
    delay = 50
    planted = (22, 1, (9000, 14000))
    beats = pim_rx_table(case, case.streams[0], delay, planted[0] % 4, planted[1], planted[2], 6, 91)
    case.set_table(rx_stream(planted[0] // 4), beats)
    case.write(DELAY, delay)
    case.write(LEAD, 64)
    case.write(EXCITE, 2000)
    case.advance({0: 200})
    case.settle_streams(tx_gap=1)
    silence = (1500, 2200)
    case.mark("TX chains silent from index %d to %d" % silence)
    case.configure(TX, FIELD_MUTE_MASK, 0xF)
    case.configure(TX, FIELD_MUTE_LOW, silence[0])
    case.configure(TX, FIELD_MUTE_HIGH, silence[1])
    skipped = 0
    rounds = 0
    while case.streams[0].index < 3200:
        plan = case.step_round("one layer, chain 3 muted, round %d" % rounds, chains=rounds % 4 == 3)
        skipped += 1 if plan.skip else 0
        rounds += 1
        case.settle_streams(tx_gap=case.random.randrange(120, 260))
    assert skipped >= 3, skipped
    case.expect_all(case.state)

    case.mark("continuous streams through a silence: rounds skipped, no P reload")
    case.configure(TX, FIELD_MUTE_LOW, 4000)
    case.configure(TX, FIELD_MUTE_HIGH, 5000)
    case.write(SKIPS, 0)
    case.op(OP_LIMIT, ALL, FREE)
    case.write(CTRL, ENABLE_BIT)
    case.wait_core(12000)
    case.write(CTRL, 0)
    case.poll(STATE, 1)
    case.op(OP_READ_RANGE, SKIPS, 1, 1000)
    case.read(REINITS, 0)
    case.read(STATUS, 0, 0x0000FF0C)
    case.op(OP_STOP, ALL)
    case.finish()
    return case


def build_r7_wrap():
    case = Case("r7_wrap", 1212)
    case.power_on(350)
    default_streams(case)
    case.write(DELAY, 100)
    case.advance({0: 300})
    case.settle_streams(tx_gap=1)
    case.step_round("before the recurring strobe")
    case.mark("strobe every 600 samples on TX and on partition 2's RX")
    case.configure(TX | stream_bit(rx_stream(2)), FIELD_RECUR, 600)
    case.settle_streams(tx_gap=700)
    case.step_round("strobe errors flagged, rounds go on")
    assert case.state.status & (1 << 1) and case.state.status & (1 << 18)
    case.write(STATUS, 0xFFFFFFFF)
    case.mark("stream to the index wrap")
    limits = {0: 65536 - 80}
    for partition in range(8):
        limits[rx_stream(partition)] = 65536 - 80 + 30
    case.op(OP_TIMEOUT, 200000)
    case.advance(limits)
    case.op(OP_TIMEOUT, 20000)
    case.write(LEAD, 64)
    crossed = []
    for number in range(6):
        plan = case.step_round("round %d near the wrap" % number)
        crossed.append((plan.newest, plan.index, plan.target))
        case.settle_streams(tx_gap=case.random.randrange(15, 30), rx_behind=case.random.randrange(10, 40))
    assert any(index < newest for newest, index, target in crossed), crossed
    assert any(newest < 100 for newest, index, target in crossed), crossed
    assert case.state.status & (1 << 1) and case.state.status & (1 << 18)
    case.finish()
    return case


BUILDERS = {
    "workload": build_workload,
    "normal": build_normal,
    "reset_core": build_reset_core,
    "reset_smp": build_reset_smp,
    "reset_cfg": build_reset_cfg,
    "reset_all": build_reset_all,
    "axil": build_axil,
    "mode_switch": build_mode_switch,
    "r4_lead": build_r4_lead,
    "r5_delay": build_r5_delay,
    "r6_silence": build_r6_silence,
    "r7_wrap": build_r7_wrap,
}


def write_case(case):
    folder = os.path.join(CASES, "top_" + case.name)
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        if name.endswith(".hex"):
            os.remove(os.path.join(folder, name))
    with open(os.path.join(folder, "script.hex"), "w") as handle:
        handle.write("// generated by tests/gen_top_cases.py\n")
        handle.write("\n".join(case.lines) + "\n")
    for stream, beats in case.tables.items():
        with open(os.path.join(folder, "stream%d.hex" % stream), "w") as handle:
            handle.write("\n".join(table_lines(beats)) + "\n")


def main(names):
    for name in names or list(BUILDERS):
        case = BUILDERS[name]()
        write_case(case)
        print("%s: %d script lines" % (name, sum(1 for line in case.lines if not line.startswith("//"))))
        if case.flips:
            print("  run with +test=%s %s" % (name, case.flip_plusargs()))


if __name__ == "__main__":
    main(sys.argv[1:])

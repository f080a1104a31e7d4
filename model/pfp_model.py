from dataclasses import dataclass, field

# Depth of release 1.3 and of the long-burst derivative: edges a pulse, bins a
# bank, records in the ring and cycles of the bank clear
RELEASE_DEPTH = 512
LONG_DEPTH = 1024
DEPTHS = (RELEASE_DEPTH, LONG_DEPTH)

BINS = RELEASE_DEPTH
MAX_EDGES = RELEASE_DEPTH
MAX_POSITION = 65535
TIME_BITS = 28
RECORD_START_MASK = (1 << 20) - 1
WIDTH_MAX = 4095
PERIOD_FIELD_MAX = (1 << 24) - 1
FRACTION_LIMIT = 255

# Clock ratio as integer ticks: one 100 MHz sample is 6 ticks, one 120 MHz
# core cycle is 5 ticks.
TICKS_PER_SAMPLE = 6
TICKS_PER_CYCLE = 5

# Assumed finish of a pulse: it holds the in-order queue for N + 40 core
# cycles after its gate closes (or after the pulse ahead of it finishes).
# Drop decisions in the generated cases must not depend on this value, and
# the case generator checks that over a range of drain times.
FINISH_DRAIN_CYCLES = 40

# Field widths that must hold exactly
SAMPLE_COUNT_BITS = 17
EDGE_COUNT_BITS = 17
ENV_SUM_BITS = 24
ENV_SQ_BITS = 32
RES_SUM_BITS = 32
RES_SQ_BITS = 32
PERIOD_BITS = 36
INTERCEPT_BITS = 38


# PARTS

@dataclass(frozen=True)
class Part:
    """What the depth changes at the ports and registers, and the widths it sets."""
    depth: int = RELEASE_DEPTH

    def __post_init__(self):
        assert self.depth in DEPTHS

    @property
    def chip_id(self):
        return 0x50465031 if self.depth == RELEASE_DEPTH else 0x5046504C

    def bank_address(self, bank, bin_index):
        assert 0 <= bank < len(Banks.NAMES) and 0 <= bin_index < self.depth
        return 0x1000 + bank * self.depth + bin_index

    @property
    def first_unmapped(self):
        return 0x1000 + len(Banks.NAMES) * self.depth

    @property
    def ring_bits(self):
        return self.depth.bit_length()

    @property
    def clear_cycles(self):
        return self.depth

    def sum_bits(self):
        """Widths of S0, S1, Sx, Sxx and D for pulses of up to `depth` edges."""
        n = self.depth
        t_max = (1 << TIME_BITS) - 1
        return {
            "S0": (n * t_max).bit_length(),
            "S1": (n * (n + 1) // 2 * t_max).bit_length(),
            "Sx": (n * (n - 1) // 2).bit_length(),
            "Sxx": ((n - 1) * n * (2 * n - 1) // 6).bit_length(),
            "D": (n * n * (n * n - 1) // 12).bit_length(),
        }


# CONFIGURATION

@dataclass(frozen=True)
class Config:
    thr_high: int = 0x80
    thr_low: int = 0x40
    min_width: int = 1
    pretrig: int = 0
    bin_width: int = 1
    run_pulses: int = 4096

    def __post_init__(self):
        assert 0 <= self.thr_high <= 255 and 0 <= self.thr_low <= 255
        assert 1 <= self.min_width <= 16
        assert 0 <= self.pretrig <= 15
        assert 1 <= self.bin_width <= 16
        assert 1 <= self.run_pulses <= 4096

    def thresh_word(self):
        return (self.thr_low << 8) | self.thr_high

    def shape_word(self):
        return ((self.bin_width - 1) << 8) | (self.pretrig << 4) | (self.min_width - 1)

    def run_pulses_word(self):
        return self.run_pulses


def sample_word(edge, time, env):
    return (edge << 20) | (time << 8) | env


def split_sample(word):
    return (word >> 20) & 1, (word >> 8) & 0xFFF, word & 0xFF


# REGRESSION AND SOLVE

@dataclass(frozen=True)
class Fit:
    period: int       # P, 2^-8 fine LSB per edge
    intercept: int    # B, 2^-8 fine LSB, signed
    length: int       # L, bit length of P
    reciprocal: int   # Rcp


def fit_edges(times, depth=RELEASE_DEPTH):
    n = len(times)
    assert 2 <= n <= depth
    bits = Part(depth).sum_bits()

    sum_t = 0
    sum_running = 0
    for t in times:
        assert 0 <= t < (1 << TIME_BITS)
        sum_t += t
        sum_running += sum_t
    assert sum_t < (1 << bits["S0"]) and sum_running < (1 << bits["S1"])

    sxy = n * sum_t - sum_running
    sx = n * (n - 1) // 2
    sxx = (n - 1) * n * (2 * n - 1) // 6
    denominator = n * sxx - sx * sx
    assert denominator == n * n * (n * n - 1) // 12
    assert sx < (1 << bits["Sx"]) and sxx < (1 << bits["Sxx"]) and denominator < (1 << bits["D"])

    num_a = n * sxy - sx * sum_t
    num_b = sxx * sum_t - sx * sxy
    assert num_a >= 0

    period = (num_a * 256) // denominator
    intercept = (num_b * 256) // denominator
    assert 256 <= period < (1 << PERIOD_BITS)
    assert -(1 << (INTERCEPT_BITS - 1)) <= intercept < (1 << (INTERCEPT_BITS - 1))

    length = period.bit_length()
    if length >= 24:
        mantissa = period >> (length - 24)
    else:
        mantissa = period << (24 - length)
    reciprocal = (1 << 47) // mantissa
    assert (1 << 23) < reciprocal <= (1 << 24)
    return Fit(period, intercept, length, reciprocal)


def residual_fraction(t, index, fit):
    predicted = fit.intercept + index * fit.period
    residual = t * 256 - predicted
    assert -(1 << 47) <= predicted < (1 << 47)
    assert -(1 << 47) <= residual < (1 << 47)

    limit = 1 << fit.length
    if residual < -limit or residual >= limit:
        return -FRACTION_LIMIT if residual < 0 else FRACTION_LIMIT

    scaled = (residual << (36 - fit.length)) >> 12
    assert -(1 << 24) <= scaled < (1 << 24)
    fraction = (scaled * fit.reciprocal + (1 << 37)) >> 38
    return max(-FRACTION_LIMIT, min(FRACTION_LIMIT, fraction))


def residual_fractions(times, fit):
    return [residual_fraction(t, i, fit) for i, t in enumerate(times)]


# PROFILE BANKS

class Banks:
    NAMES = ("env_sum", "env_sq", "count", "res_sum", "res_sq")

    def __init__(self, depth=RELEASE_DEPTH):
        self.depth = depth
        self.sample_count = [0] * depth
        self.edge_count = [0] * depth
        self.env_sum = [0] * depth
        self.env_sq = [0] * depth
        self.res_sum = [0] * depth
        self.res_sq = [0] * depth

    def add_sample(self, bin_index, env, edge):
        self.sample_count[bin_index] += 1
        self.edge_count[bin_index] += edge
        self.env_sum[bin_index] += env
        self.env_sq[bin_index] += env * env

    def add_residual(self, bin_index, fraction):
        self.res_sum[bin_index] += fraction
        self.res_sq[bin_index] += fraction * fraction

    def check_ranges(self):
        for n in range(self.depth):
            assert self.sample_count[n] < (1 << SAMPLE_COUNT_BITS)
            assert self.edge_count[n] < (1 << EDGE_COUNT_BITS)
            assert self.env_sum[n] < (1 << ENV_SUM_BITS)
            assert self.env_sq[n] < (1 << ENV_SQ_BITS)
            assert -(1 << (RES_SUM_BITS - 1)) <= self.res_sum[n] < (1 << (RES_SUM_BITS - 1))
            assert self.res_sq[n] < (1 << RES_SQ_BITS)

    def words(self):
        """All 5 x depth bank words, bank by bank in the order of NAMES."""
        self.check_ranges()
        env_sum = []
        count = []
        for n in range(self.depth):
            samples = self.sample_count[n]
            edges = self.edge_count[n]
            env_sum.append(((edges >> 16) << 25) | ((samples >> 16) << 24) | self.env_sum[n])
            count.append(((edges & 0xFFFF) << 16) | (samples & 0xFFFF))
        env_sq = list(self.env_sq)
        res_sum = [value & 0xFFFFFFFF for value in self.res_sum]
        res_sq = list(self.res_sq)
        return env_sum + env_sq + count + res_sum + res_sq


# PULSES AND RECORDS

@dataclass
class Pulse:
    start: int                       # s, sample number
    set_index: int = -1              # -1 when dropped
    dropped: bool = False
    end: int = -1                    # e, first sample below thr_low
    gate_open: int = -1
    tagged: bool = False
    peak: int = 0
    edge_samples: list = field(default_factory=list)
    edge_times: list = field(default_factory=list)
    fit: Fit = None
    fractions: list = field(default_factory=list)
    finish_tick: int = None
    ring_dropped: bool = False       # finished with the ring full

    @property
    def width(self):
        return self.end - self.start

    @property
    def edge_total(self):
        return len(self.edge_times)

    def record(self):
        width = min(self.width, WIDTH_MAX)
        if self.fit is None:
            period = 0
        else:
            period = min((self.fit.period + 8) >> 4, PERIOD_FIELD_MAX)
        return ((self.start & RECORD_START_MASK) << 44) | (width << 32) | (period << 8) | self.peak


class SetPool:
    """Two edge SRAM and sum sets, each busy from candidate open to finish."""

    def __init__(self):
        self.free_after = [-1, -1]   # tick after which the set is free, None while held
        self.last_used = 1

    def take(self, tick):
        free = [k for k in (0, 1) if self.free_after[k] is not None and self.free_after[k] < tick]
        if not free:
            return -1
        choice = free[0] if len(free) == 1 else 1 - self.last_used
        self.free_after[choice] = None
        self.last_used = choice
        return choice

    def release(self, set_index, tick):
        self.free_after[set_index] = tick


@dataclass
class Result:
    pulses: list          # every candidate that reached its gate, in order
    banks: Banks
    discarded: int

    @property
    def finished(self):
        return [p for p in self.pulses if not p.dropped]

    @property
    def records(self):
        return [p.record() for p in self.finished if not p.ring_dropped]

    @property
    def ring_dropped(self):
        return [p for p in self.finished if p.ring_dropped]

    @property
    def dropped(self):
        return [p for p in self.pulses if p.dropped]

    @property
    def tagged(self):
        return [p for p in self.pulses if p.tagged]


# DETECTOR AND STREAMS

IDLE, CANDIDATE, PULSE = range(3)


def run(samples, config, drain_cycles=FINISH_DRAIN_CYCLES, clip_at_dropped=True,
        discard_delay_cycles=0, depth=RELEASE_DEPTH, ring_held=False, count_unfitted=False):
    """Run the measurement on a list of (edge, time, env) samples.

    Samples before the list are taken as idle. The list must end idle so
    that every pulse closes inside it. clip_at_dropped chooses whether a
    dropped pulse that reached its gate also ends the next pulse's
    pre-trigger. drain_cycles and discard_delay_cycles move the times at
    which sets are freed, to show that drop decisions do not depend on them.
    depth is the part's depth (edges a pulse, bins, ring records). With
    ring_held the record port stays disabled, so the ring keeps the first
    depth records and every later finish drops its record.
    count_unfitted gives release 1.0's count bank, in which a tagged pulse with
    a single edge also adds that edge to edge_count. From release 1.1 on only a
    pulse with a fit adds its edges, so edge_count holds exactly the edges
    whose residuals are in res_sum and res_sq.
    """
    assert depth in DEPTHS
    banks = Banks(depth)
    pool = SetPool()
    pulses = []
    discarded = 0
    tagged_count = 0
    previous_end = None
    queue_tick = 0
    ring_count = 0

    state = IDLE
    pulse = None
    for x, (edge, time, env) in enumerate(samples):
        if state == IDLE:
            if env < config.thr_high:
                continue
            pulse = Pulse(start=x)
            pulse.set_index = pool.take(x * TICKS_PER_SAMPLE)
            pulse.dropped = pulse.set_index < 0
            state = CANDIDATE

        if env < config.thr_low:
            if state == CANDIDATE:
                discarded += 1
                if not pulse.dropped:
                    pool.release(pulse.set_index, x * TICKS_PER_SAMPLE
                                 + discard_delay_cycles * TICKS_PER_CYCLE)
            else:
                pulse.end = x
                pulses.append(pulse)
                queue_tick = close_pulse(pulse, samples, config, banks, pool,
                                         previous_end, queue_tick, drain_cycles, count_unfitted)
                if ring_held and not pulse.dropped:
                    pulse.ring_dropped = ring_count == depth
                    ring_count += not pulse.ring_dropped
                if clip_at_dropped or not pulse.dropped:
                    previous_end = x
            state = IDLE
            pulse = None
            continue

        pulse.peak = max(pulse.peak, env)
        position = x - pulse.start + config.pretrig
        if edge and pulse.edge_total < depth and position <= MAX_POSITION:
            pulse.edge_samples.append(x)
            pulse.edge_times.append(position * 4096 + time)

        if state == CANDIDATE and x - pulse.start + 1 == config.min_width:
            state = PULSE
            pulse.gate_open = x
            if not pulse.dropped and tagged_count < config.run_pulses:
                pulse.tagged = True
                tagged_count += 1

    assert state == IDLE, "stimulus must end with the envelope below thr_low"
    return Result(pulses, banks, discarded)


def close_pulse(pulse, samples, config, banks, pool, previous_end, queue_tick, drain_cycles,
                count_unfitted):
    if pulse.dropped:
        pulse.edge_samples = []
        pulse.edge_times = []
        return queue_tick

    if pulse.edge_total >= 2:
        pulse.fit = fit_edges(pulse.edge_times, banks.depth)
        pulse.fractions = residual_fractions(pulse.edge_times, pulse.fit)

    close_tick = pulse.end * TICKS_PER_SAMPLE
    queue_tick = max(close_tick, queue_tick) + (pulse.edge_total + drain_cycles) * TICKS_PER_CYCLE
    pulse.finish_tick = queue_tick
    pool.release(pulse.set_index, queue_tick)

    if pulse.tagged:
        stream_live(pulse, samples, config, banks, previous_end, count_unfitted)
        stream_residuals(pulse, config, banks)
    return queue_tick


def stream_live(pulse, samples, config, banks, previous_end, count_unfitted=False):
    # e_prev is 0 after reset, so the pre-trigger never reaches before sample 0
    origin = pulse.start - config.pretrig
    first = max(origin, 0 if previous_end is None else previous_end)
    counted = pulse.fit is not None or count_unfitted
    accepted = set(pulse.edge_samples) if counted else set()
    for x in range(first, pulse.end):
        _, _, env = samples[x]
        edge = 1 if x in accepted else 0
        bin_index = (x - origin) // config.bin_width
        if bin_index < banks.depth:
            banks.add_sample(bin_index, env, edge)


def stream_residuals(pulse, config, banks):
    if pulse.fit is None:
        return
    for t, fraction in zip(pulse.edge_times, pulse.fractions):
        bin_index = (t >> 12) // config.bin_width
        if bin_index < banks.depth:
            banks.add_residual(bin_index, fraction)

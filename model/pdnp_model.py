import bisect

NUM_CONDITIONS = 4
NUM_STATES = 8
WINDOW = 24
LATENCY = 22
RELEASE_SPAN = 11
RECORD_DELAY = 9

PM_BITS = 14
PM_MASK = (1 << PM_BITS) - 1
PM_HALF = 1 << (PM_BITS - 1)
REL_MAX = 31
HM_MAX = 1023

DEFAULT_LEVELS = (-24, 8, -8, 24)
DEFAULT_LMS_STEP = 0x668
RESET_SHADOW = (0, 0, 0, 0x8000)
FIELD_RANGES = ((-32768, 32767), (-32768, 32767), (-32768, 32767), (256, 65535))

COUNT_MAX = 16383
SUM_BITS = 21

CTRL_TAP = 1
CTRL_BIAS = 2
CTRL_IVAR = 4
CTRL_STATS = 8

ADDR_CTRL = 0x0001
ADDR_LMS_STEP = 0x0002
ADDR_STATUS = 0x0003
ADDR_COMMAND = 0x0004
ADDR_LEVEL = 0x0008
ADDR_MAP = 0x0010
ADDR_COEF = 0x0100
ADDR_STATMEM = 0x1000


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def phase(cycle):
    return (1 + cycle) % 4


def is_half_edge(cycle):
    return phase(cycle) % 2 == 0


# coefficient arithmetic

def log_variance(ivar):
    if ivar == 0:
        return 44
    q = ivar.bit_length() - 1
    f = ((ivar << 3) >> q) & 7
    return ((64 - 8 * q - f) * 11) >> 4


def active_set(shadow_set):
    p1, p2, bias, var = shadow_set
    ivar = var >> 8
    return (p1 >> 8, p2 >> 8, bias >> 8, ivar, log_variance(ivar))


def whitened(n0, n1, n2, p1, p2, beta):
    acc = p1 * n1 + p2 * n2
    e = 4 * n0 - (acc >> 4) - beta
    return clamp(e, -128, 127)


def scaled_square(d, ivar):
    return (d * d * ivar) >> 11


def hypothesis_metric(d, ivar, lv):
    return min(scaled_square(d, ivar) + lv, HM_MAX)


# modulo order of path metrics

def before(x, y):
    return ((x - y) & PM_MASK) >= PM_HALF


def first_best(values):
    for index, value in enumerate(values):
        if not any(before(other, value) for other in values):
            return index
    raise ValueError("no best value in a modulo set")


def metric_distance(x, y):
    return min(((x - y) & PM_MASK) >> 3, REL_MAX)


class Settings:
    def __init__(self, num_conditions=NUM_CONDITIONS):
        self.num_conditions = num_conditions
        self.levels = list(DEFAULT_LEVELS)
        self.cond_map = [h % num_conditions for h in range(16)]
        self.ctrl = 0
        self.lms_step = DEFAULT_LMS_STEP
        self.shadow = [list(RESET_SHADOW) for _ in range(num_conditions)]

    def mu(self):
        return (self.lms_step & 15, (self.lms_step >> 4) & 15, (self.lms_step >> 8) & 15)


class Record:
    def __init__(self, pair, bits, samples):
        self.pair = pair
        self.bits = bits
        self.samples = samples

    def bit(self, index):
        # index k relative to 2p: bits holds b[2p+1] down to b[2p-5]
        return self.bits[1 - index]

    def hypothesis(self, newest):
        return (8 * self.bit(newest - 3) + 4 * self.bit(newest - 2)
                + 2 * self.bit(newest - 1) + self.bit(newest))

    def sample(self, index):
        # samples holds y[2p-2] to y[2p+1]
        return self.samples[index + 2]


# soft-output trellis

class Trellis:
    def __init__(self):
        self.pm = [0] * NUM_STATES
        self.survivor = [[0] * WINDOW for _ in range(NUM_STATES)]
        self.reliability = [[REL_MAX] * WINDOW for _ in range(NUM_STATES)]
        self.steps = 0
        self.end_smaller = 0
        self.end_pairs = {}

    def step(self, hm_first, hm_second):
        pm = self.pm
        new_pm = [0] * NUM_STATES
        new_survivor = [None] * NUM_STATES
        new_reliability = [None] * NUM_STATES
        for state in range(NUM_STATES):
            top = state >> 2
            b0 = (state >> 1) & 1
            b1 = state & 1
            preds = [2 * j + top for j in range(4)]
            cands = [(pm[s] + hm_first[2 * s + b0] + hm_second[4 * (s & 3) + 2 * b0 + b1]) & PM_MASK
                     for s in preds]
            w = first_best(cands)
            new_pm[state] = cands[w]

            winner_bits = self.survivor[preds[w]]
            survivor = [b1, b0] + winner_bits[:WINDOW - 2]
            reliability = [REL_MAX, REL_MAX] + self.reliability[preds[w]][:WINDOW - 2]
            for j in range(4):
                if j == w:
                    continue
                delta = metric_distance(cands[j], cands[w])
                other_bits = self.survivor[preds[j]]
                other_rel = self.reliability[preds[j]]
                for q in range(WINDOW - 2):
                    t = delta if other_bits[q] != winner_bits[q] else delta + other_rel[q]
                    if t < reliability[q + 2]:
                        reliability[q + 2] = t
            new_survivor[state] = survivor
            new_reliability[state] = reliability
        self.pm = new_pm
        self.survivor = new_survivor
        self.reliability = new_reliability
        self.steps += 1

    def best(self):
        return first_best(self.pm)

    def soft_bit(self, position):
        best = self.best()
        hard = self.survivor[best][position]
        end = REL_MAX
        nearest = []
        for state in range(NUM_STATES):
            if self.survivor[state][position] != hard:
                distance = metric_distance(self.pm[state], self.pm[best])
                if distance < end:
                    end = distance
                    nearest = [state]
                elif distance == end:
                    nearest.append(state)
        magnitude = min(self.reliability[best][position], end)

        # tally of end terms that decide, by best state and a nearest competitor that stands alone
        if end < self.reliability[best][position]:
            self.end_smaller += 1
            if len(nearest) == 1:
                key = (best, nearest[0])
                self.end_pairs[key] = self.end_pairs.get(key, 0) + 1
        return hard, magnitude if hard else -magnitude

    def tentative_bits(self):
        best = self.survivor[self.best()]
        return best[4:11]


# statistics memories

class Statistics:
    def __init__(self):
        self.words = [[(0, 0, 0) for _ in range(64)] for _ in range(4)]

    def add(self, memory, address, nz):
        count, total, squares = self.words[memory][address]
        if count >= COUNT_MAX:
            return
        self.words[memory][address] = (count + 1, total + nz, squares + nz * nz)

    def packed(self, memory, address):
        count, total, squares = self.words[memory][address]
        return count | ((total & ((1 << SUM_BITS) - 1)) << 14) | (squares << 35)


def stats_entry(record, levels):
    address = 0
    for index in range(-5, 1):
        address = 2 * address + record.bit(index)
    pattern = 2 * record.bit(-1) + record.bit(0)
    return address, record.sample(0) - levels[pattern]


# lms engine

def rounded_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def lms_increments(record, shadow, settings):
    mu_tap, mu_bias, mu_ivar = settings.mu()
    levels = settings.levels
    writes = {}
    for newest in (0, 1):
        h = record.hypothesis(newest)
        n0 = record.sample(newest) - levels[h & 3]
        n1 = record.sample(newest - 1) - levels[(h >> 1) & 3]
        n2 = record.sample(newest - 2) - levels[h >> 2]
        condition = settings.cond_map[h]
        p1, p2, beta, ivar, _ = active_set(shadow[condition])
        d = whitened(n0, n1, n2, p1, p2, beta)
        m = scaled_square(d, ivar)
        step = (rounded_shift(d * n1, mu_tap), rounded_shift(d * n2, mu_tap), (d * 256) >> mu_bias,
                ((8 - min(m, 63)) * 256) >> mu_ivar)
        merged = writes.setdefault(condition, [0, 0, 0, 0])
        for field in range(4):
            merged[field] += step[field]
    return writes


def apply_lms_write(shadow, writes, ctrl):
    enabled = (ctrl & CTRL_TAP, ctrl & CTRL_TAP, ctrl & CTRL_BIAS, ctrl & CTRL_IVAR)
    saturated = 0
    for condition, increments in writes.items():
        fields = list(shadow[condition])
        for field in range(4):
            if enabled[field]:
                low, high = FIELD_RANGES[field]
                total = fields[field] + increments[field]
                fields[field] = clamp(total, low, high)
                saturated += fields[field] != total
        shadow[condition] = tuple(fields)
    return saturated


# detector front end

def unpack_pair(data):
    return signed(data, 6), signed(data >> 6, 6)


def hypothesis_metrics(samples, newest, levels, cond_map, taps, bias, ivars):
    y0, y1, y2 = samples[newest], samples[newest - 1], samples[newest - 2]
    metrics = []
    for h in range(16):
        c = cond_map[h]
        n0 = y0 - levels[h & 3]
        n1 = y1 - levels[(h >> 1) & 3]
        n2 = y2 - levels[h >> 2]
        d = whitened(n0, n1, n2, taps[c][0], taps[c][1], bias[c])
        metrics.append(hypothesis_metric(d, ivars[c][0], ivars[c][1]))
    return metrics


def release_steps(valid_cycles):
    steps = []
    for pair, cycle in enumerate(valid_cycles):
        later = bisect.bisect_right(valid_cycles, cycle + RELEASE_SPAN) - pair - 1
        steps.append((pair + later, later))
    return steps


def llr_word(valid, hard, llr):
    if not valid:
        return 0
    return (1 << 14) | (hard[1] << 13) | (hard[0] << 12) | ((llr[1] & 63) << 6) | (llr[0] & 63)


class Result:
    def __init__(self):
        self.out = []
        self.hard = []
        self.llr = []
        self.metrics = []
        self.records = {}
        self.lms_captures = 0
        self.lms_merged = 0
        self.saturations = 0
        self.end_smaller = 0
        self.end_pairs = {}
        self.shadow = None
        self.stats = None
        self.valid_cycles = []


# stream holds one (valid, smp_data) per model cycle, and cycle 0 has divider phase 1.
# ring_writes maps a clk_half edge to shadow writes (condition, field, value).
def simulate(settings, stream, stats=None, ring_writes=None):
    result = Result()
    cycles = len(stream)
    stats = stats if stats is not None else Statistics()
    shadow = [tuple(fields) for fields in settings.shadow]
    trellis = Trellis()

    valid_cycles = [cycle for cycle, (valid, _) in enumerate(stream) if valid]
    releases = release_steps(valid_cycles)
    due = {}
    for pair, (step, depth) in enumerate(releases):
        due.setdefault(step, []).append((pair, depth))

    # samples from before the first pair after reset are 0, in the detector as in the records
    samples = [0, 0]
    out = [0] * (cycles + LATENCY)
    result.hard = [None] * len(valid_cycles)
    result.llr = [None] * len(valid_cycles)
    history = {}
    pending = {}
    records = result.records

    for cycle in range(cycles + LATENCY + RECORD_DELAY):
        # shadow write of stage 3
        if cycle in pending:
            result.saturations += apply_lms_write(shadow, pending.pop(cycle), settings.ctrl)

        # a ring or loader write to the same field wins over the lms write
        for condition, field, value in (ring_writes or {}).get(cycle, []):
            fields = list(shadow[condition])
            fields[field] = value
            shadow[condition] = tuple(fields)

        history[cycle] = [active_set(fields) for fields in shadow]
        history.pop(cycle - 3, None)

        # pair sampled at cycle - 2: taps as after a+1, bias as after a+2, ivar as after a+3
        sampled = cycle - 2
        if 0 <= sampled < cycles and stream[sampled][0]:
            samples.extend(unpack_pair(stream[sampled][1]))
            taps = [(c[0], c[1]) for c in history[sampled]]
            bias = [c[2] for c in history[sampled + 1]]
            ivars = [(c[3], c[4]) for c in history[sampled + 2]]
            newest = len(samples) - 2
            hm_first = hypothesis_metrics(samples, newest, settings.levels, settings.cond_map,
                                          taps, bias, ivars)
            hm_second = hypothesis_metrics(samples, newest + 1, settings.levels, settings.cond_map,
                                           taps, bias, ivars)
            trellis.step(hm_first, hm_second)
            result.metrics.append((hm_first, hm_second))

            t = trellis.steps - 1
            if t >= 2:
                p = t - 2
                record = Record(p, trellis.tentative_bits(), samples[2 * p:2 * p + 4])
                edge = sampled + RECORD_DELAY
                records[edge] = record
                if settings.ctrl & CTRL_STATS:
                    address, nz = stats_entry(record, settings.levels)
                    stats.add(phase(edge), address, nz)

            for released, depth in due.pop(t, []):
                first = trellis.soft_bit(2 * depth + 1)
                second = trellis.soft_bit(2 * depth)
                hard = (first[0], second[0])
                llr = (first[1], second[1])
                result.hard[released] = hard
                result.llr[released] = llr
                out[valid_cycles[released] + LATENCY] = llr_word(True, hard, llr)

        # lms capture and stages 1 and 2
        if is_half_edge(cycle):
            record = records.get(cycle - 1) or records.get(cycle - 2)
            if record is not None:
                writes = lms_increments(record, shadow, settings)
                result.lms_captures += 1
                result.lms_merged += len(writes) == 1
                pending[cycle + 6] = writes

    result.out = out[:cycles]
    result.end_smaller = trellis.end_smaller
    result.end_pairs = trellis.end_pairs
    result.shadow = [tuple(fields) for fields in shadow]
    result.stats = stats
    result.valid_cycles = valid_cycles
    return result

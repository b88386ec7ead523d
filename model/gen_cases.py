import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pdnp_model as model

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TAIL = 32


# channel

# noise is kept in 1/16 sample units and drawn from random() alone, because only that method
# is promised to repeat across Python versions
class Channel:
    def __init__(self, seed, white, jitter, rise_shift, levels=model.DEFAULT_LEVELS):
        self.rng = random.Random(seed)
        self.white = white
        self.jitter = jitter
        self.rise_shift = rise_shift
        self.levels = levels
        self.last_bit = 0
        self.last_jitter = 0

    def normal(self, sigma16):
        total = sum(int(self.rng.random() * 4096) for _ in range(12))
        return ((total - 24570) * sigma16) // 4096

    def sample(self, bit):
        level = self.levels[2 * self.last_bit + bit]
        value = 16 * level + self.normal(self.white)
        jitter = 0
        if bit != self.last_bit:
            jitter = self.normal(self.jitter)
            if bit:
                value += self.rise_shift
        value += jitter + self.last_jitter // 2
        self.last_bit = bit
        self.last_jitter = jitter
        return model.clamp((value + 8) >> 4, -32, 31)


def random_bits(rng, count):
    return [1 if rng.random() < 0.5 else 0 for _ in range(count)]


def pair_word(first, second):
    return (first & 63) | ((second & 63) << 6)


# invalid cycles carry random data when rng is given
def build_stream(channel, bits, valid, rng=None):
    stream = []
    index = 0
    for flag in valid:
        if flag:
            first = channel.sample(bits[index])
            second = channel.sample(bits[index + 1])
            stream.append((1, pair_word(first, second)))
            index += 2
        else:
            stream.append((0, int(rng.random() * 4096) if rng else 0))
    assert index == len(bits)
    return stream + [(0, 0)] * TAIL


# ring operations

def config_ops(settings):
    ops = [(2, model.ADDR_COMMAND, 1), (2, model.ADDR_LMS_STEP, settings.lms_step)]
    ops += [(2, model.ADDR_LEVEL + p, settings.levels[p] & 63) for p in range(4)]
    ops += [(2, model.ADDR_MAP + h, settings.cond_map[h]) for h in range(16)]
    for condition, fields in enumerate(settings.shadow):
        if tuple(fields) != model.RESET_SHADOW:
            ops += [(2, model.ADDR_COEF + 4 * condition + f, fields[f] & 0xFFFF) for f in range(4)]

    # the clear has finished long before this read, after twenty ring writes
    ops.append((1, model.ADDR_STATUS, 0))
    ops.append((2, model.ADDR_CTRL, settings.ctrl))
    return ops


def check_ops(settings, result, words):
    ops = [(2, model.ADDR_CTRL, settings.ctrl & 7)]
    for condition, fields in enumerate(result.shadow):
        ops += [(1, model.ADDR_COEF + 4 * condition + f, fields[f] & 0xFFFF) for f in range(4)]
    for memory, address in words:
        value = result.stats.packed(memory, address)
        for half in range(2):
            ops.append((1, model.ADDR_STATMEM + 128 * memory + 2 * address + half,
                        (value >> (32 * half)) & 0xFFFFFFFF))
    return ops


def touched_words(stats):
    return [(m, a) for m in range(4) for a in range(64) if stats.words[m][a][0]]


# files

def write_hex(path, lines, digits):
    with open(path, "w", newline="\n") as handle:
        handle.write("%0*x\n" % (digits, len(lines)))
        for value in lines:
            handle.write("%0*x\n" % (digits, value))


def write_case(folder, name, settings, stream, result, words):
    ops_cfg = config_ops(settings)
    ops_chk = check_ops(settings, result, words)
    pack = [(op << 48) | (address << 32) | data for op, address, data in ops_cfg]
    write_hex(os.path.join(folder, name + "_cfg.hex"), pack, 13)
    write_hex(os.path.join(folder, name + "_in.hex"), [(valid << 12) | data for valid, data in stream], 4)
    write_hex(os.path.join(folder, name + "_out.hex"), result.out, 4)
    pack = [(op << 48) | (address << 32) | data for op, address, data in ops_chk]
    write_hex(os.path.join(folder, name + "_chk.hex"), pack, 13)
    return len(ops_cfg), len(ops_chk)


# figures

def bit_errors(result, bits):
    errors = 0
    for pair, hard in enumerate(result.hard):
        errors += (hard[0] != bits[2 * pair]) + (hard[1] != bits[2 * pair + 1])
    return errors


def shadow_text(fields):
    return "P1 %6d P2 %6d B %6d V %5d" % tuple(fields)


def report(name, settings, stream, bits, result, cfg_count, chk_count):
    pairs = len(result.valid_cycles)
    errors = bit_errors(result, bits)
    magnitudes = [abs(v) for llr in result.llr for v in llr]
    print("%s: %d cycles, %d pairs, cfg %d ops, chk %d ops" % (name, len(stream), pairs, cfg_count, chk_count))
    print("  bit errors %d of %d (%.2e), mean |llr| %.1f, llr 0 on %d bits"
          % (errors, 2 * pairs, errors / (2 * pairs), sum(magnitudes) / len(magnitudes), magnitudes.count(0)))
    print("  |llr| below 16 on %d bits, below 31 on %d, end term smaller than the reliability on %d"
          % (sum(m < 16 for m in magnitudes), sum(m < 31 for m in magnitudes), result.end_smaller))
    print("  deciding end terms by best and nearest competing state: %d of 56 pairs"
          % len(result.end_pairs))
    print("  records %d, lms captures %d (%d merged), saturated field writes %d"
          % (len(result.records), result.lms_captures, result.lms_merged, result.saturations))
    counted = sum(w[0] for memory in result.stats.words for w in memory)
    print("  statistics: %d samples counted in %d words" % (counted, len(touched_words(result.stats))))
    if settings.ctrl & 7:
        for condition in range(settings.num_conditions):
            print("  condition %d: %s -> %s" % (condition, shadow_text(settings.shadow[condition]),
                                                 shadow_text(result.shadow[condition])))


def check_output_range(stream, result):
    last = result.valid_cycles[-1]
    assert last + model.LATENCY < len(stream), "stream tail too short for the last pair"
    assert sum(1 for word in result.out if word) == len(result.valid_cycles)


def run_case(folder, name, settings, stream, bits, words_of):
    result = model.simulate(settings, stream)
    check_output_range(stream, result)
    words = words_of(result.stats)
    cfg_count, chk_count = write_case(folder, name, settings, stream, result, words)
    report(name, settings, stream, bits, result, cfg_count, chk_count)
    return result


# runs

def workload(folder):
    rng = random.Random(101)
    pairs = 4000
    bits = random_bits(rng, 2 * pairs)
    channel = Channel(102, white=56, jitter=96, rise_shift=20)
    stream = build_stream(channel, bits, [1] * pairs)
    settings = model.Settings()
    settings.ctrl = 0xF
    result = run_case(folder, "workload", settings, stream, bits, touched_words)

    first = result.valid_cycles[0] + model.LATENCY
    last = result.valid_cycles[-1] + model.LATENCY
    print("  expected bench figures: llr_bits_per_cycle %.3f over cycles %d to %d, sample_to_llr_cycles %d"
          % (2 * pairs / (last - first + 1), first, last, model.LATENCY))


def gap_pattern(rng, pairs, sector_ends):
    valid = []
    sent = 0
    ends = [pairs * (k + 1) // (sector_ends + 1) for k in range(sector_ends)]
    while sent < pairs:
        burst = min(1 + int(rng.random() * 24), pairs - sent)
        if rng.random() < 0.25:
            burst = 1
        valid += [1] * burst
        sent += burst
        if ends and sent >= ends[0]:
            ends.pop(0)
            valid += [0] * (40 + int(rng.random() * 20))
        elif sent < pairs:
            valid += [0] * (1 + int(rng.random() * 15))
    return valid


def gaps(folder):
    rng = random.Random(201)
    pairs = 1500
    bits = random_bits(rng, 2 * pairs)
    valid = gap_pattern(rng, pairs, 2)
    channel = Channel(202, white=72, jitter=128, rise_shift=20)
    stream = build_stream(channel, bits, valid, rng)
    settings = model.Settings()
    settings.ctrl = 0xF
    run_case(folder, "gaps", settings, stream, bits, touched_words)


def short_bursts(rng, pairs):
    valid = []
    sent = 0
    while sent < pairs:
        draw = rng.random()
        if draw < 0.4:
            burst = 1
        elif draw < 0.95:
            burst = 2 + int(rng.random() * 3)
        else:
            burst = 12 + int(rng.random() * 20)
        burst = min(burst, pairs - sent)
        valid += [1] * burst
        sent += burst
        if sent < pairs:
            valid += [0] * (1 + int(rng.random() * 18))
    return valid


# small fixed ivar keeps the metric gaps within the llr range, and short bursts release many pairs before their
# window fills, so the end term often decides
# the random map and ivar let every pair of best and nearest competing state decide some end term over both runs,
# and each run leaves other lms fields off, so that a swap of the enables shows
LOW_SNR_RUNS = (("lowsnr", 511, 906, 0xB), ("lowivar", 501, 907, 0xA))


def low_snr(folder, name, seed, coef_seed, ctrl):
    rng = random.Random(seed)
    pairs = 1800
    bits = random_bits(rng, 2 * pairs)
    valid = short_bursts(rng, pairs)
    channel = Channel(seed + 1, white=88, jitter=128, rise_shift=20)
    stream = build_stream(channel, bits, valid, rng)

    settings = model.Settings()
    settings.ctrl = ctrl
    coef_rng = random.Random(coef_seed)
    settings.shadow = [[0, 0, 0, int(coef_rng.random() * 0x3000)] for _ in range(settings.num_conditions)]
    settings.cond_map = [int(coef_rng.random() * settings.num_conditions) for _ in range(16)]
    return run_case(folder, name, settings, stream, bits, touched_words)


def samecond(folder):
    rng = random.Random(301)
    pairs = 2000
    bits = random_bits(rng, 2 * pairs)
    valid = []
    sent = 0
    while sent < pairs:
        burst = min(1 + int(rng.random() * 60), pairs - sent)
        valid += [1] * burst
        sent += burst
        if sent < pairs:
            valid += [0] * (1 + int(rng.random() * 4))
    channel = Channel(302, white=24, jitter=128, rise_shift=20)
    stream = build_stream(channel, bits, valid, rng)

    settings = model.Settings()
    settings.ctrl = 0x7
    settings.lms_step = 0x545
    settings.cond_map = [0, 0, 0, 0, 0, 1, 0, 2, 0, 3, 0, 1, 2, 0, 3, 3]

    # low white noise drives V of condition 3 (pattern 1111) into its upper limit, P1 of condition 1
    # starts near its upper limit and P2 of condition 2 at its lower one, and conditions 1 and 2 start
    # at ivar 0 and 1
    settings.shadow = [
        [0x0C7F, -0x0481, 0x0300, 0x6000],
        [0x7FF0, -0x0400, 0, 0x0000],
        [0, -0x8000, 0x0200, 0x0180],
        [-0x0800, 0, -0x0380, 0xFF00],
    ]
    words = [(m, a) for m in range(4) for a in (0, 21, 42, 63)]
    run_case(folder, "samecond", settings, stream, bits, lambda memories: words)


def stats(folder):
    rng = random.Random(401)
    segments = [("random", 150), ("zeros", 300), ("random", 60), ("ones", 300), ("random", 60),
                ("0011", 400), ("random", 60), ("zeros", 41), ("0011", 37), ("ones", 90)]
    bits = []
    valid = []
    for kind, pairs in segments:
        if kind == "random":
            bits += random_bits(rng, 2 * pairs)
        elif kind == "zeros":
            bits += [0] * (2 * pairs)
        elif kind == "ones":
            bits += [1] * (2 * pairs)
        else:
            bits += [0, 0, 1, 1] * (pairs // 2) + [0, 0] * (pairs % 2)
        valid += [1] * pairs + [0] * (1 + int(rng.random() * 7))
    channel = Channel(402, white=16, jitter=24, rise_shift=0)
    stream = build_stream(channel, bits, valid, rng)
    settings = model.Settings()
    settings.ctrl = 0x8
    all_words = [(m, a) for m in range(4) for a in range(64)]
    run_case(folder, "stats", settings, stream, bits, lambda memories: all_words)


README = """Generated test cases
====================

Every file in this folder is generated by ``python3 model/gen_cases.py`` from the reference model and fixed seeds,
and must not be edited by hand. Run the script again after a change of the model or of a run, and commit the
regenerated files with it. Regeneration is repeatable byte for byte.

Each run ``NAME`` has four files: the ring operations before the stream (``NAME_cfg.hex``), one input line per clk_sym
cycle (``NAME_in.hex``), the expected LLR port per cycle (``NAME_out.hex``) and the ring operations after the stream
(``NAME_chk.hex``). The first line of each file is the number of entries that follow.
"""


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(REPO, "tests", "cases")
    os.makedirs(folder, exist_ok=True)
    workload(folder)
    gaps(folder)
    pairs = set()
    for run in LOW_SNR_RUNS:
        pairs |= set(low_snr(folder, *run).end_pairs)
    print("low snr runs: deciding end terms for %d of 56 pairs of best and nearest competing state" % len(pairs))
    samecond(folder)
    stats(folder)
    with open(os.path.join(folder, "README.rst"), "w", newline="\n") as handle:
        handle.write(README)


if __name__ == "__main__":
    main()

import contextlib
import filecmp
import io
import os
import random
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import pdnp_model as model
import gen_cases as cases


def noisy_stream(seed, valid, white=56, jitter=96):
    rng = random.Random(seed)
    bits = cases.random_bits(rng, 2 * sum(valid))
    channel = cases.Channel(seed + 1, white=white, jitter=jitter, rise_shift=20)
    return cases.build_stream(channel, bits, valid, rng), bits


def random_valid(seed, pairs, longest_gap=15):
    rng = random.Random(seed)
    valid = []
    while sum(valid) < pairs:
        valid.append(1)
        if rng.random() < 0.3:
            valid += [0] * (1 + int(rng.random() * longest_gap))
    return valid


# arithmetic

def test_log_variance():
    assert model.log_variance(1) == 44
    assert model.log_variance(128) == 5
    assert model.log_variance(255) == 0
    assert model.log_variance(0) == 44
    assert model.log_variance(5) == 31
    values = [model.log_variance(ivar) for ivar in range(1, 256)]
    assert all(a >= b for a, b in zip(values, values[1:]))


def test_modulo_order():
    assert model.before(16383, 0)
    assert not model.before(0, 16383)
    assert not model.before(7, 7)
    assert model.first_best([16380, 5, 16383, 2]) == 0
    assert model.first_best([7, 7, 9]) == 0
    assert model.first_best([3, 16383]) == 1
    assert model.metric_distance(2, 16383) == 0
    assert model.metric_distance(300, 16380) == 31


def test_path_metric_spread():
    widest = [0]
    step = model.Trellis.step

    def measured(trellis, hm_first, hm_second):
        step(trellis, hm_first, hm_second)
        best = trellis.pm[trellis.best()]
        widest[0] = max(widest[0], max((pm - best) & model.PM_MASK for pm in trellis.pm))

    model.Trellis.step = measured
    try:
        stream, _ = noisy_stream(11, [1] * 1500, white=96, jitter=160)
        model.simulate(model.Settings(), stream)
    finally:
        model.Trellis.step = step
    assert 0 < widest[0] < 2 * 2046, widest[0]


# detection

def test_latency_and_valid_pattern():
    valid = random_valid(21, 400)
    stream, _ = noisy_stream(22, valid)
    result = model.simulate(model.Settings(), stream)
    assert result.out[:model.LATENCY] == [0] * model.LATENCY
    for cycle, word in enumerate(result.out):
        source = cycle - model.LATENCY
        expected = source >= 0 and stream[source][0] == 1
        assert bool(word >> 14 & 1) == expected, cycle
        assert word >> 15 == 0
        if not expected:
            assert word == 0


def test_high_snr_signs():
    valid = random_valid(31, 300)
    stream, bits = noisy_stream(32, valid, white=0, jitter=0)
    result = model.simulate(model.Settings(), stream)
    for pair, (hard, llr) in enumerate(zip(result.hard, result.llr)):
        for k in range(2):
            assert hard[k] == bits[2 * pair + k], pair
            assert llr[k] != 0 and (llr[k] > 0) == (hard[k] == 1), pair


def test_moderate_snr_decisions():
    stream, bits = noisy_stream(41, [1] * 1000)
    settings = model.Settings()
    settings.ctrl = 0x7
    result = model.simulate(settings, stream)
    errors = sum(h != b for pair in range(1000) for h, b in zip(result.hard[pair], bits[2 * pair:2 * pair + 2]))
    assert errors < 40, errors
    wrong = [abs(l) for pair in range(1000) for h, l, b in zip(result.hard[pair], result.llr[pair],
                                                                 bits[2 * pair:2 * pair + 2]) if h != b]
    assert sum(wrong) < 16 * max(len(wrong), 1), wrong


def test_end_term_limits_short_window():
    valid = []
    for _ in range(200):
        valid += [1] + [0] * 12
    stream, bits = noisy_stream(51, valid, white=80, jitter=144)
    result = model.simulate(model.Settings(), stream)
    magnitudes = [abs(v) for llr in result.llr for v in llr]
    assert sum(m < 31 for m in magnitudes) > 20
    assert sum(h == b for pair, hard in enumerate(result.hard)
               for h, b in zip(hard, bits[2 * pair:2 * pair + 2])) > 0.9 * len(bits)


def test_end_term_newest_bits():
    rng = random.Random(61)
    trellis = model.Trellis()
    for _ in range(40):
        trellis.step([int(rng.random() * 400) for _ in range(16)], [int(rng.random() * 400) for _ in range(16)])
        best = trellis.best()
        for position in (0, 1):
            bit = (best >> position) & 1
            competing = [model.metric_distance(trellis.pm[s], trellis.pm[best])
                         for s in range(8) if (s >> position) & 1 != bit]
            hard, llr = trellis.soft_bit(position)
            assert hard == bit
            assert abs(llr) == min(competing + [31])


def test_end_term_pairs():
    pairs = set()
    with tempfile.TemporaryDirectory() as folder, contextlib.redirect_stdout(io.StringIO()):
        for run in cases.LOW_SNR_RUNS:
            pairs |= set(cases.low_snr(folder, *run).end_pairs)
    missing = [(best, other) for best in range(8) for other in range(8) if best != other and (best, other) not in pairs]
    assert not missing, missing


def test_release_depth():
    steps = model.release_steps(list(range(30)))
    assert [depth for _, depth in steps] == [11] * 19 + list(range(10, -1, -1))
    assert all(step == pair + depth for pair, (step, depth) in enumerate(steps))
    steps = model.release_steps([0, 5, 11, 12, 30])
    assert [depth for _, depth in steps] == [2, 2, 1, 0, 0]


# adaptation

def test_records_and_capture():
    captured = []
    increments = model.lms_increments

    def logged(record, shadow, settings):
        captured.append(record.pair)
        return increments(record, shadow, settings)

    model.lms_increments = logged
    try:
        stream, _ = noisy_stream(71, [1] * 40)
        settings = model.Settings()
        settings.ctrl = 0x7
        result = model.simulate(settings, stream)
    finally:
        model.lms_increments = increments
    assert sorted(r.pair for r in result.records.values()) == list(range(38))
    assert sorted(result.records) == [p + 11 for p in range(38)]
    assert captured == list(range(1, 38, 2)), captured


def test_merge_rounding_and_saturation():
    record = model.Record(0, [0] * 7, [-24, -24, -20, -28])
    settings = model.Settings()
    writes = model.lms_increments(record, [model.RESET_SHADOW] * 8, settings)
    assert writes == {0: [0, 0, 0, -64]}, writes

    shadow = [(-32768, 5, 7, 300)]
    saturated = model.apply_lms_write(shadow, {0: [-1, 0, 0, -64]}, 0x7)
    assert shadow == [(-32768, 5, 7, 256)] and saturated == 2
    shadow = [(100, 5, 7, 300)]
    model.apply_lms_write(shadow, {0: [-1, 3, 9, -64]}, model.CTRL_TAP)
    assert shadow == [(99, 8, 7, 300)]


def test_coefficient_timing():
    stream, _ = noisy_stream(81, [1] * 60)
    settings = model.Settings()
    base = model.simulate(settings, stream).metrics
    write_edge = 31
    for field, first_pair in ((0, write_edge), (2, write_edge - 1), (3, write_edge - 2)):
        value = 0x4000 if field < 3 else 0x0100
        writes = {write_edge: [(c, field, value) for c in range(settings.num_conditions)]}
        metrics = model.simulate(settings, stream, ring_writes=writes).metrics
        changed = [pair for pair in range(60) if metrics[pair] != base[pair]]
        assert changed and changed[0] == first_pair, (field, changed[:3])


def test_statistics():
    stats = model.Statistics()
    stats.words[2][5] = (model.COUNT_MAX, -100, 900)
    stats.add(2, 5, 7)
    assert stats.words[2][5] == (model.COUNT_MAX, -100, 900)
    stats.words[1][0] = (2, -12, 80)
    stats.add(1, 0, 7)
    assert stats.packed(1, 0) == 3 | (((-5) & 0x1FFFFF) << 14) | (129 << 35)

    valid = random_valid(91, 200, longest_gap=5)
    stream, _ = noisy_stream(92, valid, white=16, jitter=24)
    settings = model.Settings()
    settings.ctrl = model.CTRL_STATS
    result = model.simulate(settings, stream)
    counts = [sum(w[0] for w in memory) for memory in result.stats.words]
    expected = [0] * 4
    for step in range(2, 200):
        expected[(1 + result.valid_cycles[step] + 9) % 4] += 1
    assert counts == expected, (counts, expected)


# generated cases

def test_cases_current():
    committed = os.path.join(os.path.dirname(HERE), "tests", "cases")
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), folder], check=True,
                       stdout=subprocess.DEVNULL)
        names = sorted(os.listdir(folder))
        _, mismatch, errors = filecmp.cmpfiles(folder, committed, names, shallow=False)
    assert len(names) == 25 and not mismatch and not errors, mismatch + errors


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("pass  " + name)
        except Exception as error:
            failed += 1
            print("FAIL  %s: %s %s" % (name, type(error).__name__, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

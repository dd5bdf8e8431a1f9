"""Self-test of the reference model (pytest, or run as a script)."""

import random
import sys

import numpy as np

import gen_cases as cases
import ppc_model as model

AGREEMENT_MIN = 0.97


def float_called_states(sensor, samples):
    """Called state per frame from a floating-point forward-backward in natural log units."""
    p, init = cases.transition_probabilities()
    log_trans = np.log(np.array(p))
    log_init = np.log(np.array(init))
    x = np.array(samples, dtype=float)
    mu = np.array(sensor.mu, dtype=float)
    sigma = np.array(sensor.sigma, dtype=float)
    z = (x[:, None, :] - mu[None, :, :]) / sigma[None, :, :]
    log_emission = -0.5 * (z ** 2).sum(axis=2) - np.log(sigma).sum(axis=1)[None, :]
    frames = len(samples)

    alpha = np.zeros((frames, model.STATES))
    previous = log_init
    for t in range(frames):
        alpha[t] = np.logaddexp.reduce(previous[:, None] + log_trans, axis=0) + log_emission[t]
        previous = alpha[t] - alpha[t].max()

    beta = np.zeros((frames, model.STATES))
    for t in range(frames - 1, 0, -1):
        terms = log_trans + (log_emission[t] + beta[t])[None, :]
        beta[t - 1] = np.logaddexp.reduce(terms, axis=1)
        beta[t - 1] -= beta[t - 1].max()

    return list(np.argmax(alpha + beta, axis=1))


def model_called_states(config, header, samples):
    beats = model.encode_frames(samples)
    called = model.call_frames(config, model.chunk_emissions(header, beats))
    states = [0] * model.FRAMES
    for t, state, _ in called:
        states[t] = state
    return states


def agreement(seed, noise):
    rng = random.Random(seed)
    sensor = cases.vary(cases.NOMINAL, rng, noise=noise)
    states = cases.state_sequence(rng, gap_mean=6)
    samples = cases.samples_for(rng, sensor, states)
    config = cases.make_config(conf_min=0, width_min=1)
    header = cases.make_header(sensor, well=1, start=0)
    fixed = model_called_states(config, header, samples)
    floating = float_called_states(sensor, samples)
    return sum(a == b for a, b in zip(fixed, floating)) / model.FRAMES


# Hand-worked values

def test_tables():
    assert model.CORRECTION[0] == 11
    assert model.CORRECTION[10] == 7
    assert model.CORRECTION[55] == 1
    assert model.CORRECTION[56:] == [0] * 8
    assert model.CONFIDENCE[0] == 255
    assert model.CONFIDENCE[16] == 94
    assert model.CONFIDENCE[26] == 50
    assert len(model.CONFIDENCE) == 27


def test_lse():
    assert model.lse2(0, 0) == 11
    assert model.lse2(10, 0) == 17
    assert model.lse2(-5, 200) == 200
    # (0 (+) 0) = 11, (11 (+) 11) = 22, 22 + T[22] = 26, against 16 ln 5 = 25.75
    assert model.lse5([0] * 5) == 26


def test_step():
    zero = [[0] * 5 for _ in range(5)]
    assert model.step([0] * 5, zero) == [26] * 5
    assert model.step([100] * 5, zero) == [26] * 5
    assert model.step([2047] * 5, [[2047] * 5] * 5) == [2047] * 5
    assert model.step([0, -2048, -2048, -2048, -2048], zero) == [0] * 5


def test_largest_gap():
    # Five equal sums give Z = s + 26, the largest gap the table serves
    assert model.posterior([100] * 5, [-40] * 5) == (0, 50, 26)
    assert model.posterior([0, 0, 0, 0, 2047], [0] * 5) == (4, 255, 0)
    rng = random.Random(19)
    for _ in range(2000):
        a = [rng.randint(-2048, 2047) for _ in range(5)]
        base = rng.randint(-2048, 2047)
        b = [base + rng.randint(-12, 12) for _ in range(5)]
        assert 0 <= model.posterior(a, b)[2] <= model.GAP_MAX


def test_vector_word():
    values = [0, -1, -2048, 2047, -37]
    word = model.pack_vector(values)
    assert word == 0xFDB7FF800FFF000
    assert model.unpack_vector(word) == values


def test_emission():
    header = cases.make_header(cases.NOMINAL, well=0, start=0)
    e = model.emission(header, header.mu0[3], header.mu1[3])
    assert e[3] == 0
    assert all(-2048 <= x <= 0 for x in e)
    clipped = model.emission(header, 4095, 4095)
    assert clipped.count(0) == 1
    assert sorted(clipped)[:4] == [-2048] * 4


def test_dye256():
    rng = random.Random(7)
    config = cases.make_config(conf_min=128, width_min=2)
    header = cases.make_header(cases.NOMINAL, well=0x1ABCDE, start=65500)
    samples = cases.samples_for(rng, cases.NOMINAL, [3] * model.FRAMES)
    records = model.call_chunk(config, header, model.encode_frames(samples))
    assert len(records) == 1
    assert (records[0] >> 16) & 0xFF == 255
    fields = model.unpack_record(records[0])
    assert fields["eoc"] == 1 and fields["base"] == 2 and fields["start"] == 65500 - 3 * 16384
    assert fields["well"] == 0x1ABCDE and fields["part"] == 0


# Behaviour

def test_recompute_reproduces_forward():
    rng = random.Random(11)
    header = cases.make_header(cases.NOMINAL, well=3, start=0)
    samples = cases.samples_for(rng, cases.NOMINAL, cases.state_sequence(rng, 8))
    config = cases.make_config(conf_min=0, width_min=1)
    emissions = model.chunk_emissions(header, model.encode_frames(samples))
    vector = list(config.init)
    straight = []
    for t in range(model.FRAMES):
        vector = model.step(vector, model.forward_weights(config.trans, emissions[t]))
        straight.append(vector)
    checkpoints = model.forward(config, emissions)
    for segment in range(model.FRAMES // model.SEGMENT):
        got = model.recompute(config, emissions, checkpoints[segment], segment)
        assert got == straight[segment * 16:segment * 16 + 16]


def test_record_order_and_thresholds():
    config = cases.make_config(conf_min=100, width_min=3)
    header = model.Header(well=9, start=65530, mu0=[0] * 5, mu1=[0] * 5, iv0=[0] * 5, iv1=[0] * 5, k=[0] * 5)
    called = [(t, 0, 255) for t in range(255, -1, -1)]
    called[255 - 20] = (20, 2, 200)
    called[255 - 21] = (21, 2, 150)
    called[255 - 22] = (22, 2, 99)
    called[255 - 23] = (23, 2, 255)
    for t in (5, 6, 7):
        called[255 - t] = (t, 4, 101)
    called[255 - 3] = (3, 1, 255)
    records = [model.unpack_record(r) for r in model.form_records(config, header, called)]
    # frame 22 is below conf_min, so frames 20-21 and 23 are two short runs and frame 3 is too short
    assert [(r["base"], r["start"], r["width"]) for r in records] == [(3, (65530 + 5) % 16384, 3)]
    assert records[0]["min"] == 101 and records[0]["mean"] == 101 and records[0]["eoc"] == 1
    empty = model.form_records(config, header, [(t, 0, 255) for t in range(255, -1, -1)])
    assert empty == [model.pack_record(1, 9, 0, 65530 % 16384, 1, 0, 0)]


def test_start_wraps():
    # A chunk at frame 16,380 with a pulse at its frame 10 gives start 6
    config = cases.make_config(conf_min=100, width_min=1)
    header = model.Header(well=3, start=16380, mu0=[0] * 5, mu1=[0] * 5, iv0=[0] * 5, iv1=[0] * 5, k=[0] * 5)
    called = [(t, 2 if 10 <= t < 14 else 0, 200) for t in range(255, -1, -1)]
    records = [model.unpack_record(r) for r in model.form_records(config, header, called)]
    assert [(r["start"], r["width"], r["eoc"]) for r in records] == [(6, 4, 1)]
    header.start = 0xFFFF
    empty = model.form_records(config, header, [(t, 0, 255) for t in range(255, -1, -1)])
    assert model.unpack_record(empty[0])["start"] == 0x3FFF


def test_framing():
    rng = random.Random(13)
    config = cases.make_config(conf_min=128, width_min=1)
    header = cases.make_header(cases.NOMINAL, well=5, start=100)
    samples = cases.samples_for(rng, cases.NOMINAL, cases.state_sequence(rng, 10))
    good = cases.chunk_beats(header, samples)
    reference = model.Partition(config)
    for data, last in good:
        reference.feed(data, last)

    part = model.Partition(config)
    streams = [
        cases.chunk_beats(header, samples, mark=0x1234),
        cases.header_only(header, 3),
        cases.header_only(header, 1),
        cases.chunk_beats(header, samples, frame_beats=131),
        good,
    ]
    for stream in streams:
        for data, last in stream:
            part.feed(data, last)
    assert (part.err_mark, part.err_short, part.err_long, part.chunks) == (1, 2, 1, 2)
    assert part.records == reference.records * 2

    short = model.Partition(config)
    for data, last in cases.chunk_beats(header, samples, frame_beats=60):
        short.feed(data, last)
    padded = model.encode_frames(samples[:120])
    assert short.err_short == 1
    assert short.records == model.call_chunk(config, header, padded)


def test_top_drops_unrequested():
    config = cases.make_config(conf_min=128, width_min=1)
    header = cases.make_header(cases.NOMINAL, well=5, start=100)
    samples = cases.samples_for(random.Random(17), cases.NOMINAL, [0] * model.FRAMES)
    top = model.Top(config)
    for data, last in cases.chunk_beats(header, samples):
        top.beat(1, data, last)
    top.request(1)
    for data, last in cases.chunk_beats(header, samples):
        top.beat(1, data, last)
    assert top.dropped == [0, 133, 0, 0]
    # The top writes the partition into bits 39:38, which the partition leaves at 0
    assert top.partitions[1].records == [model.pack_record(1, 5, 0, 100, 1, 0, 0)]
    assert top.pulses(1) == [(model.pack_record(1, 5, 0, 100, 1, 0, 0, part=1), 1, 1)]
    assert model.unpack_record(top.pulses(1)[0][0])["part"] == 1


# Against floating point

def test_against_float():
    for seed, noise in ((21, 1.0), (22, 1.3), (23, 1.6)):
        share = agreement(seed, noise)
        assert share >= AGREEMENT_MIN, f"seed {seed}: {share:.3f} of frames agree"


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name} {error}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

import cmath
import math
import sys

from fwdmod_model import (
    ADDRESS_ACTIVE, ADDRESS_COEF, ADDRESS_CTRL, ADDRESS_WORD, CORDIC_STEPS, FRAME_CYCLES,
    OUTPUT_LATENCY, USERS, Modulator, cordic, ifft32, pack_coefficients, pack_frequency,
    pack_state, step_code_i, step_code_q, unpack_coefficients, unpack_state,
)
from gen_cases import prototype_taps

CORDIC_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(len(CORDIC_STEPS)))


def period(step, seed):
    code = step(seed)
    count = 1
    while code != seed:
        code = step(code)
        count += 1
    return count


def test_long_code_periods():
    assert period(step_code_i, 1) == 32767
    assert period(step_code_q, 1) == 16383
    assert step_code_i(0) == 0
    assert step_code_q(0) == 0


def test_cordic_known_angles():
    for angle in (0, 5461, 0x4000 + 5461, 0x8000 + 12000, 0xC000 + 300, 0xFFFF):
        turn = 2 * math.pi * angle / 65536
        for in_i, in_q in ((10000, 0), (-16383, 16383), (2500, -9000)):
            out_i, out_q = cordic(in_i, in_q, angle)
            rotated = complex(in_i, in_q) * cmath.exp(1j * turn) * CORDIC_GAIN / 2
            assert abs(out_i - rotated.real) <= 6, (angle, in_i, in_q, out_i, rotated)
            assert abs(out_q - rotated.imag) <= 6, (angle, in_i, in_q, out_q, rotated)


def test_cordic_bound():
    worst = 0
    for angle in range(0, 65536, 97):
        out_i, out_q = cordic(-16383, -16383, angle)
        worst = max(worst, abs(out_i), abs(out_q))
    assert worst < 19100


def test_ifft_single_bin():
    for k in (0, 1, 5, 16, 31):
        value = complex(12000, -7000)
        spectrum = [(0, 0)] * 32
        spectrum[k] = (int(value.real), int(value.imag))
        samples = ifft32(spectrum)
        for n, (re, im) in enumerate(samples):
            ideal = value / 32 * cmath.exp(2j * math.pi * k * n / 32)
            assert abs(re - ideal.real) <= 2 and abs(im - ideal.imag) <= 2, (k, n, re, im, ideal)


def test_coefficient_words():
    taps = prototype_taps()
    assert max(taps) == 2047
    assert taps == taps[::-1]
    assert unpack_coefficients(pack_coefficients(taps)) == taps


def start_users(users, gain, frequency=0, doppler=0):
    model = Modulator()
    for address, word in enumerate(pack_coefficients(prototype_taps())):
        model.write(ADDRESS_COEF + address, word)
    mask = 0
    for user, bin_index in users:
        model.write(0x0100 + user, bin_index)
        model.write(ADDRESS_WORD + user, pack_state(0, 0, 0, 0, 0))
        model.write(ADDRESS_WORD + USERS + user, pack_frequency(frequency, doppler, gain, 7, 1))
        model.offer_symbol(user, 0, -10 ** 9, -10 ** 9)
        mask |= 1 << user
    model.write(ADDRESS_ACTIVE, mask)
    model.write(ADDRESS_CTRL, 1)
    assert model.epoch(-3) == "start"
    return model


def test_single_user_tone():
    taps = prototype_taps()
    gain = 12000
    for k, doppler in ((4, 0), (5, 0), (5, 3)):
        model = start_users([(9, k)], gain, doppler=doppler)
        samples = model.finish(OUTPUT_LATENCY + FRAME_CYCLES * 39 + 90)
        assert len(samples) == 40 * 16

        def bin_sample(frame):
            angle = 256 * ((frame * doppler) % 256) + 32768 * (k & frame & 1)
            turn = cmath.exp(2j * math.pi * angle / 65536)
            return complex(gain, gain) * turn * CORDIC_GAIN / 2

        settled = []
        for sample in samples[24 * 16:]:
            frame, m = sample.frame[1], sample.index
            ideal = 0
            for j in range(24):
                n = (m + 16 * j) % 32
                x = bin_sample(frame - j) / 32 * cmath.exp(2j * math.pi * k * n / 32)
                ideal += taps[m + 16 * j] * x / 1024
            assert abs(sample.out_i - ideal.real) <= 6 and abs(sample.out_q - ideal.imag) <= 6
            n = 16 * frame + m
            settled.append(complex(sample.out_i, sample.out_q)
                           * cmath.exp(-2j * math.pi * (k / 32 + doppler / 4096) * n))

        mean = sum(settled) / len(settled)
        assert abs(mean) > 1000
        for value in settled:
            assert abs(value - mean) < 0.03 * abs(mean)


def test_zero_history_and_timing():
    model = start_users([(3, 3)], 8000)
    samples = model.finish(OUTPUT_LATENCY + FRAME_CYCLES * 2 + 90)
    assert [sample.cycle for sample in samples] == [OUTPUT_LATENCY + 6 * i for i in range(48)]
    first = samples[:16]
    assert any(sample.out_i or sample.out_q for sample in first)


def test_frequency_landing():
    model = Modulator()
    for address, word in enumerate(pack_coefficients(prototype_taps())):
        model.write(ADDRESS_COEF + address, word)
    for user in (0, 1):
        model.write(ADDRESS_WORD + user, pack_state(0, 0, 0, 1, 1))
        model.write(ADDRESS_WORD + USERS + user, pack_frequency(100, 0, 1000, 7, 1))
        model.offer_symbol(user, 0, -10 ** 9, -10 ** 9)
    model.write(ADDRESS_ACTIVE, 3)
    model.write(ADDRESS_CTRL, 1)
    model.epoch(-3)

    sent = FRAME_CYCLES * 4 + 8
    for user in (0, 1):
        frame = model.write(ADDRESS_WORD + USERS + user, pack_frequency(5000, 0, 1000, 7, 1),
                            sent + 34, sent + 64)
        assert frame == 5
    model.advance(FRAME_CYCLES * 5)
    assert [unpack_state(model.state_words[u])[0] for u in (0, 1)] == [500, 500]
    model.advance(FRAME_CYCLES * 6)
    assert [unpack_state(model.state_words[u])[0] for u in (0, 1)] == [600, 5500]
    model.advance(FRAME_CYCLES * 7)
    assert [unpack_state(model.state_words[u])[0] for u in (0, 1)] == [5600, 10500]


def test_cut_keeps_early_write_backs():
    model = start_users([(12, 12), (13, 13)], 4000, frequency=7)
    cut = FRAME_CYCLES * 3 + 38
    assert model.epoch(cut) == "cut"
    assert unpack_state(model.state_words[12])[0] == 4 * 7
    assert unpack_state(model.state_words[13])[0] == 3 * 7
    assert all(sample.cycle <= cut for sample in model.samples)
    assert model.segment_start == cut + 3


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("pass", name)
            except AssertionError as error:
                failures += 1
                print("FAIL", name, error)
    sys.exit(1 if failures else 0)

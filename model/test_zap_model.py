import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import zap_model as zap  # noqa: E402

L_MAX = (1 << 28) - 1
PES_MAX = 32767
PES_MIN = -32768

# The Q1.14 twiddles are each off by up to 2^-15, which dominates the error
# of the fixed-point chain. One transform stays within 2^-14 of the peak and
# the whole chain within 2^-12.7 over 40 random inputs, so both tolerances
# leave at least a factor of two.
RELATIVE_TOLERANCE = 2.0 ** -13
CHAIN_TOLERANCE = 2.0 ** -11
LSB_TOLERANCE = 16

# S = 2.0 and gq = 0.5 give a gain of exactly one, because gq = (g Q) >> 18
# cannot reach 1.0 (65535 * 65535 >> 18 = 16383).
IDENTITY_S = 128
IDENTITY_G = 46341


# HELPERS

def spectrum(words):
    bins = np.array([complex(re, im) for re, im in words] + [0j])
    bins[0] = words[0][0]
    bins[256] = words[0][1]
    return bins


def identity_inv():
    inv = [(IDENTITY_S, 0, IDENTITY_G)] * 256
    inv[0] = (IDENTITY_S, IDENTITY_S, IDENTITY_G)
    return inv


def random_sums(seed, bound=1 << 19):
    rng = random.Random(seed)
    return [rng.randint(-bound, bound - 1) for _ in range(512)]


def engine(n=1, gain=IDENTITY_G, limit=L_MAX, q256=IDENTITY_G, act=0):
    model = zap.ZapModel()
    base = zap.ACTUATOR_BASE + zap.ACTUATOR_STRIDE * act
    model.reg_write(base + zap.CFG, n - 1)
    model.reg_write(base + zap.GAIN, gain)
    model.reg_write(base + zap.LIMIT, limit)
    model.reg_write(base + zap.Q256, q256)
    for k, (s_re, s_im, q) in enumerate(identity_inv()):
        inv_base = zap.INV_BASE + zap.TABLE_STRIDE * act + 8 * k
        model.reg_write(inv_base, ((s_re & 0xFFFF) << 16) | (s_im & 0xFFFF))
        model.reg_write(inv_base + 4, q)
    model.reg_write(zap.CTRL, 1 << act)
    return model


def revolution(model, act, pes_of, wedges=range(512), skip=()):
    events = []
    for w in wedges:
        if w not in skip:
            events += model.pes(act, w, pes_of(w))
    return events


def pes_pattern(w):
    return ((w * 37) % 201) - 100


# OPERATORS

def test_operators():
    assert (zap.rnd(5, 1), zap.rnd(-5, 1), zap.rnd(-6, 2), zap.rnd(8191, 14), zap.rnd(8192, 14)) == (3, -2, -1, 0, 1)
    assert (zap.half(3), zap.half(-3), zap.half(-2), zap.half((1 << 32) - 3)) == (2, -1, -1, (1 << 31) - 1)
    assert zap.half((1 << 32) - 1) == -(1 << 31)
    assert zap.sat32(1 << 40) == (1 << 31) - 1 and zap.sat32(-(1 << 40)) == -(1 << 31)
    assert zap.wrap32(1 << 31) == -(1 << 31) and zap.wrap32((1 << 32) + 5) == 5
    assert zap.clamp(-9, 4) == -4 and zap.clamp(3, 4) == 3
    assert zap.cmul((3, 5), (16384, -1), 14) == (3, 5)
    assert zap.cmul((8192, 3), (11585, -11585), 14) == (5795, -5790)
    assert zap.cmul(((1 << 31) - 1, 0), (32767, 0), 6) == ((1 << 31) - 1, 0)
    assert zap.pmul((100, -100), (64, 32), 6) == (100, -50)
    assert [zap.br8(n) for n in (0, 1, 2, 128, 255, 0x35)] == [0, 128, 64, 1, 255, 0xAC]


# TRANSFORM PAIR

def test_twiddle_table():
    table = zap.twiddle_table()
    assert len(table) == 129
    assert table[0] == 16384 and table[128] == 0 and table[64] == 11585
    assert zap.forward_twiddle(0) == (16384, 0)
    assert zap.forward_twiddle(128) == (0, -16384)
    assert zap.inverse_twiddle(192) == (-11585, 11585)


def test_forward_against_numpy():
    cases = [random_sums(seed) for seed in range(4)]
    cases.append([int((2 ** 19 - 1) * np.cos(2 * np.pi * 3 * w / 512 + 0.3)) for w in range(512)])
    for sums in cases:
        words = zap.split(zap.forward_transform(zap.load(sums)))
        reference = np.fft.rfft(np.array(sums, dtype=float) * 1024) / 256
        error = np.abs(spectrum(words) - reference).max()
        assert error <= RELATIVE_TOLERANCE * np.abs(reference).max() + LSB_TOLERANCE, error


def test_inverse_against_numpy():
    rng = np.random.default_rng(5)
    for _ in range(3):
        words = [(int(re), int(im)) for re, im in rng.integers(-L_MAX, L_MAX + 1, size=(256, 2))]
        output = zap.increments(zap.inverse_transform(zap.inverse_split(words)))
        reference = np.fft.irfft(spectrum(words), 512)
        error = np.abs(np.array(output) - reference).max()
        assert error <= RELATIVE_TOLERANCE * np.abs(reference).max() + LSB_TOLERANCE, error


def test_identity_returns_four_times_sum():
    assert (IDENTITY_G * IDENTITY_G) >> 18 == 8192
    for seed in range(3):
        sums = random_sums(seed + 10)
        inc = zap.update(sums, identity_inv(), IDENTITY_G, L_MAX, IDENTITY_G)
        expected = 4 * np.array(sums)
        error = np.abs(np.array(inc) - expected).max()
        assert error <= CHAIN_TOLERANCE * np.abs(expected).max() + LSB_TOLERANCE, error


def test_bins_0_128_256():
    value = 1000
    constant = [value] * 512
    alternating = [value if w % 2 == 0 else -value for w in range(512)]
    quarter = [(value, 0, -value, 0)[w % 4] for w in range(512)]

    words = zap.split(zap.forward_transform(zap.load(constant)))
    assert words[0] == (2 * value * 1024, 0)
    assert all(words[k] == (0, 0) for k in range(1, 256))

    words = zap.split(zap.forward_transform(zap.load(alternating)))
    assert words[0] == (0, 2 * value * 1024)
    assert all(words[k] == (0, 0) for k in range(1, 256))

    words = zap.split(zap.forward_transform(zap.load(quarter)))
    assert words[128] == (value * 1024, 0)
    assert words[0] == (0, 0)

    # Pair mode keeps X0 and X256 apart with their own S and gq.
    inv = identity_inv()
    inv[0] = (64, 32, 65535)
    q256 = 32768
    both = [c + a for c, a in zip(constant, alternating)]
    inc = zap.update(both, inv, 65535, L_MAX, q256)
    gq0 = (65535 * 65535) >> 18
    gq256 = (65535 * q256) >> 18
    for w in range(512):
        expected = 4 * (constant[w] * gq0 + alternating[w] * gq256 / 2) / 16384
        assert abs(inc[w] - expected) <= 2, (w, inc[w], expected)

    inc = zap.update(quarter, identity_inv(), IDENTITY_G, L_MAX, IDENTITY_G)
    assert inc == [4 * v for v in quarter]


def test_lanes_give_the_same_result():
    rng = random.Random(7)
    words = [(rng.randint(-2 ** 30, 2 ** 30), rng.randint(-2 ** 30, 2 ** 30)) for _ in range(256)]
    inv = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767), rng.randint(0, 65535)) for _ in range(256)]
    for limit in (L_MAX, 12345):
        assert zap.learn(words, inv, 50000, limit, 4000, lanes=1) == zap.learn(words, inv, 50000, limit, 4000, lanes=2)


# CLAMP AND SATURATION

def test_full_scale_clamp_and_saturation():
    checked = []
    original = zap.wrap32

    def exact_wrap32(x):
        checked.append(-(1 << 31) <= x < (1 << 31))
        return original(x)

    zap.wrap32 = exact_wrap32
    try:
        for pes_value, start in ((PES_MIN, -(1 << 31) + 1000), (PES_MAX, (1 << 31) - 1000)):
            model = engine(n=16, gain=65535, limit=L_MAX, q256=65535)
            for k in range(256):
                base = zap.INV_BASE + 8 * k
                model.reg_write(base, 0x7FFF7FFF)
                model.reg_write(base + 4, 65535)
            for w in range(512):
                model.reg_write(zap.COR_BASE + 4 * w, start & 0xFFFFFFFF)

            sums = [16 * pes_value] * 512
            words = zap.split(zap.forward_transform(zap.load(sums)))
            learned = zap.learn(words, [(32767, 32767, 65535)] * 256, 65535, L_MAX, 65535)
            assert learned[0][0] == (L_MAX if pes_value > 0 else -L_MAX)

            for _ in range(16):
                revolution(model, 0, lambda w: pes_value)
            limit = (1 << 31) - 1 if pes_value > 0 else -(1 << 31)
            assert all(model.lookup(0, w) == limit for w in range(512))
            assert model.frames[-1][1][0][0] == 24 << 24 | 1
    finally:
        zap.wrap32 = original
    assert checked and all(checked)

    rng = random.Random(11)
    words = [(rng.randint(-2 ** 30, 2 ** 30), rng.randint(-2 ** 30, 2 ** 30)) for _ in range(256)]
    learned = zap.learn(words, [(32767, -32768, 65535)] * 256, 65535, 5000, 65535)
    assert max(max(abs(re), abs(im)) for re, im in learned) == 5000
    assert zap.store([(1 << 31) - 5, -(1 << 31) + 5], [10, -10]) == [(1 << 31) - 1, -(1 << 31)]


# WINDOWS

def test_window_normal_end():
    model = engine(n=2)
    assert revolution(model, 0, pes_pattern) == []
    events = revolution(model, 0, pes_pattern, range(511))
    assert events == []
    assert model.pes(0, 511, pes_pattern(511)) == [('window_end', 0, 1)]
    assert model.reg_read(0x050) == ('OKAY', 1)
    assert model.reg_read(0x054) == ('OKAY', 0)

    expected = zap.update([2 * pes_pattern(w) for w in range(512)], identity_inv(), IDENTITY_G, L_MAX, IDENTITY_G)
    assert [model.lookup(0, w) for w in range(512)] == expected

    # Wedge 0 after the normal end starts the next window and is no wrap.
    assert revolution(model, 0, pes_pattern) == []
    assert revolution(model, 0, pes_pattern)[-1] == ('window_end', 0, 2)


def test_window_fallback_end_and_missed_511():
    model = engine(n=2)
    revolution(model, 0, lambda w: 5, skip={511})
    revolution(model, 0, lambda w: 5, skip={511})
    assert model.pes(0, 0, 7) == [('window_end', 0, 1)]
    assert model.reg_read(0x054) == ('OKAY', 1)
    first = [model.lookup(0, w) for w in range(512)]
    expected = zap.update([10] * 511 + [0], identity_inv(), IDENTITY_G, L_MAX, IDENTITY_G)
    assert first == expected

    # The wedge 0 PES that ended the window belongs to the next one.
    revolution(model, 0, lambda w: 7, range(1, 512))
    assert revolution(model, 0, lambda w: 7, range(511)) == []
    assert model.pes(0, 511, 7) == [('window_end', 0, 2)]
    expected = zap.update([14] * 512, identity_inv(), IDENTITY_G, L_MAX, IDENTITY_G)
    assert [model.lookup(0, w) - first[w] for w in range(512)] == expected


def test_missed_wedge_77():
    model = engine(n=3, act=1)
    for _ in range(3):
        events = revolution(model, 1, pes_pattern, skip={77})
    assert events == [('window_end', 1, 1)]
    assert model.reg_read(0x074) == ('OKAY', 1)
    status = model.reg_read(zap.IRQ_STATUS)[1]
    assert status == (1 << 1) | (1 << 5)
    sums = [0 if w == 77 else 3 * pes_pattern(w) for w in range(512)]
    assert [model.lookup(1, w) for w in range(512)] == zap.update(sums, identity_inv(), IDENTITY_G, L_MAX, IDENTITY_G)
    assert model.reg_write(zap.IRQ_STATUS, 1 << 5) == 'OKAY'
    assert model.reg_read(zap.IRQ_STATUS)[1] == 1 << 1


def test_first_window_starts_at_wedge_300():
    model = engine(n=1)
    assert revolution(model, 0, pes_pattern, range(300, 512))[-1] == ('window_end', 0, 1)
    assert model.reg_read(0x054) == ('OKAY', 300)
    sums = [0 if w < 300 else pes_pattern(w) for w in range(512)]
    assert [model.lookup(0, w) for w in range(512)] == zap.update(sums, identity_inv(), IDENTITY_G, L_MAX, IDENTITY_G)

    model = engine(n=2)
    assert revolution(model, 0, pes_pattern, range(300, 512)) == []
    assert revolution(model, 0, pes_pattern)[-1] == ('window_end', 0, 1)
    assert model.reg_read(0x054) == ('OKAY', 300)


def test_settings_change_mid_window():
    model = engine(n=2, gain=IDENTITY_G)
    revolution(model, 0, pes_pattern)
    revolution(model, 0, pes_pattern, range(100))
    model.reg_write(0x040, 0)
    model.reg_write(0x044, 20000)
    events = revolution(model, 0, pes_pattern, range(100, 512))
    assert events == [('window_end', 0, 1)]
    old = zap.update([2 * pes_pattern(w) for w in range(512)], identity_inv(), IDENTITY_G, L_MAX, IDENTITY_G)
    assert [model.lookup(0, w) for w in range(512)] == old

    # The next window has one revolution and the new gain.
    assert revolution(model, 0, pes_pattern)[-1] == ('window_end', 0, 2)
    new = zap.update([pes_pattern(w) for w in range(512)], identity_inv(), 20000, L_MAX, IDENTITY_G)
    assert model.actuators[0].last_increments == new


def test_disable_abandons_window():
    model = engine(n=1)
    revolution(model, 0, lambda w: 3, range(200))
    model.reg_write(zap.CTRL, 0)
    assert revolution(model, 0, lambda w: 3, range(200, 512)) == []
    assert model.reg_read(0x050) == ('OKAY', 0)
    model.reg_write(zap.CTRL, 1)
    assert revolution(model, 0, lambda w: 5)[-1] == ('window_end', 0, 1)
    assert model.reg_read(0x054) == ('OKAY', 0)
    assert model.actuators[0].last_increments == zap.update([5] * 512, identity_inv(), IDENTITY_G, L_MAX, IDENTITY_G)


# COMPRESSOR AND FRAMES

def test_compressor_shift():
    assert zap.compress([127] + [0] * 511)[0] == 0
    assert zap.compress([-128] + [0] * 511)[0] == 0
    assert zap.compress([128] + [0] * 511)[0] == 1
    assert zap.compress([-129] + [0] * 511)[0] == 1
    assert zap.compress([-(1 << 31), (1 << 31) - 1] + [0] * 510)[0] == 24
    shift, data = zap.compress([-(1 << 31), (1 << 31) - 1, -1, 1 << 23] + [0] * 508)
    assert data[:4] == [0x80, 0x7F, 0xFF, 0x00]
    shift, data = zap.compress([-128, 127, -1, 5] + [0] * 508)
    assert shift == 0 and data[:4] == [0x80, 0x7F, 0xFF, 0x05]


def test_frames_of_both_actuators():
    model = engine(n=1)
    model.reg_write(0x060, 1)
    model.reg_write(0x064, IDENTITY_G)
    model.reg_write(0x068, L_MAX)
    for k in range(256):
        model.reg_write(0x2800 + 8 * k, IDENTITY_S << 16 | (IDENTITY_S if k == 0 else 0))
        model.reg_write(0x2804 + 8 * k, IDENTITY_G)
    model.reg_write(zap.CTRL, 3)
    model.reg_write(zap.IRQ_ENABLE, 1 << 1)
    for turn in range(2):
        for w in range(512):
            model.pes(0, w, 40 * turn + 20)
            if w != 511:
                model.pes(1, w, pes_pattern(w))
    assert model.irq() is False
    assert [(act, beats[0][0] & 0xFFFF) for act, beats in model.frames] == [(0, 1), (0, 2)]

    events = model.pes(1, 0, -50)
    assert events == [('window_end', 1, 1)]
    assert any(model.lookup(1, w) for w in range(512))
    assert model.irq() is True
    act, beats = model.frames[-1]
    shift, data = zap.compress([model.lookup(1, w) for w in range(512)])
    assert act == 1 and beats == zap.frame(1, shift, 1, data)
    assert beats[0][0] == (1 << 31) | (shift << 24) | 1


def test_frame_format():
    beats = zap.frame(1, 24, 0x1234, list(range(256)) * 2)
    assert len(beats) == 129
    assert beats[0] == (0x98001234, 1, 0)
    assert beats[1] == (0x03020100, 0, 0)
    assert beats[128] == (0xFFFEFDFC, 0, 1)
    assert sum(first for _, first, _ in beats) == 1
    assert sum(last for _, _, last in beats) == 1


# REGISTERS

def test_registers():
    model = zap.ZapModel()
    for addr in (0x000, 0x004, 0x008, 0x00C, 0x040, 0x044, 0x048, 0x04C, 0x050, 0x054, 0x058, 0x05C,
                 0x060, 0x07C, 0x1000, 0x1FFC, 0x2000, 0x2FFC, 0x0010, 0x0FFC, 0x3000, 0x3FFC):
        assert model.reg_read(addr) == ('OKAY', 0), hex(addr)

    assert model.reg_write(0x002, 1) == 'ERROR'
    assert model.reg_read(0x041) == ('ERROR', 0)

    model.reg_write(0x000, 0xFFFFFFFF)
    model.reg_write(0x060, 0xFFFFFFFF)
    model.reg_write(0x064, 0xFFFFFFFF)
    model.reg_write(0x068, 0xFFFFFFFF)
    model.reg_write(0x06C, 0xFFFFFFFF)
    model.reg_write(0x070, 0xFFFFFFFF)
    model.reg_write(0x00C, 0xFFFFFFFF)
    model.reg_write(0x3000, 0xFFFFFFFF)
    assert model.reg_read(0x000) == ('OKAY', 3)
    assert model.reg_read(0x060) == ('OKAY', 0xF)
    assert model.reg_read(0x064) == ('OKAY', 0xFFFF)
    assert model.reg_read(0x068) == ('OKAY', 0x0FFFFFFF)
    assert model.reg_read(0x06C) == ('OKAY', 0xFFFF)
    assert model.reg_read(0x070) == ('OKAY', 0)
    assert model.reg_read(0x00C) == ('OKAY', 0x3F)
    assert model.reg_read(0x3000) == ('OKAY', 0)
    assert model.reg_read(0x040) == ('OKAY', 0)

    model.reg_write(0x2800 + 8 * 5, 0x8001FFFE)
    model.reg_write(0x2804 + 8 * 5, 0xABCD1234)
    assert model.actuators[1].inv[5] == [-32767, -2, 0x1234]
    model.reg_write(0x2804 + 8 * 5, 7)
    assert model.reg_read(0x2800 + 8 * 5) == ('OKAY', 0x8001FFFE)
    assert model.reg_read(0x2804 + 8 * 5) == ('OKAY', 7)

    model.reg_write(0x1800 + 4 * 511, 0x80000000)
    assert model.lookup(1, 511) == -(1 << 31)
    assert model.reg_read(0x1FFC) == ('OKAY', 0x80000000)

    model.reset_clk()
    assert model.reg_read(0x000) == ('OKAY', 0)
    assert model.reg_read(0x1FFC) == ('OKAY', 0)
    assert model.reg_read(0x2804 + 8 * 5) == ('OKAY', 0)


# RUNNER

if __name__ == '__main__':
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith('test_')]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f'FAIL {name}: {type(error).__name__} {error}')
    print(f'{len(tests) - failed} passed, {failed} failed')
    sys.exit(1 if failed else 0)

"""Unit tests of the bit-true model's building blocks."""

import numpy as np
import pytest

import channel
import dfe_model as dm
import float_rls


def test_training_first_bits():
    first = "".join(str(bit) for bit in dm.TRAINING_BITS[:16])
    assert first == "1111110000010000"


def test_training_is_an_m_sequence():
    bits = dm.TRAINING_BITS
    assert sum(bits) == 32
    # periodic autocorrelation of an m-sequence is -1 off peak
    signs = [1 - 2 * bit for bit in bits]
    for lag in range(1, 63):
        assert sum(signs[k] * signs[(k + lag) % 63] for k in range(63)) == -1


def test_rnd_and_align():
    assert dm.rnd(5, 1) == 3
    assert dm.rnd(-5, 1) == -2
    assert dm.rnd(-6, 2) == -1
    assert dm.rnd(7, 0) == 7
    assert dm.align(-1, 27, 20) == -1
    assert dm.align(3, 19, 20) == 6
    assert dm.wrap(1 << 33, 34) == -(1 << 33)
    assert dm.fits((1 << 33) - 1, 34) == (1 << 33) - 1
    with pytest.raises(OverflowError):
        dm.fits(1 << 33, 34)


@pytest.mark.parametrize("wide, frac, expected", [
    (16383, 16, (16383, dm.FINE)),
    (-16384, 16, (-16384, dm.FINE)),
    (16384, 16, (64, dm.COARSE)),
    (-16385, 16, (-64, dm.COARSE)),
    # rnd(2^18 - 8, 4) = 16384 spills into the coarse range
    ((16384 << 4) - 8, 20, (64, dm.COARSE)),
    ((16384 << 4) - 9, 20, (16383, dm.FINE)),
    # half an LSB rounds toward plus infinity on both sides
    (-(16384 << 4) - 8, 20, (-16384, dm.FINE)),
    (-(16384 << 4) - 9, 20, (-64, dm.COARSE)),
    # clamps at the ends of the coarse range
    (1 << 40, 24, (16383, dm.COARSE)),
    (-(1 << 40), 24, (-16384, dm.COARSE)),
    ((16383 << 16) + (1 << 15), 24, (16383, dm.COARSE)),
])
def test_dfx_conversion(wide, frac, expected):
    assert dm.dfx(wide, frac) == expected


@pytest.mark.parametrize("wide, frac, expected", [
    (8191, 16, (8191, 16)),
    (-8192, 16, (-8192, 16)),
    # rnd(8192 << 3 - 4, 3) = 8192 spills into the next range
    ((8192 << 3) - 5, 19, (8191, 16)),
    ((8192 << 3) - 4, 19, (1024, 13)),
    # 1.0 and 4.0 start the next two ranges
    (1 << 24, 24, (2048, 11)),
    ((1 << 24) - (1 << 10) - 1, 24, (8191, 13)),
    (4 << 24, 24, (2048, 9)),
    (-(4 << 24), 24, (-8192, 11)),
    # clamps at the ends of the top range
    ((8191 << 15) + (1 << 14), 24, (8191, 9)),
    (-(1 << 40), 24, (-8192, 9)),
])
def test_matrix_dfx_conversion(wide, frac, expected):
    assert dm.matrix_dfx(wide, frac) == expected


def test_dfx_word_round_trip():
    for part in [(16383, dm.FINE), (-16384, dm.FINE), (-1, dm.COARSE), (4096, dm.COARSE)]:
        assert dm.dfx_from_word(dm.dfx_word(part)) == part
    assert dm.dfx_word((-1, dm.COARSE)) == 0xFFFF
    assert dm.dfx_word((2048, dm.COARSE)) == 0x8800
    assert dm.dfx_from_word(0x8800, dm.C_COARSE) == (2048, dm.C_COARSE)
    for part in [(-5, 16), (8191, 13), (-8192, 11), (4096, 9)]:
        assert dm.matrix_part_from_word(dm.matrix_part_word(part)) == part
    assert dm.matrix_part_word((-5, 13)) == 0x7FFB
    assert dm.matrix_part_word((4096, 9)) == 0xD000


def test_scale_by_one_keeps_value():
    for part in [(12345, dm.FINE), (-300, dm.COARSE), (16000, dm.COARSE)]:
        scaled = dm.dfx_scale(part, dm.ONE)
        assert dm.dfx_value(scaled) == dm.dfx_value(part)


def test_reciprocal_table_ends():
    assert dm.RECIPROCAL_TABLE[0] == (2 ** 24 + 129) // 258 == 65028
    assert dm.RECIPROCAL_TABLE[63] == (2 ** 24 + 255) // 510 == 32897


def test_reciprocal_every_mantissa():
    # every 16-bit mantissa, at the smallest and at the largest exponent
    worst = 0.0
    for lead in (19, 33):
        for mantissa in range(1 << 15, 1 << 16):
            alpha = mantissa << (lead - 15)
            inverse, found = dm.reciprocal(alpha)
            assert found == lead
            worst = max(worst, abs(inverse * 2.0 ** (4 - lead) * alpha / 2.0 ** 20 - 1))
    assert worst < 1e-4


def test_reciprocal_of_lambda():
    inverse, lead = dm.reciprocal(0xFD71 << 4)
    assert lead == 19
    assert inverse * 2.0 ** (4 - lead) == pytest.approx(65536 / 0xFD71, rel=1e-4)


def test_profile_of_clean_training():
    # training at +-1024 on both axes: re = 63 * 2048, im = 0
    samples = [[dm.TRAINING_SYMBOLS[s] if s < 63 else (0, 0)] * 4 for s in range(126)]
    profile, sums = dm.correlate(samples)
    assert sums[0] == (129024, 0)
    assert profile[0] == 129024 ** 2 >> 4 == 1040449536
    assert profile[64 + 0] == 1040449536


def test_profile_of_single_sample():
    # one sample (100, 30) at index 10, seen with s = +1 at tau = 4 and 0 (b_6 = b_10 = 0)
    samples = [[(0, 0)] * 4 for _ in range(126)]
    samples[10][2] = (100, 30)
    profile, sums = dm.correlate(samples)
    assert sums[128 + 4] == (130, -70)
    assert profile[128 + 4] == (130 ** 2 + 70 ** 2) >> 4 == 1362
    assert profile[128 + 0] == 1362
    # b_5 = 1: tau = 5 sees the sample at k = 5 with s = -1
    assert sums[128 + 5] == (-130, 70)


def test_full_scale_profile_fits():
    samples = [[(-2048, -2048) if dm.TRAINING_BITS[s] else (2047, 2047)] * 4
               if s < 63 else [(0, 0)] * 4 for s in range(126)]
    profile, sums = dm.correlate(samples)
    assert profile[0] == sums[0][0] ** 2 >> 4
    assert profile[0] < 1 << 32
    assert profile[0] == (2 * (31 * 2047 + 32 * 2048)) ** 2 >> 4


def test_pick_order_ties_and_threshold():
    profile = [0] * 256
    profile[5] = 900
    profile[9] = 900
    profile[2] = 800
    profile[30] = 1000
    profile[64 + 7] = 500
    delays, used = dm.pick(profile, 499)
    assert delays[0] == [30, 5, 9]
    assert used[0] == [True, True, True]
    assert delays[1] == [7, 0, 0] and used[1] == [True, False, False]
    assert used[2] == [False] * 3
    assert dm.delays_word(delays[0], used[0]) == (0x80 | 30) | (0x85 << 8) | (0x89 << 16)
    assert dm.delays_word(delays[1], used[1]) == 0x87


@pytest.mark.parametrize("y, mod, level, bits, soft", [
    ((0, -1), dm.QPSK, (1024, -1024), 0b01, 0x0000),
    ((4095, 4096), dm.QAM16, (512, 1536), 0b0001, 0x40004000),
    ((-4096, -4097), dm.QAM16, (-512, -1536), 0b1011, 0xC000C000),
    ((32767, -32768), dm.QAM16, (1536, -1536), 0b0111, 0x7F808080),
])
def test_slicer(y, mod, level, bits, soft):
    d, found_bits, found_soft = dm.decide(y, mod)
    assert d == level
    assert found_bits == bits
    assert found_soft == soft


def clean_burst(mod, decisions, seed):
    rng = np.random.default_rng(seed)
    branches = [
        [channel.arrival(2, 0.5, 20), channel.arrival(3, 0.2, -60), channel.arrival(5, 0.16, 100)],
        [channel.arrival(9, 0.45, -80), channel.arrival(10, 0.25, 40), channel.arrival(13, 0.16, 0)],
        [channel.arrival(15, 0.5, 170), channel.arrival(17, 0.2, 60), channel.arrival(18, 0.16, -90)],
        [channel.arrival(30, 0.4, -140), channel.arrival(31, 0.3, 10), channel.arrival(34, 0.16, 75)],
    ]
    count = dm.samples_needed(decisions)
    symbols = channel.burst(rng, [mod] * (count - dm.TRAINING_LENGTH))
    samples = channel.quantize(channel.receive(symbols, branches, count, 40, rng))
    return branches, symbols, samples


@pytest.mark.parametrize("mod", [dm.QPSK, dm.QAM16])
def test_clean_channel(mod):
    decisions = 150
    branches, symbols, samples = clean_burst(mod, decisions, seed=11)
    config = dm.Config(mod=mod)
    training = dm.run_training(samples, config, decisions)

    for b, arrivals in enumerate(branches):
        assert sorted(training.delays[b]) == sorted(path.delay for path in arrivals)

    for k, word in enumerate(training.decisions[:decisions]):
        sent = symbols[dm.TRAINING_LENGTH + k]
        bits = (word >> 32) & 0xF
        if mod == dm.QPSK:
            assert bits == (int(sent.real < 0) << 1) | int(sent.imag < 0)
        else:
            expected = 0
            for value in (sent.real, sent.imag):
                expected = (expected << 2) | (int(value < 0) << 1) | int(abs(value) > 0.5)
            assert bits == expected
        assert ((word >> 37) & 1) == (k == 0)
        assert ((word >> 36) & 1) == mod

    fixed = np.array([complex(*e) for e in training.errors]) / 8192
    floating = float_rls.run_float(samples, training.delays, training.used, config, decisions)
    fixed_mse = float_rls.tracking_mse(fixed[:dm.TRAINING_LENGTH + decisions])
    float_mse = float_rls.tracking_mse(floating)
    assert fixed_mse < 2 * float_mse
    assert fixed_mse < 1e-3


def test_stall_state_counts():
    decisions = 20
    _, _, samples = clean_burst(dm.QPSK, decisions, seed=12)
    training = dm.run_training(samples, dm.Config(), decisions)
    registers = training.registers()
    assert len(training.decisions) == decisions + 2
    assert registers[dm.REG_SYMBOLS] == decisions + 2
    assert registers[dm.REG_STATUS] == dm.STATE_TRACK
    # passes 0 .. 63 + decisions ran, and each wrote its held flags
    assert len(training.held_history) == dm.TRAINING_LENGTH + decisions + 1


def test_modulation_change_takes_effect_at_k():
    decisions = 30
    _, _, samples = clean_burst(dm.QPSK, decisions, seed=13)
    training = dm.run_training(samples, dm.Config(), decisions,
                               changes=[(10, dm.REG_CTRL, dm.QAM16)])
    modes = [(word >> 36) & 1 for word in training.decisions]
    assert modes == [0] * 10 + [1] * (decisions + 2 - 10)


def test_guard_reinitialises_matrix():
    loop = dm.SymbolLoop([True] * dm.TAPS)
    config = dm.Config()
    u = [(1000, -500)] * dm.TAPS
    loop.initialise(u, config)
    # negative pi gives alpha below lambda
    loop.pi = [((-16000, dm.FINE), (16000, dm.FINE))] * dm.TAPS
    loop.weights = [(5, -7)] * dm.TAPS
    assert loop.run_pass(u, u, (100, 100), config)
    assert loop.reinits == 1
    assert loop.weights == [(5, -7)] * dm.TAPS
    assert loop.matrix[0][0] == ((config.init_scale << 1, dm.MATRIX_TOP), dm.ZERO_MATRIX)
    assert loop.matrix[0][1] == (dm.ZERO_MATRIX, dm.ZERO_MATRIX)
    assert loop.pi[0] == (dm.dfx(config.init_scale * 1000, 19), dm.dfx(config.init_scale * -500, 19))


def test_held_flags_act_two_passes_later():
    loop = dm.SymbolLoop([True] * dm.TAPS)
    config = dm.Config()
    loop.held_last = 0b10
    loop.held_before = 0b01
    tap_scale, entry_scale = loop.scale_factors(config)
    assert tap_scale[0] == dm.ONE and tap_scale[1] == config.lam_isqrt
    assert entry_scale[0][0] == dm.ONE
    assert entry_scale[0][2] == config.lam_isqrt
    assert entry_scale[2][3] == config.lam_inv


def test_initial_scale_is_clamped_below_16():
    loop = dm.SymbolLoop([True] * dm.TAPS)
    loop.initialise([(2047, -2048)] * dm.TAPS, dm.Config(init_scale=0x7FFF))
    assert loop.matrix[5][5][0] == (0x0FFF << 1, dm.MATRIX_TOP)
    assert loop.pi[5] == (dm.dfx(0x0FFF * 2047, 19), dm.dfx(0x0FFF * -2048, 19))


@pytest.mark.parametrize("lam, limit", [(0xFD71, 124744), (0x8000, 7936), (0xFFFF, 128776),
                                         (0x2000, 0)])
def test_hold_limit_follows_lambda(lam, limit):
    assert dm.hold_limit(lam) == limit


def test_held_at_the_hold_limit():
    loop = dm.SymbolLoop([True] * dm.TAPS)
    config = dm.Config()
    limit = dm.hold_limit(config.lam)
    u = [(0, 0)] * dm.TAPS
    loop.initialise(u, config)
    # a step of the top range is 16 units of the limit
    lowest = -(-limit // 16)
    loop.matrix[0][0] = ((lowest, dm.MATRIX_TOP), dm.ZERO_MATRIX)
    loop.matrix[1][1] = ((lowest - 1, dm.MATRIX_TOP), dm.ZERO_MATRIX)
    loop.matrix[2][2] = ((2048, dm.MATRIX_TOP), dm.ZERO_MATRIX)
    loop.held_before = 0b111
    loop.matrix_pass(u, config)
    # scaled by 1, no load: only the entry at the limit holds, and 4.0 no longer does
    assert loop.matrix[0][0][0] == (lowest, dm.MATRIX_TOP)
    assert loop.matrix[1][1][0] == (lowest - 1, dm.MATRIX_TOP)
    assert loop.held_last & 0b111 == 0b001


def test_held_below_the_top_range_at_half_lambda():
    # at lambda 0.5 the limit is 0.969, inside the range of exponent 1
    loop = dm.SymbolLoop([True] * dm.TAPS)
    config = dm.Config(lam=0x8000, lam_inv=dm.ONE, lam_isqrt=dm.ONE)
    u = [(0, 0)] * dm.TAPS
    loop.initialise(u, config)
    loop.matrix[0][0] = ((7936, 13), dm.ZERO_MATRIX)
    loop.matrix[1][1] = ((7935, 13), dm.ZERO_MATRIX)
    loop.held_before = 0b11
    loop.matrix_pass(u, config)
    assert loop.held_last & 0b11 == 0b01


@pytest.mark.parametrize("lam", [0x8000, 0xFF00, 0xFFFF])
def test_entry_below_the_limit_stays_in_range(lam):
    # two passes of 1/lambda with the load, before the flags of the first one act
    config = dm.config_for_lambda(lam / dm.ONE, init_scale=0x0100)
    loop = dm.SymbolLoop([True] * dm.TAPS)
    u = [(0, 0)] * dm.TAPS
    loop.initialise(u, config)
    limit = dm.hold_limit(config.lam)
    loop.matrix[0][0] = (dm.matrix_dfx((limit - 1) << 11, 24), dm.ZERO_MATRIX)
    loop.held_last = loop.held_before = 0
    loop.matrix_pass(u, config)
    assert loop.held_last & 1
    loop.matrix_pass(u, config)
    assert loop.matrix[0][0][0][0] < 8191


def test_diagonal_load_only_where_not_held():
    loop = dm.SymbolLoop([True] * dm.TAPS)
    config = dm.Config(lam_inv=dm.ONE, lam_isqrt=dm.ONE)
    u = [(0, 0)] * dm.TAPS
    loop.initialise(u, config)
    for i, frac in enumerate(dm.MATRIX_RANGES):
        loop.matrix[i][i] = ((3000, frac), dm.ZERO_MATRIX)
    loop.matrix[4][4] = ((3000, 13), dm.ZERO_MATRIX)
    loop.matrix[0][1] = ((2000, 13), dm.ZERO_MATRIX)
    loop.held_before = 0b10000
    loop.matrix_pass(u, config)
    # a step of each range; off-diagonal entries and held taps get none
    for i, frac in enumerate(dm.MATRIX_RANGES):
        assert loop.matrix[i][i][0] == (3001, frac)
    assert loop.matrix[4][4][0] == (3000, 13)
    assert loop.matrix[0][1][0] == (2000, 13)


def test_t_needs_39_bits():
    # v at its bound (32 products of a full-scale matrix part and u'') and k c at
    # its bound (two products of coarse parts at -64 and -1024) in the same direction
    v = 32 * dm.align(8192 * 4096, 11 + dm.MATRIX_TOP, 20)
    kc = 2 * dm.align(16384 * 16384, dm.COARSE + dm.C_COARSE, 20)
    assert v + kc >= 1 << 37
    assert dm.fits(v + kc, 39) == v + kc


def test_initial_matrix_sets_held_flags():
    used = [True] * dm.TAPS
    used[4] = False
    loop = dm.SymbolLoop(used)
    # the hold limit at the reset lambda is 124744 / 2^13, and 32 S0 is in the same units
    loop.initialise([(0, 0)] * dm.TAPS, dm.Config(init_scale=0x0F3B))
    assert loop.held_last == loop.held_before == 0xFFFF & ~(1 << 4)
    loop.initialise([(0, 0)] * dm.TAPS, dm.Config(init_scale=0x0F3A))
    assert loop.held_last == loop.held_before == 0


def test_large_initial_scale_at_half_lambda_keeps_the_matrix():
    # held from the start, the initial diagonal is not scaled towards the end of the range
    config = dm.Config(lam=0x8000, lam_inv=0x1FFFF, lam_isqrt=0x16A0A, init_scale=0x0FFF)
    loop = dm.SymbolLoop([True] * dm.TAPS)
    u = [(1000, -300)] * dm.TAPS
    loop.initialise(u, config)
    for _ in range(3):
        loop.run_pass(u, u, (0, 0), config)
    assert loop.reinits == 0
    assert all(loop.matrix[i][i][0][0] < 16383 for i in range(dm.TAPS))


def test_c_keeps_its_value_above_64():
    assert dm.dfx(100 << 20, 20, dm.C_COARSE) == (1600, dm.C_COARSE)


def three_arrival_channel():
    A = channel.arrival
    return [
        [A(1, 0.45, 21), A(5, 0.25, 102), A(27, 0.15, -38)],
        [A(17, 0.45, 98), A(25, 0.25, 35), A(31, 0.15, -41)],
        [A(0, 0.45, 135), A(25, 0.25, 1), A(28, 0.15, -55)],
        [A(6, 0.45, -50), A(14, 0.25, 121), A(28, 0.15, 178)],
    ]


@pytest.mark.parametrize("seed", [1, 2, 3, 4])
def test_three_arrival_channel_stays_equalized(seed):
    import gen_cases
    decisions = 1100
    config = dm.Config(mod=dm.QAM16)
    symbols, _, samples = gen_cases.track(config, three_arrival_channel(), decisions, seed=seed)
    training = dm.run_training(samples, config, decisions)
    assert training.loop.reinits == 0
    assert gen_cases.symbol_errors(training, symbols, decisions) <= 11


# Channels that the floating-point RLS equalizes, from the random channels of
# channel_sweep.py: arrivals one symbol apart at the reset lambda, and a slowly
# forgetting lambda
@pytest.mark.parametrize("index, lam", [(164, 0.99), (34, 0.999)])
def test_random_channel_stays_equalized(index, lam):
    import channel_sweep
    import gen_cases
    decisions = 1100
    config = dm.config_for_lambda(lam, mod=dm.QAM16)
    symbols, _, samples = gen_cases.track(config, channel_sweep.random_channel(index), decisions,
                                          seed=index + 1)
    training = dm.run_training(samples, config, decisions)
    assert training.loop.reinits == 0
    assert gen_cases.symbol_errors(training, symbols, decisions) <= decisions // 100


def test_scaled_regressor_takes_lambda_of_the_pass_before():
    # u''(n+1) is formed during pass n-1, so a new LAMBDA_ISQRT reaches it one pass late
    first = dm.Config()
    second = dm.Config(lam_inv=0x14000, lam_isqrt=0x11E37)
    u = [(1000, -500)] * dm.TAPS
    loops = [dm.SymbolLoop([True] * dm.TAPS) for _ in range(3)]
    for loop in loops:
        loop.initialise(u, first)
    loops[0].run_pass(u, u, (0, 0), second)
    for loop, u_config in zip(loops[1:], (first, second)):
        loop.update_gain(u, second)
        loop.matrix_pass(u, second, u_config)
    assert loops[0].pi == loops[1].pi
    assert loops[1].pi != loops[2].pi

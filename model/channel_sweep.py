"""Wrong decisions of the bit-true model and of a floating-point RLS over random three-arrival channels."""

import argparse
from multiprocessing import Pool

import numpy as np

import channel
import dfe_model as dm
import float_rls
import gen_cases

MAGNITUDES = (0.45, 0.25, 0.15)
DELAY_SPAN = 40


def random_channel(index):
    rng = np.random.default_rng(1000 + index)
    return [[channel.arrival(int(rng.integers(0, DELAY_SPAN)), magnitude,
                             float(rng.uniform(-180, 180)))
             for magnitude in MAGNITUDES]
            for _ in range(dm.BRANCHES)]


def float_wrong(samples, training, config, symbols, decisions):
    """Wrong decisions of float_rls's recursion on the bit-true model's pick."""
    mask = np.array(dm.tap_mask(training.used))
    lam = config.lam / dm.ONE
    init_scale = min(config.init_scale, dm.INIT_SCALE_MAX) / 256.0
    inverse = np.diag(np.where(mask, init_scale, 0.0)).astype(complex)
    weights = np.zeros(dm.TAPS, dtype=complex)
    training_symbols = channel.training_symbols()
    history = []
    wrong = 0
    for n in range(dm.TRAINING_LENGTH + decisions):
        u = np.zeros(dm.TAPS, dtype=complex)
        for b in range(dm.BRANCHES):
            for m in range(dm.ARRIVALS):
                if training.used[b][m]:
                    x_i, x_q = samples[n + training.delays[b][m]][b]
                    u[dm.ARRIVALS * b + m] = (x_i + 1j * x_q) / 2048
        for lag in range(1, 5):
            if n - lag >= 0:
                u[dm.TAPS - 5 + lag] = history[n - lag]
        y = np.vdot(weights, u)
        if n < dm.TRAINING_LENGTH:
            d = training_symbols[n]
        else:
            d = float_rls.slice_float(y, config.mod)
            wrong += not np.isclose(d, symbols[n])
        history.append(d)
        pi = inverse @ u
        gain = pi / (lam + np.real(np.vdot(u, pi)))
        weights = weights + gain * np.conj(d - y)
        inverse = (inverse - np.outer(gain, np.conj(pi))) / lam
    return wrong


def run_channel(arguments):
    index, decisions, lam = arguments
    config = dm.config_for_lambda(lam, mod=dm.QAM16)
    symbols, _, samples = gen_cases.track(config, random_channel(index), decisions,
                                          seed=index + 1)
    training = dm.run_training(samples, config, decisions)
    fixed = gen_cases.symbol_errors(training, symbols, decisions)
    floating = float_wrong(samples, training, config, symbols, decisions)
    return index, fixed, training.loop.reinits, floating


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--channels", type=int, default=60)
    parser.add_argument("--decisions", type=int, default=1100)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--lambda", dest="lam", type=float, default=0.99,
                        help="forgetting factor; the three lambda fields are derived from it")
    parser.add_argument("--summary", action="store_true",
                        help="print only the channels where the two differ, and the totals")
    arguments = parser.parse_args()
    with Pool(arguments.jobs) as pool:
        results = pool.map(run_channel, [(index, arguments.decisions, arguments.lam)
                                         for index in range(arguments.channels)])
    limit = arguments.decisions // 100
    config = dm.config_for_lambda(arguments.lam)
    print(f"lambda {arguments.lam} (LAMBDA 0x{config.lam:04X}, LAMBDA_INV 0x{config.lam_inv:05X}, "
          f"LAMBDA_ISQRT 0x{config.lam_isqrt:05X}), {arguments.decisions} decisions a channel")
    print("channel  wrong  reinitialisations  float RLS wrong")
    for index, fixed, reinits, floating in results:
        if not arguments.summary or (fixed > limit) != (floating > limit) or reinits:
            print(f"{index:7d}  {fixed:5d}  {reinits:17d}  {floating:15d}")
    equalized = [r for r in results if r[3] <= limit]
    misses = [r for r in equalized if r[1] > limit]
    print(f"float RLS within 1% on {len(equalized)} of {len(results)} channels; bit-true model "
          f"within 1% on {len(equalized) - len(misses)} of those; "
          f"reinitialisations {sum(r[2] for r in results)} on "
          f"{sum(r[2] > 0 for r in results)} channels")
    if misses:
        worst = max(misses, key=lambda r: r[1])
        print(f"misses: {len(misses)}, the worst channel {worst[0]} with {worst[1]} wrong "
              f"against {worst[3]}")


if __name__ == "__main__":
    main()

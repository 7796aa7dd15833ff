"""Floating-point RLS on the Haarlem-DFE regressors, for quality figures."""

import numpy as np

import dfe_model as dm
from dfe_model import ARRIVALS, BRANCHES, ONE, QPSK, TAPS, TRAINING_LENGTH, tap_mask
from channel import training_symbols


def slice_float(y, mod):
    if mod == QPSK:
        return 0.5 * (np.sign(y.real) + 1j * np.sign(y.imag))

    def axis(value):
        level = 0.75 if abs(value) >= 0.5 else 0.25
        return level if value >= 0 else -level
    return axis(y.real) + 1j * axis(y.imag)


def run_float(samples, delays, used, config, decisions, modulations=None):
    """Errors d - y of every symbol, in units of full scale.

    samples[s][b] are the integer pairs the bit-true model sees, delays and used
    come from its pick, and modulations[k] is the slicer's modulation for
    tracking decision k (the configured one when omitted).
    """
    mask = np.array(tap_mask(used))
    lam = config.lam / ONE
    init_scale = min(config.init_scale, dm.INIT_SCALE_MAX) / 256.0
    inverse_correlation = np.diag(np.where(mask, init_scale, 0.0)).astype(complex)
    weights = np.zeros(TAPS, dtype=complex)
    training = training_symbols()
    history = []
    errors = []
    for n in range(TRAINING_LENGTH + decisions):
        u = np.zeros(TAPS, dtype=complex)
        for b in range(BRANCHES):
            for m in range(ARRIVALS):
                if used[b][m]:
                    x_i, x_q = samples[n + delays[b][m]][b]
                    u[ARRIVALS * b + m] = (x_i + 1j * x_q) / 2048
        for lag in range(1, 5):
            if n - lag >= 0:
                u[TAPS - 5 + lag] = history[n - lag]

        y = np.vdot(weights, u)
        if n < TRAINING_LENGTH:
            d = training[n]
        else:
            k = n - TRAINING_LENGTH
            mod = config.mod if modulations is None else modulations[k]
            d = slice_float(y, mod)
        error = d - y
        history.append(d)
        errors.append(error)

        pi = inverse_correlation @ u
        gain = pi / (lam + np.real(np.vdot(u, pi)))
        weights = weights + gain * np.conj(error)
        inverse_correlation = (inverse_correlation - np.outer(gain, np.conj(pi))) / lam
    return np.array(errors)


def tracking_mse(errors, skip=0):
    """Mean squared error magnitude over the tracking symbols after `skip` of them."""
    track = np.asarray(errors[TRAINING_LENGTH + skip:])
    return float(np.mean(np.abs(track) ** 2))

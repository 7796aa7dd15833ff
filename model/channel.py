"""Multipath channel and 12-bit sample stream for the Haarlem-DFE test cases."""

from dataclasses import dataclass

import numpy as np

from dfe_model import BRANCHES, QPSK, TRAINING_BITS

QPSK_LEVELS = np.array([0.5, -0.5])
QAM16_LEVELS = np.array([0.25, 0.75, -0.25, -0.75])
SYMBOL_POWER = 0.5


@dataclass(frozen=True)
class Arrival:
    delay: int
    gain: complex


def arrival(delay, magnitude, degrees):
    return Arrival(delay, magnitude * np.exp(1j * np.deg2rad(degrees)))


def training_symbols():
    levels = np.where(np.array(TRAINING_BITS) == 1, -0.5, 0.5)
    return levels * (1 + 1j)


def data_symbols(rng, modulations):
    """Random symbols, one per entry of `modulations` (QPSK or QAM16)."""
    modulations = np.asarray(modulations)
    index_i = rng.integers(0, 4, len(modulations))
    index_q = rng.integers(0, 4, len(modulations))
    qpsk = modulations == QPSK
    real = np.where(qpsk, QPSK_LEVELS[index_i % 2], QAM16_LEVELS[index_i])
    imag = np.where(qpsk, QPSK_LEVELS[index_q % 2], QAM16_LEVELS[index_q])
    return real + 1j * imag


def burst(rng, modulations):
    """Training followed by data symbols with the given modulation sequence."""
    return np.concatenate([training_symbols(), data_symbols(rng, modulations)])


def receive(symbols, branches, sample_count, snr_db, rng, active=None):
    """Complex baseband samples of every branch, before quantization.

    branches[b] lists the arrivals of branch b. Symbol k reaches sample k + delay,
    and symbols before 0 are silence. active[b][k] = False removes symbol k from
    branch b, while its noise stays. The noise is set from each branch's own
    received power at the training symbol power.
    """
    samples = np.zeros((sample_count, BRANCHES), dtype=complex)
    for b, arrivals in enumerate(branches):
        sent = np.zeros(sample_count, dtype=complex)
        length = min(len(symbols), sample_count)
        sent[:length] = symbols[:length]
        if active is not None:
            sent[:length] *= active[b][:length]
        for path in arrivals:
            samples[path.delay:, b] += path.gain * sent[:sample_count - path.delay]
        if snr_db is not None:
            power = SYMBOL_POWER * sum(abs(path.gain) ** 2 for path in arrivals)
            sigma = np.sqrt(power / 10 ** (snr_db / 10) / 2)
            samples[:, b] += sigma * (rng.standard_normal(sample_count)
                                      + 1j * rng.standard_normal(sample_count))
    return samples


def quantize(samples):
    """12-bit two's complement pairs, samples[s][b] = (I, Q), full scale +-1."""
    real = np.clip(np.round(samples.real * 2048), -2048, 2047).astype(int)
    imag = np.clip(np.round(samples.imag * 2048), -2048, 2047).astype(int)
    return [[(int(real[s, b]), int(imag[s, b])) for b in range(BRANCHES)]
            for s in range(samples.shape[0])]


def sample_word(sample):
    word = 0
    for b, (x_i, x_q) in enumerate(sample):
        word |= (((x_i & 0xFFF) << 12) | (x_q & 0xFFF)) << (24 * b)
    return word


def clipped_fraction(samples):
    limit = 2047.5 / 2048
    return float(np.mean((np.abs(samples.real) > limit) | (np.abs(samples.imag) > limit)))

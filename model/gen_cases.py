"""Writes the testbench cases of tests/cases/ from the bit-true model."""

import argparse
import pathlib

import numpy as np

import channel
import channel_sweep
import dfe_model as dm
import float_rls

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
SNR_DB = 30
SWEEP_DECISIONS = 1100
END_PAIR = (0xFFFFFFFF, 0x00000000)
WRITE = 0x100

A = channel.arrival


def hex_lines(words, digits):
    return "".join(f"{word:0{digits}X}\n" for word in words)


def pairs(entries):
    words = []
    for address, data in list(entries) + [END_PAIR]:
        words += [address, data]
    return words


def register_checks(training, profile_addresses=()):
    expected = training.registers()
    entries = [(address, expected[address])
               for address in (dm.REG_STATUS, dm.REG_SYMBOLS, dm.REG_REINITS, dm.REG_HELD)]
    entries += [(dm.REG_DELAYS + b, expected[dm.REG_DELAYS + b]) for b in range(dm.BRANCHES)]
    for address in profile_addresses:
        entries.append((WRITE | dm.REG_PROF_ADDR, address))
        entries.append((dm.REG_PROF_DATA, training.profile[address]))
    entries += [(dm.REG_TAP + i, expected[dm.REG_TAP + i]) for i in range(dm.TAPS)]
    return entries


def peak_addresses(training, branches=range(dm.BRANCHES), spread=0):
    addresses = []
    for b in branches:
        peak = training.delays[b][0]
        for tau in range(peak - spread, peak + spread + 1):
            if 0 <= tau < dm.DELAY_COUNT:
                addresses.append(dm.DELAY_COUNT * b + tau)
    return addresses


def fixed_errors(training):
    return np.array([complex(e_i, e_q) for e_i, e_q in training.errors]) / 8192


def symbol_errors(training, symbols, decisions):
    """Tracking decisions whose bits differ from the transmitted symbol."""
    wrong = 0
    for k, word in enumerate(training.decisions[:decisions]):
        sent = symbols[dm.TRAINING_LENGTH + k]
        mod = (word >> 36) & 1
        expected = 0
        for value in (sent.real, sent.imag):
            sign = int(value < 0)
            if mod == dm.QPSK:
                expected = (expected << 1) | sign
            else:
                expected = (expected << 2) | (sign << 1) | int(abs(value) > 0.5)
        wrong += ((word >> 32) & 0xF) != expected
    return wrong


class CaseWriter:
    def __init__(self, directory):
        self.directory = directory
        self.summary = []

    def write(self, name, suffix, text):
        path = self.directory / f"{name}.{suffix}"
        path.write_text(text)
        return path.stat().st_size

    def case(self, name, config, samples, decisions, registers, events=(), second_samples=None,
             note=""):
        size = self.write(name, "cfg", hex_lines(pairs(config.writes()), 8))
        size += self.write(name, "smp", hex_lines([channel.sample_word(s) for s in samples], 24))
        size += self.write(name, "dec", hex_lines(decisions, 10))
        size += self.write(name, "reg", hex_lines(pairs(registers), 8))
        if events:
            words = []
            for event in events:
                words += list(event)
            size += self.write(name, "evt", hex_lines(words + [0xFFFFFFFF], 8))
        if second_samples is not None:
            size += self.write(f"{name}_2", "smp",
                               hex_lines([channel.sample_word(s) for s in second_samples], 24))
        self.summary.append((name, len(decisions), size, note))
        return size


def workload_channel():
    return [
        [A(3, 0.45, 30), A(4, 0.25, -70), A(6, 0.15, 150)],
        [A(10, 0.40, -110), A(11, 0.28, 20), A(14, 0.15, -30)],
        [A(21, 0.42, 75), A(23, 0.22, -160), A(24, 0.16, 10)],
        [A(33, 0.38, -20), A(34, 0.26, 100), A(37, 0.18, -120)],
    ]


def track(config, branches, decisions, seed, modulations=None, active=None, snr_db=SNR_DB):
    """Burst, samples and the model's run for one training."""
    rng = np.random.default_rng(seed)
    if modulations is None:
        modulations = [config.mod] * (dm.samples_needed(decisions) - dm.TRAINING_LENGTH)
    symbols = channel.burst(rng, modulations)
    received = channel.receive(symbols, branches, dm.samples_needed(decisions), snr_db, rng,
                               active)
    samples = channel.quantize(received)
    return symbols, received, samples


def quality(name, config, samples, training, decisions, modulations=None):
    fixed = fixed_errors(training)[:dm.TRAINING_LENGTH + decisions]
    floating = float_rls.run_float(samples, training.delays, training.used, config, decisions,
                                   modulations)
    fixed_mse = float_rls.tracking_mse(fixed)
    float_mse = float_rls.tracking_mse(floating)
    print(f"{name}: error power after training, bit-true {fixed_mse:.3e} "
          f"({10 * np.log10(fixed_mse):.1f} dB), float RLS {float_mse:.3e} "
          f"({10 * np.log10(float_mse):.1f} dB), guard events {len(training.guard_symbols)}"
          f" at symbols {training.guard_symbols}")


def workload(writer):
    decisions = 300
    config = dm.Config(mod=dm.QAM16)
    branches = workload_channel()
    symbols, received, samples = track(config, branches, decisions, seed=1)
    training = dm.run_training(samples, config, decisions)
    quality("workload", config, samples, training, decisions)
    print(f"workload: symbol errors {symbol_errors(training, symbols, decisions)}, "
          f"clipped samples {channel.clipped_fraction(received):.4f}")
    registers = register_checks(training, peak_addresses(training, spread=1))
    writer.case("workload", config, samples, training.decisions[:decisions], registers,
                note="16-QAM, three arrivals a branch, 30 dB")


def rotations(writer):
    decisions = 60
    config = dm.Config(mod=dm.QPSK)
    for quarter in range(4):
        branches = [[A(a.delay, abs(a.gain), np.rad2deg(np.angle(a.gain)) + 90 * quarter)
                     if m == 0 else a for m, a in enumerate(arrivals)]
                    for arrivals in workload_channel()]
        symbols, _, samples = track(config, branches, decisions, seed=2)
        training = dm.run_training(samples, config, decisions)
        wrong = symbol_errors(training, symbols, decisions)
        print(f"rot{quarter}: symbol errors {wrong}, guard events {len(training.guard_symbols)}")
        writer.case(f"rot{quarter}", config, samples, training.decisions[:decisions],
                    register_checks(training),
                    note=f"QPSK, main arrivals turned by {90 * quarter} degrees")


def fade(writer):
    faded = 2000
    restored = 200
    decisions = faded + restored
    config = dm.Config(mod=dm.QPSK)
    symbol_count = dm.samples_needed(decisions)
    active = np.ones((dm.BRANCHES, symbol_count))
    active[3, dm.TRAINING_LENGTH:dm.TRAINING_LENGTH + faded] = 0
    symbols, _, samples = track(config, workload_channel(), decisions, seed=3, active=active)
    training = dm.run_training(samples, config, decisions)
    branch_taps = 0x7 << 9
    held = [n for n, mask in enumerate(training.held_history) if mask & branch_taps]
    others = [n for n, mask in enumerate(training.held_history) if mask & ~branch_taps]
    if held:
        print(f"fade: branch 3 taps held from pass {held[0]} to pass {held[-1]} "
              f"({len(held)} passes), other taps held in {len(others)} passes")
    else:
        print("fade: branch 3 taps never held")
    print(f"fade: symbol errors {symbol_errors(training, symbols, decisions)}, "
          f"guard events {len(training.guard_symbols)} at {training.guard_symbols}")
    quality("fade", config, samples, training, decisions)
    writer.case("fade", config, samples, training.decisions[:decisions], register_checks(training),
                note="QPSK, branch 3 noise only for 2,000 symbols, then 200 restored")


def fullscale(writer):
    decisions = 40
    config = dm.Config(mod=dm.QPSK)
    magnitude = 2047 / 1024
    branches = [[A(0, magnitude, 0)], [A(17, magnitude, 90)], [A(40, magnitude, 180)],
                [A(63, magnitude, 270)]]
    symbols, received, samples = track(config, branches, decisions, seed=4, snr_db=None)
    training = dm.run_training(samples, config, decisions)
    peaks = [max(training.profile[64 * b:64 * b + 64]) for b in range(dm.BRANCHES)]
    print(f"fullscale: profile peaks {[hex(p) for p in peaks]}, delays {training.delays}, "
          f"guard events {len(training.guard_symbols)}")
    registers = register_checks(training, peak_addresses(training, spread=1))
    writer.case("fullscale", config, samples, training.decisions[:decisions], registers,
                note="samples at +-2047, one arrival a branch, delays 0 and 63")


def modchange(writer):
    decisions = 120
    switch = 40
    config = dm.Config(mod=dm.QPSK)
    count = dm.samples_needed(decisions) - dm.TRAINING_LENGTH
    modulations = [dm.QPSK] * switch + [dm.QAM16] * (count - switch)
    symbols, received, samples = track(config, workload_channel(), decisions, seed=5,
                                       modulations=modulations)
    events = [(switch, dm.REG_CTRL, dm.QAM16)]
    training = dm.run_training(samples, config, decisions, changes=events)
    print(f"modchange: symbol errors {symbol_errors(training, symbols, decisions)}, "
          f"guard events {len(training.guard_symbols)}, "
          f"clipped samples {channel.clipped_fraction(received):.4f}")
    quality("modchange", config, samples, training, decisions, modulations[:decisions])
    writer.case("modchange", config, samples, training.decisions[:decisions],
                register_checks(training), events=events,
                note="QPSK, then 16-QAM from decision 40 by a CTRL write")


def retrain(writer):
    restart = 30
    decisions = 60
    config = dm.Config(mod=dm.QPSK)
    symbols, _, samples = track(config, workload_channel(), restart, seed=6)
    first = dm.run_training(samples, config, restart)
    second_channel = [
        [A(7, 0.42, -45), A(9, 0.24, 120), A(10, 0.14, 60)],
        [A(2, 0.45, 160), A(3, 0.22, -20), A(5, 0.17, 80)],
        [A(28, 0.40, -150), A(29, 0.27, 40), A(32, 0.15, -90)],
        [A(50, 0.44, 10), A(52, 0.20, -100), A(53, 0.18, 170)],
    ]
    second_symbols, _, second_samples = track(config, second_channel, decisions, seed=7)
    second = dm.run_training(second_samples, config, decisions)
    wrong = (symbol_errors(first, symbols, restart)
             + symbol_errors(second, second_symbols, decisions))
    print(f"retrain: delays {first.delays} then {second.delays}, symbol errors {wrong}")
    events = [(restart, dm.REG_CTRL, dm.CTRL_START | config.mod)]
    writer.case("retrain", config, samples,
                first.decisions[:restart] + second.decisions[:decisions],
                register_checks(second, peak_addresses(second)), events=events,
                second_samples=second_samples,
                note="START at decision 30, then a new training on another channel")


def fourarrivals(writer):
    decisions = 60
    config = dm.Config(mod=dm.QPSK)
    branches = workload_channel()
    branches[0] = [A(8, 0.40, 0), A(11, 0.36, 45), A(15, 0.35, 45), A(20, 0.34, 45)]
    symbols, _, samples = track(config, branches, decisions, seed=18)
    training = dm.run_training(samples, config, decisions)

    # the pick must keep the 0 degree arrival, which |Re|+|Im| would drop
    sums = training.sums[:dm.DELAY_COUNT]
    delays = [a.delay for a in branches[0]]
    by_magnitude = sorted(delays, key=lambda tau: -(abs(sums[tau][0]) + abs(sums[tau][1])))
    print(f"fourarrivals: pick {training.delays[0]}, |Re|+|Im| order {by_magnitude}, "
          f"symbol errors {symbol_errors(training, symbols, decisions)}")
    assert 8 in training.delays[0] and 8 not in by_magnitude[:3]
    writer.case("fourarrivals", config, samples, training.decisions[:decisions],
                register_checks(training, peak_addresses(training, branches=[0], spread=0)),
                note="branch 0 with four arrivals, strongest at 0 degrees")


def starve(writer):
    decisions = 80
    config = dm.Config(mod=dm.QPSK)

    # Branch 3's main arrival comes 32 samples after every other arrival, so a loop that is
    # short of samples waits for that delay in full.
    branches = [
        [A(3, 0.45, 30), A(4, 0.25, -70), A(6, 0.15, 150)],
        [A(10, 0.40, -110), A(11, 0.28, 20), A(14, 0.15, -30)],
        [A(16, 0.42, 75), A(18, 0.22, -160), A(19, 0.16, 10)],
        [A(52, 0.40, -20), A(20, 0.24, 100), A(17, 0.16, -120)],
    ]
    symbols, _, samples = track(config, branches, decisions, seed=9)
    training = dm.run_training(samples, config, decisions)
    others = [training.delays[b][m] for b in range(dm.BRANCHES) for m in range(dm.ARRIVALS)
              if training.used[b][m] and (b, m) != (3, 0)]
    print(f"starve: delays {training.delays}, symbol errors "
          f"{symbol_errors(training, symbols, decisions)}")
    assert training.used[3][0] and training.delays[3][0] == 52 and max(others) <= 20
    writer.case("starve", config, samples, training.decisions[:decisions],
                register_checks(training),
                note="QPSK, branch 3's main arrival latest at delay 52, for gaps and stalls")


def sparse(writer):
    decisions = 60
    config = dm.Config(mod=dm.QPSK, threshold=0x04000000)
    branches = [
        [A(3, 0.50, 20), A(5, 0.15, -60)],
        [A(10, 0.45, -100), A(11, 0.35, 40), A(14, 0.10, 0)],
        [A(21, 0.45, 75), A(23, 0.32, -160), A(24, 0.30, 10)],
        [A(33, 0.20, -20)],
    ]
    symbols, _, samples = track(config, branches, decisions, seed=10)
    training = dm.run_training(samples, config, decisions)
    counts = [sum(used) for used in training.used]
    print(f"sparse: arrivals used {counts}, symbol errors "
          f"{symbol_errors(training, symbols, decisions)}")
    assert counts == [1, 2, 3, 0]
    writer.case("sparse", config, samples, training.decisions[:decisions],
                register_checks(training, peak_addresses(training, branches=[0, 3])),
                note="raised THRESHOLD, 1, 2, 3 and 0 arrivals used")


def three_arrival_channel():
    return [
        [A(1, 0.45, 21), A(5, 0.25, 102), A(27, 0.15, -38)],
        [A(17, 0.45, 98), A(25, 0.25, 35), A(31, 0.15, -41)],
        [A(0, 0.45, 135), A(25, 0.25, 1), A(28, 0.15, -55)],
        [A(6, 0.45, -50), A(14, 0.25, 121), A(28, 0.15, 178)],
    ]


def threearrivals(writer):
    decisions = 1100
    config = dm.Config(mod=dm.QAM16)
    symbols, _, samples = track(config, three_arrival_channel(), decisions, seed=1)
    training = dm.run_training(samples, config, decisions)
    wrong = symbol_errors(training, symbols, decisions)
    print(f"threearrivals: symbol errors {wrong}, reinitialisations {training.loop.reinits}")
    quality("threearrivals", config, samples, training, decisions)

    # A matrix that loses its positive definiteness turns these decisions wrong
    # by the hundred. A floating-point RLS makes 4 wrong on the same samples.
    assert wrong <= decisions // 100 and training.loop.reinits == 0
    writer.case("threearrivals", config, samples, training.decisions[:decisions],
                register_checks(training),
                note="16-QAM, three arrivals a branch spread over 31 symbols, 1,100 decisions")


def slowforget(writer):
    decisions = 300
    config = dm.config_for_lambda(0.999, mod=dm.QAM16)
    symbols, _, samples = track(config, workload_channel(), decisions, seed=1)
    training = dm.run_training(samples, config, decisions)
    wrong = symbol_errors(training, symbols, decisions)
    print(f"slowforget: symbol errors {wrong}, guard events {len(training.guard_symbols)} "
          f"at {training.guard_symbols}")
    assert training.loop.reinits == 0 and wrong == 0
    writer.case("slowforget", config, samples, training.decisions[:decisions],
                register_checks(training), note="workload channel at lambda 0.999")


def swept_channel(writer, name, config, index, note):
    decisions = 300

    # A burst's symbols and noise depend on its length, so the burst is drawn for the
    # channel sweep's 1,100 decisions and then cut. The case keeps the sweep's decisions.
    symbols, _, samples = track(config, channel_sweep.random_channel(index), SWEEP_DECISIONS,
                                seed=index + 1)
    samples = samples[:dm.samples_needed(decisions)]
    training = dm.run_training(samples, config, decisions)
    wrong = symbol_errors(training, symbols, decisions)
    floating = channel_sweep.float_wrong(samples, training, config, symbols, decisions)
    print(f"{name}: symbol errors {wrong}, reinitialisations {training.loop.reinits}, "
          f"float RLS symbol errors {floating}")
    assert wrong <= decisions // 100 and training.loop.reinits == 0
    writer.case(name, config, samples, training.decisions[:decisions], register_checks(training),
                note=note)


def closearrivals(writer):
    # Taps of arrivals one or two symbols apart keep diagonals above 4.0 and must go on
    # forgetting. Held there, they turn about a quarter of these decisions wrong.
    swept_channel(writer, "closearrivals", dm.Config(mod=dm.QAM16), 164,
                  note="16-QAM, random channel 164 with arrivals one and two symbols apart")


def slowarrivals(writer):
    # At lambda 0.999 a matrix step of 2^-10 below 2.0 takes P's smallest eigenvalue below
    # zero within about 200 passes on this channel.
    swept_channel(writer, "slowarrivals", dm.config_for_lambda(0.999, mod=dm.QAM16), 34,
                  note="16-QAM, random channel 34 at lambda 0.999, arrivals over 42 symbols")


def guard(writer):
    decisions = 200
    config = dm.Config(mod=dm.QAM16)
    symbols, _, samples = track(config, workload_channel(), decisions, seed=1)

    # LAMBDA_INV and LAMBDA_ISQRT of lambda 0.8 while LAMBDA stays at 0.99. The hold limit
    # follows LAMBDA, so a weak direction's diagonal grows past the end of the range.
    events = [
        (40, dm.REG_LAMBDA_INV, 0x14000),
        (40, dm.REG_LAMBDA_ISQRT, 0x11E37),
        (120, dm.REG_LAMBDA_INV, config.lam_inv),
        (120, dm.REG_LAMBDA_ISQRT, config.lam_isqrt),
    ]
    training = dm.run_training(samples, config, decisions, changes=events)
    wrong = symbol_errors(training, symbols, decisions)
    print(f"guard: symbol errors {wrong}, guard events {len(training.guard_symbols)} "
          f"at {training.guard_symbols}")

    # The bench's only run through the guard and the reinitialisation
    assert training.guard_symbols
    writer.case("guard", config, samples, training.decisions[:decisions],
                register_checks(training), events=events,
                note="LAMBDA_INV and LAMBDA_ISQRT of lambda 0.8 from decision 40 to 120, "
                     "so the guard fires")


def widesums(writer):
    decisions = 100
    config = dm.Config(mod=dm.QAM16, lam=0x8000, lam_inv=0x1FFFF, lam_isqrt=0x16A0A,
                       init_scale=0x0FFF, threshold=0)
    rng = np.random.default_rng(11)
    raw = rng.integers(-2048, 2048, size=(dm.samples_needed(decisions), dm.BRANCHES, 2))
    samples = [[(int(raw[s, b, 0]), int(raw[s, b, 1])) for b in range(dm.BRANCHES)]
               for s in range(len(raw))]

    # The model raises if a wide sum leaves its width
    training = dm.run_training(samples, config, decisions)
    print(f"widesums: reinitialisations {training.loop.reinits}")
    writer.case("widesums", config, samples, training.decisions[:decisions],
                register_checks(training),
                note="lambda 0.5, INIT_SCALE 0x0FFF, uniform samples, every arrival used")


README_HEAD = """\
Test cases
==========

Generated by ``model/gen_cases.py`` (``python3 model/gen_cases.py``), which
writes every file in this folder from the bit-true model in ``model/``. Do not
edit them by hand. The seeds are fixed, so a second run gives the same bytes.

Each case ``NAME`` has ``NAME.cfg`` (register writes before START),
``NAME.smp`` (one 96-bit sample word per line), ``NAME.dec`` (expected
decision words), ``NAME.reg`` (register checks once the loop has stalled),
and where needed ``NAME.evt`` (register writes during tracking) and
``NAME_2.smp`` (the samples of a second training).

"""


def write_readme(directory, summary):
    rows = [("case", "decisions", "bytes", "stimulus")]
    rows += [(name, str(count), str(size), note) for name, count, size, note in summary]
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    (directory / "README.rst").write_text(README_HEAD + "\n".join(lines) + "\n")


GENERATORS = {
    "workload": workload,
    "rotations": rotations,
    "fade": fade,
    "fullscale": fullscale,
    "modchange": modchange,
    "retrain": retrain,
    "fourarrivals": fourarrivals,
    "starve": starve,
    "sparse": sparse,
    "threearrivals": threearrivals,
    "widesums": widesums,
    "slowforget": slowforget,
    "closearrivals": closearrivals,
    "slowarrivals": slowarrivals,
    "guard": guard,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("--only", nargs="*", choices=sorted(GENERATORS),
                        help="generate these cases and leave the README alone")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    writer = CaseWriter(arguments.out)
    for name, generate in GENERATORS.items():
        if not arguments.only or name in arguments.only:
            generate(writer)
    if not arguments.only:
        write_readme(arguments.out, writer.summary)
    total = sum(size for _, _, size, _ in writer.summary)
    print(f"{len(writer.summary)} cases, {total} bytes")


if __name__ == "__main__":
    main()

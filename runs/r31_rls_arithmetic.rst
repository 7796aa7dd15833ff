r31: the RLS arithmetic on close arrivals and at slow forgetting
================================================================

Up to r30 the matrix held its parts with a 1-bit exponent (steps of 2^-16
below 0.25 and 2^-10 up to 16), a tap was held at a diagonal of 4.0, and
every tap that was not held took a diagonal load of 2^-11. The bench compares
the RTL with the bit-true model, so neither fault below could show there.

Faults
------

Both were found with ``model/channel_sweep.py``: random channels with three
arrivals a branch at 0.45, 0.25 and 0.15, delays below 40, random phases,
16-QAM, 30 dB and 1,100 tracking decisions, against a floating-point RLS of
the same structure on the model's own pick.

- Channel 164 at lambda 0.99 made 516 wrong decisions, the floating-point RLS
  none. P stayed positive definite. Its arrivals lie one or two symbols
  apart, so their taps' diagonals are above 4.0 on a healthy channel, and
  holding them stopped their forgetting. Six channels of 1,500 were lost
  this way at lambda 0.99.
- Channel 34 at lambda 0.999 made 708 wrong, against none. P's smallest
  eigenvalue over the used taps went below zero near pass 120, while a
  weakly excited direction still had an eigenvalue near 7, and the guard
  fired only at pass 212. After the reinitialisation the decision-directed
  loop did not recover.

Fix
---

The specification's sections Dual fixed point, Forgetting and the matrix
guard and Matrix pass, and the design review's section RLS arithmetic after
run r30, give the arithmetic. In short:

- Matrix parts have a 2-bit exponent and a 14-bit significand, with steps of
  2^-16, 2^-13, 2^-11 and 2^-9 in ranges that end at 0.125, 1, 4 and 16.
- A tap holds at H = 16 lambda^4 - 1/32, from LAMBDA's top eight bits.
- The load of a tap that is not held is one rounding step of the range of
  its diagonal as read.
- u''(n+1) takes the LAMBDA_ISQRT of the pass that forms it, which is what
  the RTL always did. The new guard case found the difference.

The first version tried kept the 1-bit exponent with steps of 2^-13 below
2.0, held taps at 16 lambda^2 and loaded half a step. Its review found that
at lambda 0.999 it lost 16 channels (channel 1473 with 264 wrong) and
reinitialised P on 190, and that it lost strong, clipped QPSK channels at
lambda 0.6 to 0.8. The four ranges with a half-step load and the lambda^4
limit lost one channel at 0.999 (1314, 131 wrong) and reinitialised on 26.
A whole step removed those.

The load was chosen in trials on a copy of the model with the format and
the load as settings (not kept), on the 193 channels that differed or
reinitialised in either 0.999 sweep. A whole step left one reinitialisation
and no loss. A quarter step left 67 reinitialisations and lost channel 701
(375 wrong). A whole step costs channel 856 at lambda 0.997, which makes 187
wrong against none for the floating-point RLS (183 at half a step, none at a
quarter step), exactly as the previous arithmetic did.

Sweeps
------

``python3 model/channel_sweep.py --channels 1500 --jobs 10 --lambda L
--summary``, before with the previous model (commit 62a4f97) and the
present sweep script, after with the present model. "Equalized" counts the
channels where the floating-point RLS makes at most 1% wrong, and "kept" the
ones of those where the model does too. The worst channel is the model's
worst among the equalized ones.

======= ========= ============ ================ ============ ================ ===================
lambda  equalized kept, before reinit., before  kept, after  reinit., after   worst after (float)
======= ========= ============ ================ ============ ================ ===================
0.99    380       349          0                377          0                764: 14 (11)
0.995   384       358          19 on 16         377          0                975: 20 (8)
0.997   389       366          29 on 24         385          0                856: 187 (0)
0.999   386       348          191 on 95        382          1 on 1           1314: 15 (4)
======= ========= ============ ================ ============ ================ ===================

Before, the worst channels were 856 with 603 wrong at 0.99, 593 with 496 at
0.995, 856 with 187 at 0.997 and 34 with 708 at 0.999, each against none.
After, every channel the model misses at 0.99, 0.995 and 0.999 makes 12 to
20 wrong where the floating-point RLS makes 4 to 11. The one reinitialisation
at 0.999 is on channel 406, whose decisions are all right.

Low lambda was checked in trials (script not kept) on strong QPSK channels
with the workload case's delays, main arrivals at 2.0 (clipped) and at 1.0,
seeds 8 and 9, and lambda 0.5 to 0.9. Before, the clipped channel made 785
and 573 wrong at lambda 0.5 and 313 at 0.6 (seed 8). After, all twenty runs
make none and reinitialise nothing. The four ranges with a hold at
16 lambda^2 made 629 wrong at 0.6, 461 and 801 at 0.7 and 128 and 294 at 0.8
on the clipped channel.

Bench
-----

``model/gen_cases.py`` has three new cases, which ``+test=channels`` runs:

============= ============================================================ ======================= =====================
case          stimulus                                                     previous model          present model
============= ============================================================ ======================= =====================
closearrivals channel 164, reset settings, the first 300 decisions          80 wrong                none (float RLS none)
slowarrivals  channel 34 at lambda 0.999, the first 300 decisions           100 wrong, 1 reinit.    none (float RLS none)
guard         workload channel, LAMBDA_INV and LAMBDA_ISQRT of lambda 0.8   no guard event          9 reinitialisations,
              from decision 40 to 120 with LAMBDA at 0.99                                           none wrong
============= ============================================================ ======================= =====================

Each generator fails above 1% wrong or on a reinitialisation (guard fails
without one), and each ran against the previous model once and failed there.
slowforget keeps its stimulus and now checks for no reinitialisation and no
wrong decision, because its guard no longer fires. The guard case found the
u'' timing difference (B4 of the design review): from decision 56 the RTL
differed in the soft values by one LSB. Model tests cover both random
channels at 1,100 decisions, the ranges, the hold limit at three values of
LAMBDA, the load and the u'' timing.

``signoff run signoff/haarlem_dfe.toml --only lock,design,bench,coverage,mutants``
on commit 61984e2: design 14 of 14, bench 16 of 16 (207 cycles a
symbol), coverage 98.9% of lines and 98.2% of branches, and mutants 27 of
30 and 16 of 20, all passing. On commit 61806ed (below) the same, at 208
cycles a symbol. The survivors there are 14, 21 and 22 of the whole draw and
93, 101, 104 and 106 of the control draw. 22 is the former 21 (lane 1 reads
``k_data`` outside the vector) and 101 the former 99 (a read on the second
slot of an entry). The others were not matched to the survivors that
run record r19 proved, and no proof was run for this draw.

RTL and timing
--------------

The placement of ``make signoff`` at commit 61984e2 (run r32) missed setup
by 0.420 ns after its repair, on 32 endpoints, the lanes' held flags. The
written diagonal went through the scale's rounding, the range pick and the
17-bit compare with the hold limit in one cycle. The compare now reads the
write register in the next cycle, and a lane reports the end of its pass a
cycle later, so that the last diagonal's flag is in before the gain unit
takes the flags. A symbol takes 208 cycles instead of 207, and the bench
passes unchanged.

The lanes take the four ranges in their update cycle with four rounding
adders a part. Timed on the synthesized netlist alone (slow corner, no wires,
ideal clocks, ``report_checks`` on ``1_synth.v``):

================================= ============ ============ ============ ================
netlist                           cells        update path  v path       worst path
================================= ============ ============ ============ ================
r30's                             81,348       5.43 ns      5.23 ns      5.52 ns (SRAM)
s32, four ranges                  80,782       6.49 ns      7.21 ns      7.50 ns (limit)
s34, aligned products, present    84,580       5.13 ns      5.41 ns      5.80 ns
================================= ============ ============ ============ ================

s32 aligned each product in the cycle that uses it, which took 1.3 ns in
select fanout alone, and formed the hold limit from LAMBDA in one cycle. In s34 each lane product is aligned in the multiplier's product
stage (``rtl/lane_multiplier.sv``), and the hold limit is formed in two
registered steps from LAMBDA. Its worst paths are a lane's held flags
(through the scale's rounding and the limit compare) and the gain unit's
pi, both at 5.80 ns, against r30's 5.52 ns.

Not run
-------

A variant of the model that also loads a held tap while its diagonal is
below H + 1/4 (the design review's H1) gave the same sweep figures as the
present model at lambda 0.99 and 0.999. It is not built.

No sign-off was made of this RTL (run record r33 has its two stopped
``make signoff`` runs and a trial of the later stages), so the README's
layout figures are r30's, of the previous arithmetic. The mutant proofs of
``tests/mutants`` were not run again. Their patch of mutant 21 and the file
list of mutant 99 were brought to the new ``rls_lane.sv``.

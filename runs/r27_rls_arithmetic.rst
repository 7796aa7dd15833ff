r27: the RLS arithmetic on channels with spread arrivals, and the wide sums
===========================================================================

Up to r26 the matrix held its coarse entries in steps of 2^-8 (below 64), a
tap was held at a diagonal of 16.0, and t = v - k c was formed in 34 bits.
The bench compares the RTL with the bit-true model, so neither fault below
could show there: the RTL followed the model bit for bit.

The equalizer lost on three spread arrivals
--------------------------------------------

The channel has three arrivals a branch at 0.45, 0.25 and 0.15 with delays up
to 31 symbols (branch 0 at 1, 5 and 27; branch 1 at 17, 25 and 31; branch 2
at 0, 25 and 28; branch 3 at 6, 14 and 28), 30 dB, 16-QAM, reset settings
(lambda 0.99, INIT_SCALE 8.0) and 1,100 tracking decisions. The model made
504, 629, 276 and 435 wrong decisions for noise seeds 1 to 4, with 4 to 7
reinitialisations, where a floating-point RLS of the same structure makes 4,
6, 3 and 0.

The cause, traced in the model for seed 1: over the used taps P's smallest
eigenvalue fell below zero 90 to 115 passes after each initialisation, while
its diagonal stayed positive. Six used taps then had their diagonals in the
coarse range, whose step of 2^-8 is as large as an eigenvalue near 0.01, so
the rounding of a pass moves that eigenvalue by about its own size. The guard
tests only the current u^H P u, and a_sum turned negative 50 to 80 passes
later, while k came from an indefinite P and drove the taps away. After three
or four such cycles the decision-directed loop did not recover.

The fix has two parts, both in the specification's sections Dual fixed point
and Forgetting and the matrix guard:

- Matrix entries have their own coarse range, X / 2^10 (below 16). pi, k and
  c keep X / 2^8 (below 64). A tap is held at a diagonal of 4.0, a quarter of
  the new range, which is still a coarse significand of 4096. INIT_SCALE is
  taken as at most 0x0FFF, the largest value the range holds.
- The write-back of every diagonal entry whose tap is not held adds 2^-11
  before rounding and scaling. A held tap gets none, so a dead tap's diagonal
  does not climb to the end of the range.

The step and the load were chosen in trials on a copy of the model with
both as settings (not kept), on the four seeds and on random channels of the
kind below. A coarse step of 2^-9 without a load (range 32, held at 8.0) made
176, 39, 124 and 237 wrong on seeds 1 to 4. A step of 2^-10 without a load
made 161, 7, 4 and 0, with 45 reinitialisations over 60 channels. With the
step of 2^-10 and the load, seeds 1 to 4 give 4, 6, 4 and 0 at 2^-12 and at
2^-11. Over 120 channels at lambda 0.995 a load of 2^-12 left 29
reinitialisations and 2^-11 left 4; at 0.95, 0.98 and 0.99 neither left any.
2^-12 made about 10% fewer wrong decisions over the channels at 0.99 (38,515
against 44,232 over 200), most of them on channels that no RLS here
equalizes. We took 2^-11 for its margin.

=========================== ============== ============== ==============
seed (the channel above)    before         after          float RLS
=========================== ============== ============== ==============
1                           504 (5 reinit) 4 (0)          4
2                           629 (4)        6 (0)          6
3                           276 (7)        4 (0)          3
4                           435 (6)        0 (0)          0
=========================== ============== ============== ==============

``model/channel_sweep.py`` runs 60 random channels of that kind (three
arrivals a branch at 0.45, 0.25 and 0.15, delays below 40, random phases,
30 dB, 1,100 decisions), with the floating-point recursion on the model's
own pick::

    before: float RLS within 1% on 14 of 60 channels; bit-true model within 1% on 11 of those; reinitialisations 194
    after:  float RLS within 1% on 14 of 60 channels; bit-true model within 1% on 12 of those; reinitialisations 0

The two channels that stay above 1% make 14 and 20 wrong decisions, against
0 and 11 for the floating-point RLS. On channel 35 the count is 14 with any
load from 0 to 2^-10, so the load is not its cause. On the bench's cases the
case generator prints (before, after):

============= ============================================ ============================================
case          before                                       after
============= ============================================ ============================================
workload      -37.1 dB, 4 reinitialisations in 300          -38.0 dB, none (float RLS -38.2 dB)
fade          -35.4 dB, 20 reinitialisations in 2,200       -36.0 dB, none (float RLS -36.4 dB)
modchange     -37.0 dB, 1 reinitialisation                  -37.7 dB, none (float RLS -37.9 dB)
rot0 to rot3  1 reinitialisation in three of them           none
fullscale     4 reinitialisations in 40                     none
threearrivals (new)                                        4 wrong of 1,100, none (float RLS 4 wrong)
widesums      (new)                                        none, no wide sum beyond its width
slowforget    (new)                                        2 reinitialisations in 300 (lambda 0.999)
============= ============================================ ============================================

The decisions of every other case are right before and after.

Review and the changes that came from it
----------------------------------------

The fix above was reviewed before the RTL was changed (the specification's
design review, F1 to F8). Two findings changed the arithmetic again:

- F2: with full-scale samples c = pi^H u'' reached 104 in the first pass after
  an initialisation and was clamped at 64, so pi(1) was not P(0) u(1) and P
  was indefinite after one pass. c now has its own coarse range, X / 2^4
  (below 1024). fullscale went from 3 reinitialisations to none.
- F3: the initialising pass and a guard pass wrote no held flags, so the two
  passes after them scaled every tap by lambda^-1. At lambda 0.5 an initial
  15.996 went past the matrix range at once (widesums: 21 reinitialisations in
  100 decisions). Both now write the flags of the initial matrix, and the two
  passes after them scale with those flags. widesums went to none.

The review also found that the guard fires again at lambda 0.997 and above
(F4). On the workload channel at lambda 0.999 the model reinitialises P twice
in 300 decisions with every decision right; that is the new case slowforget,
which is now the bench's only run through the guard. On the workload case at
lambda 0.99, six of the twelve feedforward taps are held on average (301
passes, seed 1), and tap 0 in 55% of them (F6).

The wide sums
-------------

With LAMBDA 0.5 and INIT_SCALE 0x0FFF, pi, k and c can reach the ends of
their range (64), and k c alone then reaches 2^33 at 20 fractional bits, so
t = v - k c (34 bits) could wrap. The specification claimed that no wide sum
could overflow. The bounds are now derived in its section Number formats:
v is below 2^30 (matrix parts below 16) and, with c below 1024, k c at most
2^37, so t takes 39 bits. a_sum, v, c and k stay within 34 bits and the
write-back sum within 40. The model's ``fits`` raises where it used to wrap,
and ``test_t_needs_39_bits`` forms the bound. The stream of the request (uniform samples, LAMBDA 0.5,
LAMBDA_INV 0x1FFFF, LAMBDA_ISQRT 0x16A0A, INIT_SCALE 0x0FFF, THRESHOLD 0,
16-QAM, 100 decisions) gave no wrap in 48 draws of the previous model here, so
the wrap itself was not reproduced; the bound shows it can occur. The new
case widesums runs such a stream through the new model with every sum
checked.

Checks seen to fail on the previous arithmetic
----------------------------------------------

- The case generator's check on threearrivals (at most 1% wrong and no
  reinitialisation) stops the previous model with an AssertionError.
- ``test_three_arrival_channel_stays_equalized`` fails for all four seeds on
  the previous model.
- ``test_initial_matrix_sets_held_flags`` and
  ``test_large_initial_scale_at_half_lambda_keeps_the_matrix`` fail on the
  model without the flags of F3, which also gives widesums 23
  reinitialisations.

RTL and bench
-------------

The RTL follows the model bit for bit. In the lanes a coarse matrix entry
enters the v products and the update with 10 fractional bits, the write-back
rounds to the matrix range, and the load is added to the real part of the
aligned diagonal entry a stage before the update, so the one-cycle
accumulate and rescale keeps its depth. In the gain unit c is converted with
its own range, the k c products and t are 39 bits wide in the reduce
pipeline, and the initialising and guard passes load both generations of
held flags. The sequencer clamps INIT_SCALE where it latches it.

The bench took the three new cases as one run (``+test=arithmetic``), since
the sign-off allows twelve runs. Two checks were added for mutants that
survived the new draw: core reads on a quiet port must be acknowledged
within 5 clk_reg cycles (mutant 91, the register file's send stuck on, whose
reads came in cycles 6 to 9), and HELD must read 0 after a START until the
initialising pass (mutant 104, the gain unit's clearing of the flags stuck
off). The register run's STATUS read during a training now accepts track in
the pass between the last training symbol and the first decision, a window
that the fullscale training entered once its reinitialising passes were
gone.

``signoff run --only lock,design,bench,coverage,mutants`` at commit
03a6210::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_cycles_per_symbol=207

The survivors are the six that ``make prove-mutants`` and the four-state
check settle (13, 20, 21, 99, 102 and 109; run record r19). The workload
takes 207.00 cycles a symbol against 205.72 before, because the old
arithmetic reinitialised P four times in that run and a reinitialising pass
is shorter. The limit is 212.

The netlist is about 1,000 cells larger (83,875 cells in a synthesis of the
first RTL step), and sizing the core from it at 53% gave a die of
2,801.8 x 1,761.5 um, over the die-area target. The outline is now frozen at
the release's, which gives a start utilization of 53.2% on that netlist.

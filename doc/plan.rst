Haarlem-DFE specification
=========================

Haarlem-DFE equalizes the four diversity branches (two antennas, two
frequencies) of the quad-diversity troposcatter modem. A training burst is
correlated against the known 63-symbol sequence, the three strongest arrivals
of each branch are picked, and from then on only those twelve delays are
filtered. A four-tap feedback filter cancels postcursors of past decisions, a
slicer makes QPSK or 16-QAM decisions, and an exponentially weighted RLS
updates all 16 taps after every symbol. The block is one flat level,
``haarlem_dfe``, in IHP SG13G2 at 137.5 MHz.

This document is the specification that the RTL, the reference model in
``model/`` and the testbench are written from. The ports and registers are
specified in *Haarlem-DFE interface*.

Normal operation
----------------

Software writes the configuration (modulation, forgetting factor, initial
matrix scale, peak threshold) and writes ``CTRL.START``. The core then goes
through these states:

=========== ====================================================================
state       what happens
=========== ====================================================================
idle        ``smp_ready`` is low and no pass runs. The reset state.
capture     Samples are accepted into the four history banks from index 0.
correlate   Entered once samples 0 to 125 are written. Each branch is
            correlated over delays 0 to 63, and the peak picker keeps the
            three largest profile entries of each branch.
replay      An initialising pass, then symbols 0 to 62 are run again from the
            history banks with the known training symbols as decisions.
track       Decision-directed from symbol 63. Decisions leave on the decision
            stream.
=========== ====================================================================

``CTRL.STOP`` returns the core to idle at the next symbol boundary.
``CTRL.START`` in any state other than idle starts a new training at the next
symbol boundary: the history is discarded, the next accepted sample becomes
index 0, and decisions already sliced stay in the output queue. Outside replay
and track a symbol boundary is any cycle. In replay and track it is a cycle in
which the engine has finished its pass and the next pass has not started. A
loop that waits for samples or for ``dec_ready`` is at a symbol boundary, so
START and STOP take effect without more input.

Training sequence
~~~~~~~~~~~~~~~~~

The training bits come from the Fibonacci LFSR of x^6 + x^5 + 1. The state
r1 to r6 starts at all ones. For k = 0 to 62 the output bit is b_k = r6, then
the register shifts (r6 takes r5, and so on) and r1 takes r5 XOR r6. The first
bits are 1111110000010000. Symbol k is t(k) = (+0.5, +0.5) for b_k = 0 and
(-0.5, -0.5) for b_k = 1, which are QPSK points.

Sample n0, the first sample accepted after the start, carries the first
training symbol through a path of delay 0. Index s counts samples from n0.

Correlation and pick
~~~~~~~~~~~~~~~~~~~~

For branch b and delay tau = 0 to 63 the correlator forms, with s_k = +1 for
b_k = 0 and -1 for b_k = 1 and integer samples (xI, xQ)::

    re = sum over k = 0..62 of s_k * (xI(k + tau) + xQ(k + tau))
    im = sum over k = 0..62 of s_k * (xQ(k + tau) - xI(k + tau))
    profile(b, tau) = (re*re + im*im) >> 4            (unsigned 32 bits)

This is the squared magnitude of sum x t* up to a constant. It is exact: the
largest value, 4 * 63^2 * 2048^2 / 16 = 4.16e9, fits 32 bits. The profile
SRAM holds ``profile(b, tau)`` at address ``64*b + tau``.

The peak picker keeps, for each branch, the three largest profile entries that
are strictly greater than ``THRESHOLD``. Ties go to the shorter delay. Arrival
m = 0 is the largest. A branch with fewer qualifying entries leaves the rest of
its arrivals unused. Tap i = 3b + m belongs to arrival m of branch b, and its
delay is d_bm.

Regressor
~~~~~~~~~

For symbol n (n = 0, 1, ...) the regressor u(n) has 16 complex entries:

- u_i = x_b(n + d_bm) for i = 3b + m < 12 when arrival m of branch b is used,
  else 0.
- u_12 to u_15 = d(n-1), d(n-2), d(n-3), d(n-4), the decisions of the four
  previous symbols, and 0 for a symbol before 0. These four taps are always
  used.

The sixteen flags "tap i is used" form the mask ``used``. An unused tap has
its weight, its regressor entry and its row and column of P held at zero.

Let max(d) be the largest delay of the used arrivals, or 0 when no arrival is
used. The pass that slices symbol n starts only once sample n + 1 + max(d) is
in its bank, because that pass also assembles u(n+1). A sample is in its bank
once the word with its pair is written. When the input stops, the last one or
two symbols whose samples have all arrived therefore wait for one or two more
samples.

Number formats
--------------

All values are two's complement integers with an implied binary point. Below,
``>>`` is an arithmetic shift (floor), ``rnd(x, s)`` is ``(x + 2^(s-1)) >> s``
for s > 0 and x for s = 0, and ``sat_N`` clamps to the N-bit signed range.

======================== ======= ================= =========================
quantity                 bits    value             notes
======================== ======= ================= =========================
sample x, decision d     12      X / 2^11          full scale +-1
regressor u              12      X / 2^11
scaled regressor u''     14      X / 2^11
tap w                    18      X / 2^13          range +-16
filter output y, error e 16      X / 2^13          saturating, range +-4
sums a_sum, v, c and k    34      X / 2^20          bounds below
t = v - k c              39      X / 2^20
write-back sum           40      X / 2^24
P entry                  16      matrix format     I and Q each
pi, k                    16      DFX, q = 8        I and Q each
c                        16      DFX, q = 4        I and Q each
lambda                   16      X / 2^16          unsigned
lambda^-1, lambda^-1/2   17      X / 2^16          unsigned, at least 1.0
initial scale delta^-1   15      X / 2^8           unsigned, below 16.0
======================== ======= ================= =========================

No wide sum can overflow under any legal setting. The largest magnitudes, at
20 fractional bits, come from operands at the ends of their ranges: pi and k
below 64, c below 1024, matrix parts below 16, u below 1 and u'' below 2.
a_sum is 32 products of u and pi, at most 2^31. v and the sum that gives c are
32 products with u'', at most 2^30 and 2^32. k is pi / alpha with alpha at
least 0.5, at most 2^27. The product k c has two real products of coarse
parts, at most 2^37, so t = v - k c takes 39 bits. The write-back sum is a
matrix part, two products of k and pi and the diagonal load, below 2^38 at 24
fractional bits.

Dual fixed point (DFX)
~~~~~~~~~~~~~~~~~~~~~~

A DFX number is 16 bits: an exponent bit ``e`` (bit 15) and a 15-bit two's
complement significand ``X`` (bits 14 to 0). Its value is ``X / 2^16`` when
e = 0 (the fine range, below 0.25 in magnitude) and ``X / 2^q`` when e = 1 (the
coarse range). pi and k use q = 8, so their coarse range reaches 64, and c
uses q = 4 and reaches 1024. This follows the dual fixed-point representation
of *Dual Fixed-Point: An Efficient Alternative to Floating-Point Computation*
(section 3). A complex value stores I in bits 31 to 16 and Q in bits 15 to 0
of a 32-bit word, so each part has its own exponent.

Matrix parts extend the same idea to four ranges. A part is a 2-bit exponent
``e`` (bits 15 and 14) and a 14-bit two's complement significand ``X`` (bits
13 to 0), whose value is ``X / 2^f`` with f = 16, 13, 11 and 9 for e = 0 to
3. The ranges end at 0.125, 1, 4 and 16. A value is held in the finest range
that holds its rounded significand, and range 3 clamps.

P needs the fine steps because its smallest eigenvalues lie in directions
that mix taps of very different diagonal entries, and there they are
differences of rounded entries. On a healthy channel at lambda 0.99 the
smallest eigenvalue over the used taps settles near 0.02, and at 0.999 it is
near 0.005 for the first few hundred passes, while a weakly excited direction
still carries an eigenvalue of 5 to 7. With a 1-bit exponent and 15-bit
significands, steps of 2^-10 from 0.25 upwards let the rounding take that
eigenvalue below zero, and the guard reinitialised P on 95 of 1,500 random
channels at lambda 0.999. Steps of 2^-13 below 2.0, and so also below 0.25,
did the same on 190. The four ranges keep 2^-16 below 0.125, give 2^-13 up
to 1.0, 2^-11 up to 4.0 and 2^-9 above, and on the same channels the guard
fired once (run record r31).

Conversion from a wide integer W with F fractional bits (F >= 16) rounds
once::

    dfx(W, F):
        Xf = rnd(W, F - 16)
        if -16384 <= Xf <= 16383: return (e=0, X=Xf)
        return (e=1, X=clamp(rnd(W, F - q), -16384, 16383))

    mdfx(W, F):
        for e = 0 to 3:
            X = rnd(W, F - f(e))
            if -8192 <= X <= 8191: return (e, X)
        return (e=3, X=clamp(X, -8192, 8191))

The significand widens on the way into a product: a product with a DFX or
matrix operand of exponent e has p(e) = 16 or q, or f(e), fractional bits
from that operand, and each
real product is aligned to the sum's format on its own before it is added.
``align(P, Fp, F)`` is ``P >> (Fp - F)`` when Fp > F and ``P << (F - Fp)``
otherwise. Each real product is formed from the stored significands as they
are, aligned, and only then added or subtracted, so a conjugate or a
subtraction never changes the rounding of a product. Sums of aligned products
are exact, so the order of accumulation and the split over lanes never change a
result.

Per-symbol arithmetic
---------------------

The reference model implements exactly these steps, and the RTL matches it bit
for bit. Complex products below are formed from their four real products, each
aligned on its own.

Filter, slice and tap update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    y(n)  = sat16(rnd(sum_i conj(w_i) * u_i(n), 11))           (w 18 b, u 12 b)
    d(n)  = t(n) in replay, slice(y(n)) in track
    e(n)  = sat16((d(n) << 2) - y(n))                           (I and Q)

``conj(w) u`` is ``(wI uI + wQ uQ) + j (wI uQ - wQ uI)``, each product with
24 fractional bits, summed exactly (36 bits are enough).

Slicing works on each axis alone, with y in units of 2^-13:

=========== ========================= ============= =====================
modulation  condition on y            level (d)     bits (sign, outer)
=========== ========================= ============= =====================
QPSK        y >= 0                    +1024         0
QPSK        y < 0                     -1024         1
16-QAM      y >= 4096                 +1536         (0, 1)
16-QAM      0 <= y < 4096             +512          (0, 0)
16-QAM      -4096 <= y < 0            -512          (1, 0)
16-QAM      y < -4096                 -1536         (1, 1)
=========== ========================= ============= =====================

``dec_bits`` is {I sign, I outer, Q sign, Q outer} for 16-QAM (bit 3 first) and
{0, 0, I sign, Q sign} for QPSK. Each bit has an 8-bit soft value, positive for
a 0 bit::

    soft(sign bit)  = sat8(rnd(y, 6))
    soft(outer bit) = sat8(rnd(4096 - |y|, 6))

``dec_soft[8i+7:8i]`` belongs to ``dec_bits[i]``, and unused bytes are 0.

The tap update uses the gain k(n) of the next section::

    w_i(n) = sat18(w_i(n-1) + rnd(sum of aligned products of k_i * conj(e(n)), 16))

``k conj(e)`` is ``(kI eI + kQ eQ) + j (kQ eI - kI eQ)``. Each product has
p + 13 fractional bits and is aligned to 29. An unused tap stays 0.

Gain
~~~~

``pi(n)`` (16 DFX values) was formed in the previous pass. Then::

    a_sum    = sum_i align(uI_i piI_i, 11 + p, 20) + align(uQ_i piQ_i, 11 + p, 20)
    guard    = a_sum < 0                     (alpha below lambda)
    A        = (LAMBDA << 4) + a_sum         (alpha, 20 fractional bits)

Only the real part of u^H pi enters alpha, because P is Hermitian and its
imaginary part is rounding error. The reciprocal is a table seed and one
Newton step::

    L   = position of the leading one of A          (L >= 19, since LAMBDA >= 0.5)
    M   = A >> (L - 15)                              (16 bits, 2^15 <= M < 2^16)
    r0  = TABLE[(M >> 9) & 63],  TABLE[i] = (2^24 + D) // (2 D), D = 129 + 2 i
    d16 = (2^32 - M * r0) >> 15
    r1  = (r0 * d16) >> 16                            (1/alpha = r1 2^(4-L))

For each used tap and each part with significand X and exponent e::

    k = dfx((X * r1) >> (L + p(e) - 24), 20)

k is zero for every tap when ``guard`` is set, and for an unused tap.

Forgetting and the matrix guard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tap is *held* when the real part of its diagonal entry of P, as written
back, is H or more. H is 16 lambda^4 less a margin, taken from LAMBDA's top
eight bits and counted in units of 2^-13::

    s = floor(LAMBDA[15:8]^2 / 256)
    H = max(2 s^2 - 256, 0)

H is 15.23 at lambda 0.99, 10.3 at 0.9 and 0.97 at 0.5. Its scale is s_i = 1
when held and ``LAMBDA_ISQRT`` (lambda^-1/2) otherwise. Pass n scales with the
flags that pass n-2 wrote, so that the scaled regressor u''(n+1) can be formed
during pass n-1. The initialising pass and a pass that reinitialises P write
the flags of the initial matrix (every used tap when S0 is H or more, none
otherwise), and the two passes after it both scale with them. Entry (i, j) is
scaled by f_ij::

    f_ij = LAMBDA_INV    when neither tap is held
           LAMBDA_ISQRT  when one is held
           1.0           when both are held

This is the congruence S P S with S = diag(s), so P stays positive definite,
and the taps that are not held keep the programmed forgetting. The hold keeps
a diagonal entry inside the matrix range. A tap whose direction carries no
signal (a faded branch) grows its diagonal by 1/lambda a pass until it holds,
and then keeps it. Taps of arrivals one or two symbols apart have diagonals
well above 4 on a healthy channel, and they must keep forgetting, so at
lambda 0.99 and above the limit sits close to the end of the range. A limit
of 4.0 lost six of 1,500 random channels at lambda 0.99 (case
closearrivals). At lambda 0.8 and below a limit that high lost strong,
clipped QPSK channels that a limit of 4.0 kept, and 16 lambda^4 keeps both
(run record r31).

Because the flags act two passes late, an entry below H can still be scaled
by 1/lambda twice before its tap holds. In those two passes a diagonal entry
grows at most to lambda^-2 times its value plus 21 units of 2^-10 (two loads
of a step of range 3 and four roundings of at most half a step, scaled at
lambda 0.5), which is about 0.021. H is at most 16 lambda^4 - 1/32, so
lambda^-2 H is below 16 lambda^2 - 1/32, and the entry stays below
16 - 1/32 + 0.021, inside the range, for every lambda from 0.5 up. Taking
LAMBDA's top bits and flooring the square only lower H.

Each pass also loads the diagonal of every tap that is not held (by the same
flags) before rounding, with one rounding step of the range of the entry as
read: 2^-16, 2^-13, 2^-11 or 2^-9. The rounding of a pass can move P's
smallest eigenvalue by about a step, and without the load that eigenvalue
drifts below zero within about 100 passes on channels whose arrivals span 30
symbols. A held tap takes none, so a dead tap's diagonal stays at the limit.
The load also shortens the memory in the strongest directions, so a larger
load costs decisions on some channels. With a whole step, random channel 856
at lambda 0.997 makes 187 wrong decisions of 1,100 where a floating-point RLS
makes none, and with a quarter step it makes none. A quarter step lets the
guard reinitialise P on many more channels at lambda 0.999, and a whole step
is kept (run record r31).

The guard sees only u^H P u < 0 for the regressor of the pass, so P can be
indefinite for many passes before it fires. On the random channels of run
record r31 it fired once, on one channel of 1,500 at lambda 0.999 whose
decisions all stayed right, and never at 0.99, 0.995 or 0.997. It fires
when the three lambda fields disagree, for example with LAMBDA_INV and
LAMBDA_ISQRT written for lambda 0.8 while LAMBDA stays at 0.99. H then
follows the 0.99, the diagonal of a weak direction grows past the end of the
range, and the guard reinitialises P about every ten passes (case guard). It
can also fire after a LAMBDA change during tracking, because an entry just
below the old limit is scaled by the new 1/lambda for two passes before its
tap holds.

Matrix pass
~~~~~~~~~~~

Pass n reads P(n-1) and writes P(n). With u''_j = rnd(u_j(n+1) * s_j, 16)
(14 bits), formed during pass n-1 with the flags of pass n-2 and the
``LAMBDA_ISQRT`` of pass n-1, so a new LAMBDA_ISQRT reaches u'' one pass after
it reaches pi and the matrix::

    v_i     = sum over j of align(P_ij * u''_j, 11 + p, 20)       (P_ji = conj P_ij)
    c       = dfx(sum_j align(conj(pi_j) * u''_j, 11 + p, 20), 20)    (q = 4)
    t_i     = v_i - align(k_i * c, p + p', 20)
    pi_i(n+1) = scale(dfx(t_i, 20), s_i)
    acc_ij  = align(P_ij, p, 24) - align(k_i * conj(pi_j), p + p', 24) + load_ij
    P_ij(n) = scale(mdfx(acc_ij, 24), f_ij)

load_ij is added to the real part of a diagonal entry whose tap is not held,
2^(24 - f) for the range f of P_ii as read, and is 0 otherwise. ``scale(a,
f)`` is ``mdfx(X_a * f, p(e_a) + 16)`` for a matrix part and the same with
``dfx`` for pi. For a diagonal entry the imaginary part is written as 0
(e = 0). An entry in the row or column of an unused tap is written as 0.

When ``guard`` is set the pass writes the initial matrix instead, and
``pi_i(n+1) = dfx(S0 * u_i(n+1), 19)``, so that pi matches the new P. The
initial matrix has S0 on the diagonal of every used tap (exponent 3 and
significand 2 S0, with S0 in units of 2^-8) and 0 elsewhere, where S0 is
``INIT_SCALE`` taken as at most 0x0FFF (15.996). It is written in range 3
whatever S0 is, so the first pass after it loads 2^-9. The reinitialisation
count is incremented.

No case of the bench but guard reinitialises P, fullscale, widesums and
slowforget (lambda 0.999) included. On the workload
case (16-QAM, three arrivals on each branch, 30 dB SNR) the bit-true model
makes every decision right, and the error power after training is -37.9 dB
against -38.2 dB for a floating-point RLS on the same samples. On the
threearrivals case (three arrivals a branch spread over 31 symbols, 1,100
tracking decisions) it makes 4 wrong decisions, as does the floating-point
RLS (run records r27 and r31).

Before symbol 0 an initialising pass does the same: w = 0, P = initial matrix,
pi(0) = dfx(S0 * u(0), 19), and no counts change.

Sizes and rate
--------------

Lanes
~~~~~

The upper triangle has 136 entries. An off-diagonal entry costs three lane
slots (its two products for v and its update), a diagonal entry two, so a pass
is 120 x 3 + 16 x 2 = 392 slots. Entries are taken in row-major order, (0,0),
(0,1) .. (0,15), (1,1) .., and entry e goes to lane floor(start(e) * L / 392),
where start(e) is the sum of the slots of the entries before it and L is
``RLS_LANES``. Lane l stores its entries from address 0 of its matrix RAM in
that order.

=========== ============================= =========== ==============
RLS_LANES   slots in the fullest lane     entries     cycle budget
=========== ============================= =========== ==============
2           196                           at most 69  212
3           132                           at most 46  144
4           99                            at most 35  112
=========== ============================= =========== ==============

The split by starting slot leaves the fullest lane one slot over an even
share at three and four lanes. Four lanes miss their budget in the RTL (121
cycles a pass in a unit run of the engine), because the gain's work after the
v phase takes about 45 cycles.

``RLS_LANES`` is 2. The first synthesis gave 72,136 cells at two lanes and
86,139 at three, so two lanes come nearest the plan's 31,000 (run record r01).
A symbol then takes at most 212 cycles, 0.65 Msym/s.

Each lane has one complex multiplier (four real 16 x 16 products, two
pipeline stages), one accumulator whose add and DFX rounding close in one
cycle, the scaler in its write-back, and 16 partial v accumulators. A pass in
a lane is a v phase (each entry read once, one or two slots) followed by an
update phase (each entry read again, one slot, written back through port B).
Port A of the two-port RAM only reads. The v phase needs no gain, so alpha,
the reciprocal and k are formed by the gain unit while it runs.

Cycle table at the pass boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cycle numbers are from the start of pass n at three lanes.

======= ======================================================================
cycle   event
======= ======================================================================
0       pass n starts: lanes read their first entries. pi(n), u(n), u''(n+1),
        e(n) and the flags of pass n-2 are in place.
2-40    gain: a_sum over 16 taps, reciprocal, k(n) (one complex multiplier)
40-60   filter: tap update w(n) = w(n-1) + k e*
60-80   filter: y(n+1) = w(n)^H u(n+1), slice, d(n+1) and e(n+1)
80-100  regressor u(n+2) assembled, gain forms u''(n+2) and c
~87     lanes finish their v phases, then their update phases
~100    gain forms pi(n+1) from the reduced v
131     the fullest lane issues its last update slot
131-139 write-back pipeline drains, last entry written
<= 144  pass n+1 starts
======= ======================================================================

The cycles after the last slot cover the multiplier, accumulate and scale
stages, the write into port B and the comparison of the last diagonal with
the hold limit, which takes the cycle after its write. A pass starts only
after the previous pass's last write-back, because the two-port RAM has no
read-write conflict handling. At two lanes the bench measures 208 cycles a
symbol.

Throughput
~~~~~~~~~~

In track with back-to-back input and a ready output a symbol takes at most
212 cycles at two lanes (0.65 Msym/s at 137.5 MHz), 144 at three, and 122 at
four, which misses the lane table's 112. The sequencer starts each pass one
cycle after the engine is ready, so at four lanes a symbol takes one cycle
more than the engine's pass. The testbench's workload run measures it and
prints ``FIGURE cycles_per_symbol N``.

Flow control
~~~~~~~~~~~~

The history bank keeps 512 samples, two to a word, at word s >> 1 (modulo 256),
the even sample in bits 23 to 0. All four banks are written at once. Sample s
is accepted only while s < N + 510, where N is the index of the oldest symbol
whose regressor is still to be read (0 until replay starts). Reads have the
bank's port before writes, so the ingress holds one word and drops
``smp_ready`` while the correlator reads every cycle.

A pass that will slice a tracking symbol starts only when fewer than two
decisions are waiting, counting the queue of two and the decisions of passes
already started. When ``dec_ready`` stays low the core therefore stops with
exactly two undelivered decisions. Configuration written while it waits takes
effect from the next symbol sliced, that is, the third decision delivered
after ``dec_ready`` rises.

Memories
--------

============ ================================ ===== ===========================
instance     macro                            count contents
============ ================================ ===== ===========================
u_hist[b]    RM_IHPSG13_1P_256x48_c2_bm_bist  4     branch b history, 512 samples
u_prof       RM_IHPSG13_1P_256x32_c2_bm_bist  1     correlation profile
u_mat[l]     RM_IHPSG13_2P_256x32_c2_bm_bist  2     lane l's share of P
============ ================================ ===== ===========================

The macros give read data 5.25 ns after the clock at the slow corner, so read
data goes into a register beside the macro with no logic in between. Bit masks
are tied to ones, BIST inputs to 0, and A_DLY and B_DLY to 1, as the macro
datasheet says. The wrappers ``sram_1p_256x48``, ``sram_1p_256x32`` and
``sram_2p_256x32`` hide the macro pins.

Clocks, resets and crossings
----------------------------

========== =========== ============================================
clock      period      domain
========== =========== ============================================
clk_core   7.272 ns    everything except the register file
clk_reg    40 ns       register file, asynchronous to clk_core
========== =========== ============================================

Each reset is asserted asynchronously and released through a two-stage
``reset_sync`` in its own domain. Each domain also sees the other domain's
reset through a plain two-stage ``sync_2ff``, synchronized on assertion and
on release, and uses that copy to gate its half of the handshake. The held
data registers of the handshake are never reset, so they cannot change under a
capture that is already in progress.

The register file lives in the clk_reg domain. Configuration, commands and
reads of core state cross as one request with held data (a four-phase
request/acknowledge, both through ``sync_2ff``) and come back with held
response data. What each reset does:

- ``rst_core_n`` alone: the core returns to idle with its configuration at
  reset values, the output queue is emptied, ``smp_ready`` and ``dec_valid``
  are low. The register file keeps its values. An access that needs the core
  completes with an answer that the core gave before the reset, or stays
  pending and is served after it (*Haarlem-DFE interface*, section Where
  requests meet). The register file then sends its whole configuration again.
- ``rst_reg_n`` alone: the register file returns to reset values and
  ``reg_ack`` stays low. The register file sends nothing to the core after the
  reset, so the core keeps running with the configuration it last received
  until the next core access or configuration write, which carries the
  register file's values (the reset values unless rewritten). A request that had already reached the
  first stage of the core side's synchronizer when the reset fell is still
  captured and carried out by the core, and its acknowledge is ignored. A
  write acknowledged before the reset therefore reaches the core only if its
  transfer had got that far.
- both: everything returns to reset.

A reset must be held low for at least four cycles of each running clock
(160 ns in the functional mode), so that the other domain's two-stage
synchronizer captures it and the four-phase handshake returns to idle on both
sides. The crossings are bounded by ``set_max_delay`` of one clk_core period
with no hold check.

Modes and scan
--------------

===== ======= ========= ================================
mode  scan_en scan_mode clocks
===== ======= ========= ================================
func  0       0         clk_core 7.272 ns, clk_reg 40 ns
shift 1       1         both 40 ns
===== ======= ========= ================================

Every flop is a scan flop (sg13g2_sdfrbpq). There are 17 chains: 0 to 15 on
clk_core and 16 on clk_reg, each under 800 flops, declared in the RTL as
``scan_in[16:0]`` and ``scan_out[16:0]``. The first placement held 11,942 scan
flops, so eleven core chains would have held 1,060 each. In ``scan_mode`` the reset
synchronizers are bypassed so that resets come straight from the pins, and
clock gates are opened by ``scan_en``. No chain ends on a synchronizer's first
stage.

Timing budgets
--------------

============================ ================================================
path                         budget at the slow corner (1.08 V, 125 C)
============================ ================================================
SRAM read to register        5.25 ns + 5% derate + setup + 0.22 ns: register
lane multiply                two pipeline stages
lane accumulate and round    one cycle
sample and decision ports    registered at the pin, 2.6 ns and 3.3 ns outside
register port                20 ns outside, on clk_reg
crossings and reset inputs   set_max_delay 7.272 ns, no hold check
============================ ================================================

The floorplan, power grid and clock tree are given in *Haarlem-DFE
floorplan and clocking*.

ECO revision
------------

An extended-temperature revision is made from the signed-off block's final
database by an ECO, with the clock tree, the SRAM placement and the pins
frozen. Its targets:

=================================== ==========================================
target                              value
=================================== ==========================================
hold uncertainty, both corners      60 ps (the block: 40 ps)
max transition                      0.8 ns (the block: 1.2 ns)
setup                               no worse than the block's, in each mode
                                    at each corner (worst slack and TNS)
cells added                         at most 1,200
instances moved                     at most 2% of the frozen database's
hold buffers, block and ECO         under 8% of the cell area
clock tree                          frozen; every clock net under 0.8 ns
function                            equivalent to the frozen RTL; no RTL or
                                    test change
=================================== ==========================================

The block is built for it: low density at the SRAM pin channels and at the
ends of the scan paths. How the ECO is made and checked is given in
*Haarlem-DFE floorplan and clocking*, section ECO revision.

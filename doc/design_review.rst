Haarlem-DFE design review
=========================

The plan was reviewed before design work by reading only, by reviewers who had
no part in it and who worked concrete cases through it. A second reading of
the plan added the cases S1 to S5. Each row gives the failing case, its
severity, the fix in the specification (or the reason for none), and the test
or run that covers it. Bench runs are named by their plusargs.

============ ====================================================== ======== ============================================== ==========================================
finding      failing case                                           severity fix                                            covered by
============ ====================================================== ======== ============================================== ==========================================
R1           Gain on the serial path: the first update waited for   high     v products first, update phase after them;     ``test=workload`` prints
             alpha, 1/alpha and k, 145 to 151 cycles a symbol                 the gain works during the v phase. Each entry  ``cycles_per_symbol``, held to 144 by the
                                                                              is read twice, so no queue is needed.          goal; the cycle table of the specification
R2           No training left for training-directed tracking:       high     63 training symbols replayed from the history  ``test=rotations`` (four rotations of the
             decision-directed start locks QPSK 180 degrees off                                                              main arrival)
R3           Regressor read the wrong end of the delay line         high     u(n) = x_b(n + d_bm). The pass that slices     model against a known channel
                                                                              symbol n waits for sample n + 1 + max(d),      (``model/test_model.py``); every bench run
                                                                              because it also assembles u(n+1). The maximum
                                                                              is over the used arrivals, 0 if none is used.
R4           Four filter multipliers pushed the size to 43,000      medium   one complex multiplier in ``ff_fb_filter``     first synthesis cell count by unit, run
             cells                                                                                                          record in runs/
R5           Squared profile overflowed 32 bits                     low      superseded by S2: the square is shifted by 4,  ``test=fullscale``
                                                                              which fits exactly
R6           A dead branch grew its block of P until alpha crossed  high     unused taps held at zero; per-tap guard (S1);  ``test=fade`` (branch 3 noise-only for
             zero                                                             alpha below lambda reinitialises P (S4)        2,000 symbols, then restored)
R7           A reset of one domain in the last cycles of a          medium   handshake gated by the other domain's reset,   ``test=resets``
             handshake completed it with reset data                           synchronized on both edges; held data not
                                                                              reset (S3)
R8           Decision stream showed no modulation change or new     medium   ``dec_mode`` and ``dec_first``                 ``test=modchange``, ``test=retrain``
             training
R9           SRAM input hold is worst at the slow corner            low      hold repaired at both corners in the           placed and routed timing at both corners;
                                                                              low-density pin channels                       hold-buffer share script
R10          Standard-cell area and scan chain count too low        medium   area re-estimated, 17 chains                   first synthesis and floorplan; the
                                                                                                                             floorplan check in CI
R11          ECO targets cannot go into the base limits             high     the ECO variant's own file and SDC             ECO sign-off run (not built yet)
R12          Locked cell ceiling of 62,000 is twice the estimate    medium   not changed; the size is held by the lane      first synthesis count, reported against
                                                                              choice and reported against 31,000             31,000 in the README
S1           One faded branch made every pass scale by 1, so the    high     the guard is per tap: entry (i, j) scales by   ``test=fade`` (branch 3's taps held while
             good taps stopped forgetting                                     s_i s_j, and pi is formed from the same        it is faded); model test
                                                                              scaled matrix
S2           The abs(re) + abs(im) metric can drop the strongest    medium   profile holds (re^2 + im^2) >> 4               ``test=fourarrivals``
             of four arrivals
S3           An asynchronously asserted reset could still pass      medium   held data never reset; gating by a copy of     ``test=resets``
             reset data or race the gating signal                             the other reset synchronized on both edges
S4           Recovery from an indefinite P first applied the bad    medium   k forced to zero in that symbol; P and pi      ``test=widesums`` (21 reinitialisations in
             gain and reused the old pi                                       both reinitialised in the same pass            100 symbols) and ``test=fullscale`` (3),
                                                                                                                             compared bit for bit; model test
S5           Rounding in the imaginary part of P's diagonal grows   medium   diagonal imaginary part written as 0; alpha    every bench run compares against the
             without limit                                                    uses the real part of u^H pi only              bit-true model
============ ====================================================== ======== ============================================== ==========================================

Corrections after the first full pass
-------------------------------------

The plan's corrections after the first full pass (the lane count and size, the
clock structure built from our own trunk, and the ECO's targets) were reviewed
in the same way, by reading only, against the requirements, the plan and the
measured state of run r18.

============ ====================================================== ======== ============================================== ==========================================
finding      failing case                                           severity fix                                            covered by
============ ====================================================== ======== ============================================== ==========================================
C1           A trim made after routing breaks hold that is already  high     The clock nets are routed first, to global     trial f (run record r21): spread on global
             repaired, and whole-buffer steps (0.16 ns at the slow           route on Metal4 and Metal5, and trimmed on     routes 0.665 to 0.193 ns before repair;
             corner) cannot reach 150 ps                                     those routes before any hold or setup repair:  routed 0.541 ns, hold +0.032 ns at
                                                                             delay cells and buffers for whole steps, then  sign-off: still open
                                                                             a size for every clock buffer and leaf, in
                                                                             steps of 20 to 80 ps. The clock cells are then
                                                                             fixed in place.
C2           The clock change cannot close the last setup miss,     high     Fixed apart from the clock: the repair after   run record r20: on r18's routed database
             because both ends sit under lane 1's gate; the cause            routing holds nets to the ECO's slew target,   the path goes from -0.025 to +0.291 ns,
             is a data net, an xnor2_1 driving 79 fF at 1.03 ns              so the long net gets a buffer (the xnor has no and the worst setup is +0.009 ns with no
                                                                             larger size)                                   TNS (sign-off, slow corner)
C3           The ECO freezes the tree but holds clock nets to 0.8   high     Clock nets of the block are kept under 0.7 ns, the clock report fails on a clock net over
             ns, while the base accepts 1.2 ns, so a weak gate               and every gate of the trunk drives one buffer  0.8 ns (make check-clocks-negative); r18
             output can pass the base and fail the ECO with no               beside it                                      and eco6 at most 0.367 ns, trial f at most
             legal repair                                                                                                   0.26 ns on global routes
C4           The locked ceiling of 62,000 cells lies below the      none     None, because the finding is wrong. The size   the sign-off's size check (r18: 78,303
             82,859 cells of the flat synthesis, so either the               check compares the synthesized netlist's       logic cells, at most 93,000)
             ceiling is not checked or the RTL must be cut back to           logic cells, buffers and ties aside, with 1.5
             the plan's unit budgets                                         times the ceiling: 78,303 of r18's 82,859
                                                                             cells against at most 93,000, so it passes.
                                                                             The count is reported against the 31,000
                                                                             estimate in the README, and the frozen RTL,
                                                                             which is complete, is not cut back to fit the
                                                                             estimate.
============ ====================================================== ======== ============================================== ==========================================

Clock job after release 1.0
---------------------------

Release 1.0 was then read again against its own run records (r21, r22 and
r24), which gave the findings D1 to D7. The plan's section on the work after
release 1.0 (the trunk as the block's clock, the ECO made again on it, the
views completed, release 1.1) was reviewed by reading only, by one reviewer
with no part in it, which gave E1 to E5. All twelve hold.

============ ====================================================== ======== ============================================== ==========================================
finding      failing case                                           severity fix                                            covered by
============ ====================================================== ======== ============================================== ==========================================
D1           The trunk was kept off on a comparison with r18's      high     The trunk is judged again on a routed trial on run record r25: r25 fails routing and LVS,
             hold (+0.043 ns), a figure that release 1.0 no longer           the release placement, with sign-off's slack,  r26 setup by 4.5 ps, so the builder stays
             has. Trial f beat r22 on every figure it measured,              clocks, electrical, routing, antenna, LVS and  (builder against trunk table)
             but its power, routing, LVS and ECO were never                  power checks and the own clock report
             measured
D2           Release 1.0's ECO carries 224 second buffers on SRAM   medium   Release 1.1 makes the ECO with the script of   release 1.1's make signoff (not yet run)
             outputs, and the ECO of record (r24e2, 33 cells) has            record inside one ``make signoff``, then
             no release run and no views, and was made in a second           ``make release`` and ``make handoff`` on that
             clone from a copied block                                       build
D3           The views have no typical corner and no scan shift     medium   Typical Liberty and SPEF, and a shift model    ``make handoff-check`` and its negative
             model, so the chip cannot time its scan hookup at               for each revision and corner, one session      on r24's block and r24e2 (twelve models a
             25 MHz                                                          each, read back at every corner and mode       revision within 0.17 ps); release 1.1
D4           The ECO's detailed routes rework parts of frozen clock medium   None in this job. The ECO script stays as it   make eco-report in release 1.1's make
             nets (11 in r24e2), and its new wires couple to clock           is, and the count of clock nets with new       signoff (not yet run); not made on the
             wires, which is the cause of the setup-loss row                 wires is recorded against r24e2's              trunk blocks (run record r25)
D5           ``ECO_SRAM_OUTPUT_SPAN`` is set but read by nothing    low      Removed; every stage rebuilds in the next      ``flow/config.mk``; release 1.1
                                                                             full run anyway
D6           The README names a tag, ``release-1.0``, but tags do   medium   Each release is named by its commit in the     README, section Releases
             not land with the repository, so the release cannot             README, with the command that checks it out
             be found from it
D7           ``make signoff`` is not safe in 47 GB: with both       high     The ECO's sign-off runs after the block's,     ``build/signoff_memory.log`` of release
             sign-offs side by side at 6 jobs each, the ECO's was            alone, at 8 jobs; the memory in use is logged  1.1's make signoff (not yet run)
             stopped by the out-of-memory killer (two sign-off               through the run and its peak recorded
             processes at 10.4 and 7.7 GB, eight KLayout DRC
             processes at 1.8 to 4.1 GB each)
E1           A clock routed in detail and held before hold repair   high     Not the order taken. The trim is made after    run record r25: no leaf split in r25, six
             loses its sinks: legalization moves a register off              the full route, with every cell that was       buffers in r26; routing and LVS pass on
             its held leaf wire (an open, or a short the router              there before it locked, so only the pads and   r26 only
             does not count, as in r24e)                                     the new hold cells are placed
E2           A trim after the full route breaks repaired hold: an   high     Hold repair runs again in the trim stage, on   not covered: the trim stage stopped in its
             early leaf delayed by 0.1 to 0.2 ns at slow moves its           new cells only with every earlier cell         hold repair (t32, run record r25) before
             capture registers 45 to 90 ps at fast                           locked, then the route, extraction and the     any route
                                                                             sign-off check of the trimmed block
E3           The trunk cannot be expected to close the ECO's        medium   The row stays open and gets the new figure     the ECO's own setup-loss check in
             setup-loss row: leaf nets run on the default rule in            and cause                                      release 1.1's make signoff (not yet run)
             the lower metals where the ECO's hold cells go, and
             about 180 registers arrive per picosecond near the
             mean from which the port budgets count
E4           A routed trial judged only on slack, clocks and        medium   The trial runs slack, clocks, electrical,      run record r25: its sign-off run found the
             electrical misses what a held clock breaks (r24e:               routing, antenna, LVS and power. No wire is    184 opens that the router had not counted
             routing 4 of 6, LVS 11 of 12)                                   held FIXED in the trim, so no mark needs
                                                                             releasing before the antenna check
E5           An acceptance of every base target would reject the    medium   Acceptance is every sign-off check of the      run record r25 (builder against trunk
             better tree, since the plan's 150 ps is the own clock           trial, the own report's spread below r22's     table and decision)
             report and not sign-off's clocks check                          (0.869 ns slow, 0.424 ns fast), and less clock
                                                                             power and insertion delay than r22; 150 ps
                                                                             stays a target with its best figure
============ ====================================================== ======== ============================================== ==========================================

RLS arithmetic after release 1.0
--------------------------------

Two faults of the RLS arithmetic, A1 and A2, were found after release 1.0 on
channels and settings that the bench did not have. Their fix (run record r27)
was reviewed before the RTL was changed, by one reviewer with no part in it,
from the specification and the model, with model runs of the reviewer's own,
which gave F1 to F8. The fixes of F2, F3, F7 and F8 went into the same change.

============ ====================================================== ======== ============================================== ==========================================
finding      failing case                                           severity fix                                            covered by
============ ====================================================== ======== ============================================== ==========================================
A1           On three arrivals a branch spread over 31 symbols      high     Matrix entries in their own coarse range, X /  ``test=threearrivals`` (its generator
             (16-QAM, 30 dB, lambda 0.99) P lost its positive                2^10 below 16, held at 4.0; a diagonal load of fails above 1% wrong or on a
             definiteness 90 to 115 passes after each                        2^-11 on every tap that is not held;           reinitialisation); model test on four
             initialisation, and 276 to 629 of 1,100 decisions were          INIT_SCALE taken as at most 0x0FFF             noise seeds; 60 random channels (run
             wrong against 0 to 6 for a floating-point RLS                                                                  record r27)
A2           t = v - k c, formed in 34 bits, can wrap with legal    high     Bounds of every wide sum stated in the         ``test=widesums``; model test of the t
             settings (lambda 0.5, INIT_SCALE 0x0FFF), since k c             specification; t in 39 bits (with F2); the     bound
             alone reaches 2^33 at 20 fractional bits                        model raises on any sum beyond its width
F1           The cases from the new model fail on the unchanged RTL high     The RTL follows the new arithmetic in the same every bench run, compared bit for bit
             in every run (26 checks in one run)                             change, and the block is laid out again
F2           With full-scale samples c reaches 104 in the first     medium   c has its own coarse range, X / 2^4 below      ``test=fullscale`` (no reinitialisation);
             pass and is clamped at 64, so pi(1) is not P u(1) and           1024; t then needs 39 bits                     model test of c above 64
             P is indefinite after pass 1 (fullscale: three
             reinitialisations in 40 decisions)
F3           The initialising pass and a guard pass wrote no held   medium   Both passes write the flags of the initial     ``test=widesums`` (no reinitialisation);
             flags, so the next two passes forgot: at lambda 0.5 an          matrix (every used tap when S0 is 4.0 or       model tests of the flags and of lambda 0.5
             initial 15.996 was scaled past the matrix range                 more), and the two passes after them scale
             (widesums: 21 reinitialisations in 100 decisions)               with those flags
F4           At lambda 0.997 and above P's smallest eigenvalue      medium   None in the arithmetic: the guard catches it,  ``test=slowforget``, which no longer
             comes down to the coarse step, and the guard fires              every decision stays right, and a finer matrix reinitialises since B2; the run through the
             again (workload channel at 0.999: two                           step would shrink the INIT_SCALE range. The    guard is B3's
             reinitialisations in 300 decisions)                             specification states the behaviour. Superseded
                                                                             by B2
F5           The load adds misadjustment, and might bias the taps   low      None needed: held taps take no load, so a      ``test=fade``; run record r27
             or grow a faded tap's diagonal                                  faded diagonal stops at the held level; the
                                                                             cost is stated in the specification
F6           About half the feedforward taps are held on a healthy  low      Stated in the specification; S1's cover text   ``test=fade``
             channel, so HELD no longer singles out a faded branch,          corrected
             and S1's cover text is no longer true
F7           The number-format table did not render (a row wider    low      Table widened, the coarse bit count named q,   the specification renders without warnings
             than its column), the letter c named two things, and a          the figure credited to run record r27
             figure was credited to the case generator
F8           The floating-point reference did not clamp INIT_SCALE, low      Both references clamp; the interface says that model tests
             and lambda 0.5 gives a LAMBDA_INV of 0x20000, which             lambda 0.5 takes 0x1FFFF
             the 17-bit field cuts to 0
============ ====================================================== ======== ============================================== ==========================================

RLS arithmetic after run r30
----------------------------

Two faults of the RLS arithmetic, B1 and B2, were found after run r30 on
random channels that the bench did not have. Their fix (run record r31) was
reviewed twice before the block was laid out again, each time by one
reviewer with no part in it, from the specification, the model and the RTL
change, with model runs of the reviewer's own. The first review (G1 to G8)
rejected an earlier version, and the second (H1 to H6) read the version that
was built. B3 to B5 were found while the fix was built. G3, H1 and H2 are
open and listed in the README.

============ ====================================================== ======== ============================================== ==========================================
finding      failing case                                           severity fix                                            covered by
============ ====================================================== ======== ============================================== ==========================================
B1           Channel 164 of the random sweep (arrivals one and two  high     A tap holds at H = 16 lambda^4 - 1/32 (15.23   ``test=channels`` (closearrivals, whose
             symbols apart on each branch, 16-QAM, 30 dB, reset              at lambda 0.99), derived from LAMBDA, with a   generator fails above 1% wrong or on a
             settings): 516 of 1,100 decisions wrong against 0 for           margin for the flags' two-pass delay           reinitialisation); model test of the
             a floating-point RLS. Taps of close arrivals have                                                              channel; sweep of run record r31
             diagonals above 4.0 on a healthy channel, and holding
             them there stopped their forgetting. Six of 1,500
             channels were lost this way at lambda 0.99.
B2           Channel 34 at lambda 0.999: P lost its positive        high     Matrix parts in four ranges (2-bit exponent,   ``test=channels`` (slowarrivals, same
             definiteness some 80 passes before the guard fired,             14-bit significand, steps of 2^-16, 2^-13,     checks); model test of the channel; sweeps
             and after the reinitialisation 708 of 1,100 decisions           2^-11 and 2^-9), and a diagonal load of one    at lambda 0.99 to 0.999 in run record r31
             were wrong against 0. 17 of 1,500 channels were lost            step of the entry's range
             at 0.999, 15 of them after a reinitialisation.
B3           With the new arithmetic the case slowforget no longer  medium   New case guard: LAMBDA_INV and LAMBDA_ISQRT of ``test=channels`` (guard, nine
             reinitialises P, so the bench had no run through the            lambda 0.8 with LAMBDA at 0.99 push a diagonal reinitialisations in 200 decisions)
             guard                                                           past the end of the range; slowforget now
                                                                             checks that no reinitialisation happens
B4           The guard case mismatched from decision 56: after a    medium   The specification and the model follow the     ``test=channels`` (guard); model test of
             LAMBDA_ISQRT write the RTL scaled u''(n+1) with the             RTL: u''(n+1) is formed in pass n-1 with that  the timing
             old value for one pass and the model with the new               pass's LAMBDA_ISQRT
B5           The four-range pick put the lanes' update cycle at     medium   Each lane product is aligned in the            synthesis-only timing in run record r31
             6.49 ns and the v contribution at 7.21 ns on the                multiplier's product stage                     (worst 5.80 ns); placement of run r32
             synthesized netlist (slow corner, no wires), against            (``lane_multiplier``), the hold limit is       (held flags -0.420 ns before the last
             5.43 and 5.23 ns before                                         formed in two registered steps, and a written  change) and r33
                                                                             diagonal is compared with the limit a cycle
                                                                             after its write, so a pass ends a cycle later
                                                                             (208 cycles a symbol)
G1           First review of an earlier version (a 1-bit exponent   high     Replaced by B2's four ranges                   sweeps of run record r31
             with steps of 2^-13 below 2.0): at lambda 0.999 the
             guard still reinitialised P on 190 channels and 16
             were lost, channel 1473 with 264 wrong
G2           The same version held taps at 16 lambda^2: strong,     medium   The limit falls as lambda^4                    trial cases at lambda 0.5 to 0.9 in run
             clipped QPSK channels at lambda 0.6 to 0.8 were lost                                                           record r31
             (seed 9 at 0.8: 433 wrong) that a hold at 4.0 kept
G3           A LAMBDA change during tracking scales an entry just   medium   Not changed. Holding every used tap for two    none yet
             below the old limit by the new 1/lambda for two                 passes after a LAMBDA change removed it in the
             passes: channel 34 from 0.99 to 0.9 clamps 47 parts             model. The specification states the behaviour
             and reinitialises P
G4 to G6     Text and tests of the earlier version: the Matrix pass medium   Rewritten with B1 and B2                       ``make ci-model``; reading
             section gave the old load, four model tests failed,
             the margin derivation counted three roundings
G7, H1       A held tap that still carries signal takes neither     medium   Not changed. Loading a held tap while its      none yet
             forgetting nor load. Noiseless full-scale QPSK at               diagonal is below H + 1/4 removed it in the
             lambda 0.99 (seed 5): P indefinite on 89 passes from            model
             pass 273, guard never fired, every decision right. At
             lambda 0.5 with INIT_SCALE 0x0FFF the guard fired at
             pass 166
G8           LAMBDA_INV cannot hold 2.0                             low      The interface gives 0x1FFFF for lambda 0.5     model tests
H2           At lambda 0.999 P can be indefinite without the guard  low      Stated in the specification; the guard sees    none
             firing (channel 196, 408 passes, 256 wrong against 260          u^H P u of the current regressor only
             for the floating-point RLS); the sweep counts only
             reinitialisations
H3 to H6     The initial matrix is written in range 3 whatever S0   low      Stated; figure corrected to -37.9 dB;          model tests
             is; the workload figure was -38.0 dB; wording; the              reworded; the test runs at LAMBDA 0x8000,
             margin test ran at one lambda                                   0xFF00 and 0xFFFF
============ ====================================================== ======== ============================================== ==========================================

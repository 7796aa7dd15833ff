r06: mutant survivors
=====================

We ran ``signoff run signoff/haarlem_dfe.toml --only bench,coverage,mutants -j 3``
three times: with the bench of r04 on the RTL before the carry-save lane
write-back, with the same bench on the RTL after it, and with the bench of this
record on the RTL after it. The second run left coverage out. Every run
passed the bench and both mutant bars, and the last one reports::

   PASS  mutants      2 of 2 items passed, 701 s
     all       90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
     control   85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   note: survivor 13 (all): rtl/haarlem_dfe_pkg.sv:40: bit 7 of 'value + (WIDE'(1) <<< (shift - 1))'
         stuck at 1 in 'fine <= 16383', in the logic of u_gain.k_chain (Yosys's $le, pin A, bit 3 of 31)
   note: survivor 20 (all): rtl/symbol_sequencer.sv:181: u_sequencer.engine_init is never reset
   note: survivor 21 (all): rtl/rls_lane.sv:200: bit 9 of a constant inverted in 'k_data[32*a_index +: 32]',
         in the logic of g_lane[1].u_lane.a_operand (Yosys's $shiftx, pin B, bit 9 of 10)
   note: survivor 99 (control): rtl/rls_lane.sv:157: '!second' stuck at 1, in the logic of
         g_lane[0].u_lane.mat_read_enable
   note: survivor 102 (control): rtl/symbol_sequencer.sv:452: u_sequencer.push stuck at 0 in
         'if (spare_valid) begin', in the logic of u_sequencer.spare_valid
   note: survivor 109 (control): rtl/rls_gain.sv:675: u_gain.sum_valid[3] stuck at 1 as the condition of
         'a_sum_next <= a_sum_next + sum_term;', in the logic of u_gain.a_sum_next

Survivor 13 is new with the lane change, which removed the lane's call of
``dfx_pick`` and so moved the draw. Mutant 10 of the earlier draw, a stuck
``fine <= 16383`` in lane 0, was caught and is no longer drawn. We went
through all six survivors and found no port-level stimulus that shows any of
them in the simulation the command runs. None gets a test of its own.

Why no port shows them
----------------------

**13, proved.** The mutant forces bit 3 of the fine rounding of k to 1, but
only where that value enters the range test ``fine <= 16383``. The word that is
kept is unchanged. 16383 is 2^14 - 1, so for every x the test gives the same
answer for ``x | 8`` as for x. A negative x stays negative, a value in 0 to
16383 stays below 2^14, and a value above 16383 only grows. This is a
property of one comparison for all its inputs, so the mutant is equivalent.
The command's own proof did not finish on the whole design.

**20, argued.** Without its reset, ``engine_init`` loads its next-state value
on every clk_core edge while the core is in reset. That value is 0 there,
because the sequencer is idle and ``cmd_start`` is reset. So the flop can only
differ between the fall of the reset and the next clk_core edge. Its only loads
are three blocks in ``rls_gain`` that have the same asynchronous reset, and
``engine_init`` drives them to their reset values. Nothing that reads it can
change while it differs. The new START sweep (below) puts the fall of the
reset in exactly that cycle. A probe on a local copy of the bench, which is
not kept, saw ``engine_init`` high when rst_core_n fell in one step of the
sweep. The mutant still survives, as expected.

**21, not visible in Verilator.** With bit 9 set, the select index
``$signed({bit9, a_index, 5'h00})`` runs from -512 to -32, outside
``k_data`` for every tap, so in Yosys's terms lane 1 reads an unknown k in its
update phase. Verilator sizes the index of a 512-bit vector to 9 bits and
drops bit 9. The C++ that the mutant bench compiled from the mutated netlist
builds the select from ``a_index`` alone, and the mutant's control bit does not
appear in it. A stand-alone Verilator model of the mutated select, also not
kept, gave the same word with and without bit 9 in 1,600 random trials. A
four-state simulator would show the unknown k. Verilator cannot, so no run of
this bench can catch it.

**99, argued.** The mutant adds a port-A read on the second slot of each
off-diagonal entry in the v phase. The address changes only at the end of an
entry, so the second read is of the word just read. Port B does not write
during the v phase. Update slots come after it, and the previous pass's last
write reaches the RAM on the edge after ``pass_done`` rises, two cycles before
the next ``pass_go`` can come. The macro holds A_DOUT between reads, so
the read data register sees the same word in both versions.

**102, argued.** The changed line matters only when a pop, a full queue and a
push meet in one cycle. A push comes only in step FILTER of a tracking pass,
once per pass. That pass began in step WAIT only with ``queue_room``, that is,
with at most one decision waiting. Between the pass start and its push there
are only pops. ``tracking`` changes only with the slice itself or in PICK, and
a START or STOP waits for a pass boundary, so it cannot change before the push
either. A push therefore never meets a full queue. At the
ports this is the rule that the loop stops with exactly two decisions held,
which the rotations and event runs check.

**109, argued.** The mutant adds ``sum_term`` into ``a_sum_next`` in every
cycle, not only in the 16 valid ones. ``a_sum_next`` is cleared at count 0 of
G_SCALE, which every pass passes through, and read only at ``pass_finished``.
In that window multipliers 2 and 3 get non-zero operands only in the cycles
of ``sum_issue``. ``sum_valid[3]`` follows ``sum_issue`` by exactly the four
cycles of the multiplier and the ``sum_term`` register. Every other product
in that window is of zero operands, so each extra add is of 0.

The arguments for 20, 99, 102 and 109 follow the RTL of every reachable state
by hand. No tool has checked them.

Bench change
------------

The resets run gained a core reset in each clk_core cycle of a START. This is
a crossing that the bench did not sweep before, and it is the sweep in which
survivor 20 would show if the argument above were wrong. A START acknowledged
within three clk_reg edges of the reset's fall must leave the core idle, and
one acknowledged after the reset must leave it training. The run fails
unless both happen. With seed 5 it prints::

   ok   core reset in each of 38 clk_core cycles of a START (24 taken before the reset, 14 after)

Seeds 1, 2 and 3 give the same 38 cycles with a 25/13 or 24/14 split. The
resets run takes about 1 s of processor time, and the ten runs take 9.7 s
together (the limit is 40 s). Lines are covered at 98.9% and branches at
98.2%.

Results
-------

=============================== ============ ============ ============= ==========================
bench and RTL                   all caught   control      equivalent    survivors
=============================== ============ ============ ============= ==========================
r04 bench, RTL before lane      28 of 30     17 of 20     1             20, 21, 99, 102, 109
change
r04 bench, RTL after lane       27 of 30     17 of 20     1             13, 20, 21, 99, 102, 109
change
this bench, RTL after lane      27 of 30     17 of 20     1             13, 20, 21, 99, 102, 109
change
=============================== ============ ============ ============= ==========================

Not checked
-----------

No formal tool has confirmed the arguments for 20, 99, 102 and 109, and the
proof of 13 is by hand. Survivor 21 needs a four-state simulation, which the
sign-off command does not run on RTL. Only the command's default mutant seed
was run.

r35, t35 to t37 and r36: transitions and the last setup paths after routing
=============================================================================

The stages of the flow repeat exactly at a fixed thread count: r35's
synthesized netlist (``1_synth.v``) and placed netlist (``3_place.v``) at
commit 065ea46 were byte for byte those of r33 at 61806ed, whose RTL is the
same. The trials below therefore start from r33's routed block (trial t34's
route, with ``ROUTE_ADJUST_M3`` at 0.40), which is the block that a ``make
signoff`` of the present RTL routes. Figures are the flow's own (slow corner,
clk_core setup, the flow's extraction after routing unless said otherwise;
hold at the fast corner).

t35: a buffer beside the driver of each slow net (commit 065ea46)
-----------------------------------------------------------------

In t34 eleven to sixteen pins stayed over the 1.2 ns transition limit after
the repair and fix stages, up to 1.47 ns. Their nets are driven by the
``sg13g2_mux4_1`` cells of the correlator's bank select, which the placer put
in the channel above history bank 3 (between y 565 and 577 um) while their
loads stand 200 um below, under the bank; the routes go round the bank, 0.19
to 0.22 pF of wire. ``repair_design`` finds them on the extraction but
buffers by a Steiner estimate of the wire, which sees 200 um, and the mux4
has no larger size. The flop ``corr_rd_data[189]`` drove the same kind of
net.

Commit 065ea46 adds ``buffer_slow_nets`` (``flow/repair_procs.tcl``): a net
with an input still over ``SLOW_NET_SLEW`` (0.72 ns, the target of
``SLEW_MARGIN``) after ``repair_design`` gets an ``sg13g2_buf_8`` beside its
driver, in the repair stage and again before the fix stage's sizing. t35 ran
the repair and fix stages of that commit on r33's routed block (12 threads):

======================================= ===================== =====================
point                                   t35                   t34
======================================= ===================== =====================
repair stage, buffers on slow nets      15                    (none)
repair stage, after its route: setup    -0.394 ns             -0.359 ns
repair stage, pins over 1.2 ns          4 (1.29 ns at worst)  16 (1.45 ns)
fix stage, buffers on slow nets         16                    (none)
fix stage, after its route: setup       -0.179 ns             not routed
fix stage, after its route: max_delay   -0.334 ns             +0.429 ns (estimate)
fix stage, pins over 1.2 ns             0                     14 (1.45 ns)
fix stage, hold                         +0.032 ns             +0.042 ns (estimate)
======================================= ===================== =====================

Two nets show a fanout of 9 against 8 in the flow's report; each counts one
to three antenna diodes, which sign-off leaves out of its fanout check.

The failing paths after t35's fix stage:

- ``smp_ready`` (-0.179 ns), from ``g_bank[0].u_bank.corr_rd_req`` through
  ``hold58114``, an ``sg13g2_dlygate4sd3_1`` of 0.82 ns that the hold repair
  had put at the register's output for a scan path to
  ``u_ingress.sample_index[5]``, and whose hold paths now had 0.152 ns to
  spare;
- five correlator registers ``term_i[9]`` to ``term_i[12]`` and
  ``term_q[11]`` (-0.176 to -0.010 ns), from the bank 0 read registers
  through an ``sg13g2_mux4_1`` that took 0.91 ns;
- the core reset synchronizer's max_delay path from ``scan_mode``
  (-0.334 ns), through ``hold59126`` (0.79 ns), which the fix stage's own
  hold repair had put on the reset tree for removal margin, with 0.314 ns of
  hold left.

t36: slow stages and delay cells on the failing paths (commit d031354)
----------------------------------------------------------------------

Commit d031354 adds two steps to the fix stage:

- ``buffer_slow_stages``: a stage slower than ``SLOW_STAGE_DELAY`` (0.7 ns)
  on a path under ``FIX_SETUP_MARGIN`` whose cell is not a buffer gets an
  ``sg13g2_buf_8`` beside it, before the sizing.
- ``shrink_hold_cells``: after the hold repair, a delay cell on the worst
  path of an endpoint under the margin takes the shortest delay cell that
  keeps its hold slack at ``SHRINK_HOLD_MARGIN`` (0.03 ns, both corners).
  That is half of ``HOLD_MARGIN``; r30's sign-off read hold 0.029 ns better
  than the flow.

On t35's fixed block with its extraction, the second step shortened
``hold59126`` to ``sg13g2_dlygate4sd1_1`` (max_delay path +0.076 ns, hold
+0.148 ns) and ``hold58114`` to ``sg13g2_dlygate4sd2_1`` (setup +0.146 ns at
its output, hold +0.033 ns); only the cell changes, so these figures stand on
the extraction.

t36 ran the fix stage of d031354 on t35's repaired block (4 threads). It
buffered three stages (two mux4 and one ``sg13g2_xor2_1``, 0.78 to 0.86 ns),
and shortened no delay cell: at that point the worst path of each failing
endpoint ran through none. The hold repair did not put a cell on the reset
tree this time. After its route:

- setup -0.212 ns (TNS -0.323 ns), on ``smp_ready`` through ``hold58114``
  again, then the five correlator registers at -0.041 to -0.004 ns;
- max_delay +0.446 ns, hold +0.038 ns, no pin over the transition limit.

So the step must look at every failing path through a delay cell, not only
an endpoint's worst. Run on t36's fixed block with its extraction, a version
that takes each delay cell whose output has a setup slack under the margin
shortened three cells (``hold58114`` to dlygate4sd2, setup -0.212 to
+0.115 ns at its output, hold +0.038 ns; ``hold57907`` and ``hold58299`` to
dlygate4sd1, hold +0.059 and +0.368 ns) and left setup at -0.041 ns (TNS
-0.111 ns), all on the correlator registers.

r36: make signoff at commit d031354
-----------------------------------

r35, ``make signoff`` at 065ea46, was stopped in its clock-tree stage once
t35 had shown what its fix stage would give. r36 is ``make signoff`` in a
clean clone at d031354 (12 threads for the later stages).

r36 routed r33's placement as t34 did and repaired it as t35 did (the
repair stage's log gives the same 15 slow-net buffers and -0.394 ns on the
fix stage's input); its fix stage added 71 cells, resized 150 and changed
599 nets, as t36 did, and the final stage read setup at -0.212 ns (TNS
-0.323 ns) on the flow's extraction.

The block's sign-off (``signoff run signoff/haarlem_dfe.toml``, in the make
signoff steps) passed every check but ``slack``::

    FAIL  slack        38 of 39 items passed
          fail setup/func/slow_1p08V_125C: -0.070522 ns (at least 0),
          u_ingress.pair_waiting$_DFFE_PN0P_/Q to smp_ready$_DFF_PN0_/D;
          1 of 24864 endpoints miss, by 0.07052 ns in all

The path runs through ``hold58299``, an ``sg13g2_dlygate4sd3_1`` of 0.665 ns
at sign-off. On t38's block, the same cell's hold paths had 0.432 ns to
spare, and the second round of the fix stage shortened it to
``sg13g2_dlygate4sd1_1`` (+0.239 ns of setup at its output, hold +0.368 ns).
Sign-off read the correlator registers, which the flow's extraction put at
-0.041 to -0.004 ns, as passing.

Worst slacks in the sign-off's own reports (``timing/MODE/CORNER``): setup
-0.0705 ns at the slow corner (func; +1.70 ns typical, +2.43 ns fast; shift
+3.26 ns), hold +0.0824 ns at the fast corner (+0.152 ns typical, +0.241 ns
slow). The checks other than ``slack`` that had finished when this record
was written all passed: lock, design, size, structure, bench (16 runs),
placement, grid, antenna, crossings, coverage, equiv, parasitics, electrical
(antenna diodes not counted as fanout), corners, exceptions, clocks,
constrained, sdc, routing, power, macros, lvs, ir, gatesim, mutants (the
survivors 14, 21, 22, 93, 101, 104 and 106, as in run record r31), rtl
and drc (3 of 3 items, after 5,116 s). The sign-off's verdict::

    SIGNOFF FAIL haarlem_dfe-base (not signed off): 28 passed; failed: slack;
    not applicable: frozen, rebuilt, levels, faults, record

It wrote no record, so ``signoff.csv`` still holds r30's figures.

The project's own checks on r36's block (``make signoff-scripts``):

- four-state simulation of the final netlist: pass;
- floorplan: pass (utilization 54.9% placed, pin channels at most 28%);
- scan: pass, 17 chains, 12,220 flops, 13,333 bits compared, no mismatch;
- clocks: fail, clk_core skew 0.925 ns at the slow corner against 150 ps
  (0.443 ns fast), the open clock-skew item; clock-net transition at most
  0.372 ns;
- hold share: pass, 4,017 hold buffers, 3.46% of 1,898,336 um2.

The ECO revision was built on r36's block by ``eco/eco.tcl`` (12 cells
added, 2 resized, 27 nets changed); the flow reads its setup at -0.177 ns
and its hold at +0.011 ns at the fast corner with the ECO constraints. Its
sign-off started after the block's and was stopped unfinished at the end of
the session, so the ECO revision has no sign-off figures. r36's hand-off views were not written, since its block does not
pass. The layout picture is ``r36_layout.png`` (``make picture`` on r36's
final database, scaled to 1,200 pixels).

t37 to t39: a second round of the fix (commits 3254587 and d488b43)
-------------------------------------------------------------------

t37 ran the fix stage with the cone-based step (every delay cell whose
output has setup slack under the margin) on t35's repaired block. Run after
the sizing, it found no such cell (0 of 0): the sizing had resized cells on
``smp_ready``'s path, whose nets then carried placement estimates instead
of their extraction, and the path looked better than its route. t37 was
stopped in its route, since it could only repeat t36.

Commit 3254587 runs the step first, on the extraction of the stage's input,
and again after the hold repair; and with ``ROUTE_FIX=2`` (the default from
that commit) the fix stage runs a second time as stage ``5_fix2`` on the
first round's routed block and its own extraction. t38 ran that second
round on t36's block (4 threads):

- three delay cells shortened, as on the probe above; three slow nets and
  one slow stage buffered; 11 cells added and 30 resized;
- after its route: setup -0.040 ns (TNS -0.087 ns), on the correlator
  registers ``term_i[9]`` to ``term_i[12]`` (-0.040 to -0.004 ns);
  max_delay +0.446 ns; hold +0.038 ns at the fast corner; no pin over the
  transition limit.

The four paths share one ``sg13g2_mux4_1`` whose input-to-output arrival is
0.673 ns, under the 0.7 ns of ``SLOW_STAGE_DELAY``; commit d488b43 sets it to
0.6 ns. t39 is t38's round again at that commit.

t39 ran t38's round again at d488b43 (4 threads). It shortened the same
three delay cells, buffered three slow nets and six slow stages (the shared
mux4 at 0.673 ns among them, the others 0.605 to 0.866 ns), and added 16
cells and resized 25. After its route, on the flow's extraction:

- setup +0.047 ns on clk_core, TNS 0;
- max_delay +0.420 ns; hold +0.029 ns at the fast corner (clk_core and the
  asynchronous group);
- no pin over the 1.2 ns transition limit.

t39 is not a ``make signoff``: its first round is d031354's (t36), and the
sign-off command was not run on it.

Beside r36: t36, t38 and t39 (4 threads each) ran beside its stages, the
probes of this record (2 to 4 threads) beside its stages and its block's
sign-off, and a CI trial of commit d488b43 (``.ci/run`` in a clean clone
with ``env -i`` and an empty HOME) beside its block's DRC: exit 0 in
1,813 s. The run's memory log (``build/signoff_memory.log``) peaked at
34.1 GB of 47 at 12:58 UTC, while the block's sign-off, the ECO stage and
the project's own checks ran together.

r29 and r30: the delay-mapped netlist, and the setup fix stage
==============================================================

Trial s29: the ABC script
-------------------------

At the clock-tree stage of trial t28 (commit 5c7e457) the worst path ran
from lane 0's ``a_coarse_q`` through the alignment choice and a 34-bit
adder into ``contribution_im[28]``. Timed on the synthesized netlist alone
(slow corner, no wires, ideal clocks; ``report_checks`` on ``1_synth.v``),
that path took 6.18 ns, and ABC's own report (``stime -p``) named the same
path as its critical one, at 5.20 ns against a target of 4.0 ns. Because
the target was not met, ABC relaxed every other path up to its 5.2 ns: the
multipliers' partial-product and product stages, which are 15 by 5 and
three-input additions, took 5.3 to 5.9 ns, and ``ABC_DELAY_PS`` of 3,000,
3,500 and 4,000 gave the same cell count and area.

Four scripts were synthesized side by side at commit 445a3a2 with
``ABC_DELAY_PS=3500`` (about 1.5 minutes each) and timed the same way:

============================================== =========== ============ =============== ===============
script                                         ABC delay   cell area    contribution    gain product
============================================== =========== ============ =============== ===============
present (&syn2, &if -g, &synch2, &nf)          5.20 ns     1.383 mm2    6.18 ns         5.91 ns
&dch -f, &nf                                   5.34 ns     1.30 mm2     not timed       not timed
&b -d, &if -g, &dch -f, &nf                    4.46 ns     1.368 mm2    5.24 ns         5.02 ns
present, then &if -g and &dch -f ahead of &nf  4.55 ns     1.349 mm2    5.23 ns         4.42 ns
============================================== =========== ============ =============== ===============

The last script was kept (``flow/abc.script``, commit ccaee81): its worst
path in that timing is an SRAM read into ``corr_rd_data`` (5.52 ns), which
no mapping changes, and it is 2.4% smaller than the script before. The
lanes' product stages fell from 5.1 to 5.7 ns to 4.3 ns, the partial
products from 5.3 to 5.9 ns to 4.4 to 4.8 ns, and the v sum of the gain unit
from 5.2 to 3.8 ns.

The same commit sizes up, in the ECO, a buffer whose data load stays over
the ECO's 0.8 ns less 10% on the frozen block's extraction after
``repair_design`` (``upsize_weak_drivers`` in ``eco/eco.tcl``). Run on r28's
ECO database with r28's extraction, it sized ``port_buffer_14867032`` from
``sg13g2_buf_4`` to ``sg13g2_buf_8`` and one other buffer a step, and left
no data pin over 0.72 ns; before, the two ``g_bank[3].ram_write_data`` D
pins stood at 0.853 and 0.845 ns.

r29: make signoff at ccaee81
----------------------------

``make signoff`` as one command in a clean clone at commit ccaee81, with its
own empty build folder, started at 20:01. A CI trial (clean clone at the
same commit, ``env -i``, empty HOME, ``.ci/run``) ran beside its routing
stage: exit 0 in 1,039 s.

===================== ========== ===========================================
stage                 ends at    result
===================== ========== ===========================================
synthesis             20:03      81,348 cells and 7 SRAMs (r28: 82,827)
placement             20:11      +0.102 ns after repair (flow estimate;
                                 r28 -0.048)
clock tree            20:20      -0.075 ns after repair and hold buffers
                                 (r28 -0.130)
route                 20:59      router 0 markers
repair after routing  21:19      -0.391 ns before, +0.001 ns after sizing,
                                 -0.068 ns (TNS -0.63 ns) on the extraction
                                 after its own incremental route
final, GDS, views     21:25      1 h 24 min after the start
ECO stages            21:50      beside the block's sign-off
===================== ========== ===========================================

The block's sign-off passed every check that finished except slack::

    OPEN  slack        38 of 39 items passed, 293 s
            fail setup/func/slow_1p08V_125C: -0.005372 ns (at least 0), g_bank[3].u_hist.u_macro/A_DOUT[33] to corr_rd_data[177]$_DFF_P_/D; 1 of 24614 endpoints miss, by 0.005372 ns in all

(OPEN because r28's pending row for the block's slack still stood.) lock,
design, size, structure, placement, antenna, grid, bench (15 of 15),
crossings, coverage, equiv, parasitics, electrical, corners, exceptions,
constrained, clocks, sdc, routing, power, macros, lvs, gatesim, ir, mutants
and rtl passed. The own checks: four-state, floorplan (start 51.7%, placed
54.3%), scan (17 chains, 12,095 flip-flops) and hold share (3.29%) pass;
the clock report fails as before (0.851 ns at the slow corner, 0.405 ns at
the fast one). On the flow's own extraction of the final database the same
endpoint read -0.065 ns and the worst -0.068 ns, where r28's worst read
-0.338 ns against sign-off's -0.133 ns.

The run was stopped at 22:16, in the block's drc check and before the ECO's
sign-off, because its block was to be replaced by r30's. Its ECO stage had
sized no buffer: the two data pins over 0.72 ns on r29's extraction (0.778
and 0.720 ns) are driven by an ``sg13g2_or2_2`` and a register, which it
leaves alone. The ECO's final stage listed no slew over 0.8 ns on the
flow's extraction.
Peak memory in use: 35.8 GB at 21:38, while the block's sign-off ran beside
the ECO's stages.

Cause and fix
~~~~~~~~~~~~~

The repair stage sizes cells on the extraction of the routed block, then
routes the nets that changed: its sizing reached +0.001 ns on the old
extraction, and the new routes took 0.07 ns of it back. Commit ad73d80 (with
bf3977d and 7622a1d) adds a setup fix stage after it (``flow/fix.tcl``,
``make fix``): it extracts its input in a session of its own, sizes cells
on paths under ``FIX_SETUP_MARGIN`` (0.1 ns on the flow's extraction),
repairs hold, places only new and resized cells and routes only changed
nets. Its settings live in the Makefile, so the stages up to the repair keep
their stamps. Its first run stopped in ``repair_design`` after the hold
repair (RSZ-0074, no global route to a new hold buffer's load); the stage
no longer calls it there, and its reports read the extraction with a
placement estimate for changed nets.

r30: r29's block through the setup fix stage
--------------------------------------------

r30 is a clean clone whose build folder holds copies of r29's synthesis to
repair stages (their stamps match, so make did not run them again), then
``make fix`` at commit 7622a1d, and ``make final`` and the same sign-off
steps as ``make signoff`` (block sign-off, own checks and ECO stages side by
side, then the ECO's sign-off and own checks) at commit e793a48, which
changes only ``signoff/pending`` against 7622a1d. It is not a single ``make
signoff``.

The fix stage (22:00 to 22:19, 12 threads) read -0.068 ns on its input's
extraction, sized 148 cells up and added 39 (19 of them hold buffers) and changed 482
nets: +0.074 ns setup at the slow corner and +0.054 ns hold at the fast one
on the extraction before its own route. After that route its own
extraction read +0.073 ns setup, +0.054 ns hold and TNS 0; the router ended
with 0 markers and no antenna fault. The final stage ended at 22:25.

===================== ========== ===========================================
step                  ends at    result
===================== ========== ===========================================
setup fix stage       22:19      +0.073 ns on the flow's extraction
final, GDS, views     22:25
ECO stages            22:46      beside the block's sign-off
block sign-off        23:27      SIGNOFF PASS, 29 passed
ECO sign-off          00:37      SIGNOFF PASS, 30 passed, then own checks
===================== ========== ===========================================

Block sign-off
~~~~~~~~~~~~~~

::

    figures: bench_cycles_per_symbol=207 synth_cells=81341 die_area_um2=4.9162e+06 core_area_um2=4.8178e+06 cell_area_um2=1.8603e+06 wire_length_um=5.664e+06 power_mw=111.12 period_ns=7.272 setup_slack_ns=0.15004 hold_slack_ns=0.070878 timed_endpoints=54188 exceptions=12 excepted_endpoints=5434 max_delays_ns=7.272
    SIGNOFF PASS haarlem_dfe-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.150 ns at the slow corner (an SRAM read, ``g_bank[1].u_hist``
to ``corr_rd_data[83]``), hold +0.071 ns at the fast corner, port skew
0.372 ns at the slow corner (at most 0.5), clock-pin slew 96 ps at the
typical corner, IR drop 0.13% (1.61 mV), power 111.1 mW on the workload
(r28: 118.2 mW), coverage 98.9% of lines and 98.1% of branches, mutants 27
of 30 and 17 of 20 (the six known survivors), DRC all 862 rules. The worst
transition is 1.199 ns against 1.2 ns, at ``_127123_/B`` on net
``_059554_`` (an ``sg13g2_nand2_2`` driving two gates of
``g_bank[1].ram_enable`` and two antenna diodes); the repair stage's
``repair_design`` left that net, as r29's did. The equivalence of the final
netlist with the RTL rests on random cycles for 1,057 of 38,812 compare
points. The own checks: four-state, floorplan, scan shift through 17 chains
(12,095 flip-flops) and hold share (3.32%, 3,785 hold buffers) pass; the
clock report fails as before (clk_core 0.858 ns at the slow corner, 0.408
ns at the fast one). The worst paths of each mode and corner are in
``runs/r30_worst_paths_base.txt`` (``scripts/worst_paths.py``).

ECO revision
~~~~~~~~~~~~

``eco/eco.tcl`` ran on r30's final database (8 threads, beside the block's
sign-off): 18 cells added, 7 resized, 6 moved, 54 nets changed. Its buffer
sizing found two data pins over 0.72 ns on the block's extraction,
``_127118_/A_N`` (0.779 ns, driven by an ``sg13g2_or2_2``) and
``g_bank[1].ram_write_data[20]``'s scan input (0.720 ns, driven by a
register), and sized neither, since neither driver is a buffer. Its
sign-off::

    figures: bench_cycles_per_symbol=207 synth_cells=81341 die_area_um2=4.9162e+06 core_area_um2=4.8178e+06 cell_area_um2=1.8606e+06 wire_length_um=5.6644e+06 power_mw=111.12 period_ns=7.272 setup_slack_ns=0.14819 hold_slack_ns=0.050878 timed_endpoints=54188 exceptions=12 excepted_endpoints=5434 max_delays_ns=7.272
    SIGNOFF PASS haarlem_dfe_eco-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Hold is +0.051 ns at the fast corner with the ECO's 60 ps, the worst
transition 0.767 ns (``ANTENNA_110/A``) against 0.8 ns, and the frozen
check finds no change of ports, logic, clock tree, pins, pin order or
outline; the goals pass (18 added, 6 moved). The own checks: floorplan
(placed 58.8% after routing, pin channels 39% to 72%), scan and hold share
(3.33%, 3 hold buffers added) pass; the clock report fails as for the block
(0.859 ns), and the setup-loss check fails::

    mode   corner             base WNS    ECO WNS   base TNS    ECO TNS  endpoints
    func   slow_1p08V_125C    0.150039   0.148190   0.000000   0.000000  27107 / 27107
    func   typ_1p20V_25C      1.749902   1.750287   0.000000   0.000000  27107 / 27107
    func   fast_1p32V_m40C    2.455163   2.455413   0.000000   0.000000  27107 / 27107
    shift  slow_1p08V_125C    2.948422   2.948397   0.000000   0.000000  27145 / 27145
    shift  typ_1p20V_25C      4.658668   4.658653   0.000000   0.000000  27145 / 27145
    shift  fast_1p32V_m40C    5.626774   5.626763   0.000000   0.000000  27145 / 27145

The worst path at the slow corner is the block's (an SRAM read into
``corr_rd_data[83]``), 1.8 ps slower. Its data path has the same cells
and delays within 1 ps in both reports; the SRAM's launch clock is slower
in the ECO at ``clkbuf_leaf_6_clk_core`` (+1.3 ps) and
``clock_leaf_12759836`` (+2.0 ps). What slowed that branch (a new load or
a new wire beside it) was not traced. The worst paths of each mode and
corner are in ``runs/r30_worst_paths_eco.txt``.

Memory and hand-off views
~~~~~~~~~~~~~~~~~~~~~~~~~

Peak memory in use: 36.9 GB at 22:37, while the block's sign-off ran beside
the ECO's stages. ``make handoff HANDOFF_REVISIONS=base`` ran beside the
ECO's sign-off (20 files, verdict PASS in the manifest, which names commit
e793a48 with ``git_clean`` false, because the sign-off's record had
rewritten ``runs/signoff.csv`` in the clone), then ``make handoff-check
HANDOFF_REVISIONS=base``::

    LAYOUT PASS: base: pins and obstructions of the LEF agree with the GDS
    TIMING PASS: base func slow: 964 figures within 3 ps
    TIMING PASS: base func typ: 964 figures within 3 ps
    TIMING PASS: base func fast: 964 figures within 3 ps
    TIMING PASS: base shift slow: 1002 figures within 3 ps
    TIMING PASS: base shift typ: 1002 figures within 3 ps
    TIMING PASS: base shift fast: 1002 figures within 3 ps

``make handoff HANDOFF_REVISIONS=eco`` (20 files, verdict PASS) and ``make
handoff-check HANDOFF_REVISIONS=eco`` followed the ECO's own checks::

    LAYOUT PASS: eco: pins and obstructions of the LEF agree with the GDS
    TIMING PASS: eco func slow: 964 figures within 3 ps
    TIMING PASS: eco func typ: 964 figures within 3 ps
    TIMING PASS: eco func fast: 964 figures within 3 ps
    TIMING PASS: eco shift slow: 1002 figures within 3 ps
    TIMING PASS: eco shift typ: 1002 figures within 3 ps
    TIMING PASS: eco shift fast: 1002 figures within 3 ps

What went unchecked
~~~~~~~~~~~~~~~~~~~

- r30 is not a single ``make signoff``; no ``make signoff`` from a clean
  checkout has run at commit e793a48 or later.
- No release run (``make release``) has run on this build.
- The flow's extraction and sign-off's differ (r28's worst path 0.205 ns,
  r29's SRAM read 0.060 ns); the fix stage's margin rests on that and was
  not derived.
- A CI trial at e793a48 ran beside the ECO's sign-off (clean clone, ``env -i``, empty HOME, ``.ci/run``): exit 0 in 1,104 s.

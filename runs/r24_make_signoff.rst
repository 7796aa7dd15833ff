r24: make signoff from a clean clone, and what the ECO does to the clock tree
=============================================================================

r24 is ``make signoff`` run as one command in a fresh clone at commit
2484b4f, with its own empty ``build/`` folder, 12 threads after placement
and 8 for the ECO. Against r22 (run record r22) the commit changes the ECO
script (registers kept out of its resizing, clock wires written FIXED for
its routes) and the claimed cycles of ``design.json`` (212, the two-lane
figure, in place of 144). The claim is hashed by the synthesis stage, so
every stage ran again; the netlists and the final DEF came out equal to
r22's (``6_final.v`` and ``6_final.def`` md5 cf3e847c and 8c622a3a without
their date lines).

Trials t24 to t29 ran beside it on copies of r22's final database, which is
r24's, and found why the ECO still moved clk_core's arrivals. Two ECOs were
then made again on r24's block in a second clone, whose
``build/haarlem_dfe/base`` is a copy of r24's (its stamps matched, so no
block stage ran again): r24e with commit e248d87 and r24e2 with commit
1dbe814, each by ``make eco`` and ``make eco-signoff-run``, and for r24e2
also the targets of ``make eco-signoff-scripts``, one by one, with the
block's sign-off folder of r24 linked in.

Stages
------

===================== ========== ===========================================
stage                 ends at    result
===================== ========== ===========================================
start                 15:48
synthesis             15:50      equal to r22's
placement             16:07
clock tree            16:22
route                 16:57
repair after routing  17:27
final, GDS, views     17:33      1 h 45 min after the start
ECO stages            18:10      37 min, beside the block's sign-off
block sign-off        18:49      SIGNOFF PASS
ECO sign-off          19:08      SIGNOFF PASS
own checks            19:12      3 h 24 min in all (``make`` exit 2)
r24e ECO stages       18:25      ``make eco``, e248d87, 26 min
r24e ECO sign-off     19:13      stopped in drc, after routing and lvs failed
r24e2 ECO stages      19:32      ``make eco``, 1dbe814, 18 min
r24e2 ECO sign-off    20:37      SIGNOFF PASS, 30 checks, -j 6
===================== ========== ===========================================

Block sign-off
--------------

``signoff run signoff/haarlem_dfe.toml -D variant=base -j 6 --record``
inside ``make signoff``::

    PASS  lock, design (14 of 14), size, bench (14 of 14), placement,
          structure, grid (7 of 7), antenna, coverage, crossings, equiv,
          parasitics, electrical (19 of 19), slack (39 of 39), corners,
          macros (15 of 15), exceptions, constrained, clocks (16 of 16),
          sdc, power, lvs (12 of 12), ir, routing, gatesim (20 of 20),
          mutants, rtl (7 of 7)
    PASS  drc          3 of 3 items passed, 4044 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS haarlem_dfe-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its 87 figures equal r22's but one, the bench's simulation time. Setup is
+0.015 ns (func, slow corner), hold +0.024 ns (fast corner), power 119.09
mW, IR drop 0.16%, 205.72 cycles a symbol, die 4,916,217 um2. The goals
check notes the design's claim, now 212 cycles, as not judged.

Own checks of the block: four-state PASS, floorplan 7 of 7, scan shift
through 17 chains PASS, hold share 3.34% PASS, clock report FAIL (clk_core
skew 0.869 ns at the slow corner, 0.424 ns at the fast one, against 0.150
ns), all as in r22.

ECO in r24
----------

r24's ECO, with registers kept out of the resizing and the clock wires
written FIXED (which, as found below, the router ignored), added 257 cells
and resized 80; ``make eco-report`` counted 823 of the block's nets with
another wire, 19 of them clock nets (r22: 26). Its sign-off passed
(SIGNOFF PASS, 30 checks, setup +0.015 ns, hold +0.062 ns with 60 ps of
uncertainty), and its own checks gave::

    CLOCKS FAIL: clk_core skew 0.871 ns at slow (limit 0.150), 0.425 at fast, clk_reg 0.090 at slow; clock-net transition at most 0.332 ns at slow (limit 0.800), parasitics from 6_final_slow.spef and 6_final_fast.spef
    HOLD SHARE PASS: 4031 hold buffers (4005 of the frozen block, 26 added by the ECO), 65,799.2 um2, 3.36% of 1,960,733.2 um2 standard-cell area (limit 8%), routed
    SETUP LOSS FAIL: setup slack func typ 1.620181 ns, worse than the base's 1.621401; setup slack func fast 2.376623 ns, worse than the base's 2.378135

and floorplan 7 of 7 and scan PASS.

Why the first ECO moved the clock
---------------------------------

r22's ECO lost 1.5 ps of setup at the fast corner and 1.2 ps at the typical
one (run record r22). The port budgets hang on the register nearest
clk_core's mean arrival (the sign-off's ``at_mean_arrival``), and after the
ECO that register was ``u_filter.g_tap[12].tap[0]`` in place of
``tap[8]``. Trial t24 (the ECO of commit 2484b4f, the same script as r24's ECO) lost
the same 1.2 and 1.5 ps, with the same change of register, although
it resized no register. Its clock arrivals were read with the sign-off's
own parasitics, at the fast corner, for all 11,968 registers of clk_core:

- The mean moved by +0.083 ps, but ``g_tap[12]``'s branch moved by +1.4 ps,
  so ``tap[0]`` came nearest the mean (base: ``tap[8]`` 0.35 ps before it,
  ``tap[0]`` 0.99 ps before; ECO: ``tap[0]`` 0.38 ps after, ``tap[8]`` 1.02
  ps after).
- On that branch's path only ``clkbuf_1_1_1_clk_core`` changed: its net
  carries 202.6 fF in place of 200.7 fF, and the next buffer's delay grew
  by 1.3 ps. The net was not rerouted. The added 1.9 fF is coupling to
  ``sram_pin_net_2561164`` (+1.45 fF), and to ``net66306`` and
  ``sram_pin_net_1666092``, two nets that the ECO made.
- Those nets come from ``buffer_sram_pins``, which the ECO calls as the
  clock-tree stage does. Its span counts the SRAM's own centre, and every
  SRAM is 417 to 703 um wide, so it found the block's buffer beside each
  far SRAM output too far away and buffered the output again: 224 of t24's
  257 added cells are such second buffers, all on SRAM outputs.
- 642 of the 3,524 clock nets changed their extracted capacitance by more
  than 0.01 fF, and 18 clock nets had other wires in t24's ECO database (19
  in r24's final one, by ``make eco-report``), mostly pin connections moved
  by one or two tracks, although the ECO held their wires FIXED.

The held wires were ignored because the ECO calls ``pin_access`` before
global routing. The detailed router keeps the design that it read then and
does not see later marks or blockages:

====== ================================================ =============================
trial  change against t24                               result
====== ================================================ =============================
t25    every routed net held FIXED, not the clock only  final DEF equal to t24's
t26    blockages on the tracks beside clock segments    final DEF equal to t24's
       of 5 um and more (12,685 of them)
t27    t26 without the ``pin_access`` call              24,722 markers after the
                                                        router's first pass, 24,034
                                                        after the second (the held
                                                        wires stand inside the
                                                        blockages); stopped
t28    t24 without the ``pin_access`` call              stopped after 2 minutes for
                                                        t29
t29    t28, and SRAM outputs not buffered again         stopped for r24e, which runs
                                                        the same script
====== ================================================ =============================

t24 to t27 ran 8 threads each beside r24 (t26 and t27 niced).

Commit e248d87 changed the ECO accordingly: ``buffer_sram_pins`` for SRAM
inputs only (an infinite span), and no ``pin_access`` call, so that the
router would keep the clock wires held FIXED.

r24e: clock wires held
----------------------

``make eco-report`` on r24e's databases::

    cells added 33, removed 0, resized 39, moved 24 (0.02%, 24 of them resized too)
    antenna diodes added 0
      added    26 sg13g2_dlygate4sd3_1     named holdN
      added     2 sg13g2_buf_1             named fanoutN
      added     2 sg13g2_buf_2             named fanoutN
      added     2 sg13g2_buf_2             named wireN
      added     1 sg13g2_buf_4             named wireN
      resized   16 sg13g2_buf_1 to sg13g2_buf_2
      (and 23 more resizes of logic cells to their next size)
    nets rerouted 202 (169 of the frozen block's with another wire, 0 of them clock nets, and 33 new), nets removed 0
    cells added in the SRAM pin channels: 8 of 33 (8 holdN)
      g_bank[0].u_hist         24,666   69.4% after the ECO (69.1% in the block)

The router took 17 passes to reach 0 markers with the clock wires held. The
sign-off then failed two checks::

    FAIL  routing      4 of 6 items passed, 704 s
            fail shorts: 1 shorts: _033141_ to clknet_2_0_0_g_lane[0].u_lane.g_v[5].g_bank.bank_clk on Metal2 at 313.440 1094.100 um
    FAIL  lvs          11 of 12 items passed, 1094 s
            fail shorts: 1 shorts: _033141_ [_098750_/Y (349.20, 1082.97)] with clknet_2_0_0_g_lane[0].u_lane.g_v[5].g_bank.bank_clk [clkbuf_4_1__f_g_lane[0].u_lane.g_v[5].g_bank.bank_clk/A (137.52, 1116.99)]

so the router left a short against a held clock wire that its own checker
did not count. slack, clocks, electrical and frozen passed; the run was
stopped during drc. Its timing reports show that holding the clock wires
did not keep the setup slack either: func at the typical corner +1.618993
ns and at the fast corner +2.376029 ns, 2.4 and 2.1 ps below the block,
with ``u_filter.g_tap[12].tap[1]`` now the port budgets' register. With no
clock net rerouted, this is the coupling of the ECO's new wires to clock
wires (as for ``clknet_1_1_1_clk_core`` above), and several of
``g_tap[12]``'s registers lie within a picosecond of the mean.

r24e2: the ECO of record
------------------------

Commit 1dbe814 went back to the ``pin_access`` call and holds no wires,
and keeps the other two changes (registers keep their cells, SRAM outputs
are not buffered again).

``make eco`` ran its ECO stage in 13 minutes; the router reached 0 markers
after four passes and no antenna repair was needed. ``make eco-report``::

    cells added 33, removed 0, resized 39, moved 24 (0.02%, 24 of them resized too)
    antenna diodes added 0
    nets rerouted 385 (352 of the frozen block's with another wire, 11 of them clock nets, and 33 new), nets removed 0
    cells added in the SRAM pin channels: 8 of 33 (8 holdN)
      g_bank[0].u_hist         24,666   69.1%   69.4%

The added and resized cells are r24e's (26 hold delay cells, 7 buffers,
39 logic cells and buffers one size up). The router again rerouted parts of
11 clock nets beside its new wires.

Its sign-off, ``signoff run signoff/haarlem_dfe_eco.toml -D variant=eco -D
base=base -j 6 --record``::

    PASS  lock, design (14 of 14), size, bench (14 of 14), structure,
          placement, antenna, crossings, coverage, equiv, grid (7 of 7),
          parasitics, electrical (19 of 19), slack (39 of 39), corners,
          frozen (6 of 6), clocks (16 of 16), constrained, exceptions, sdc,
          routing (6 of 6), power, macros (15 of 15), lvs (12 of 12), ir,
          gatesim (20 of 20), mutants, rtl (7 of 7)
    PASS  drc          3 of 3 items passed, 3424 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS haarlem_dfe_eco-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.015 ns (func, slow corner), hold +0.061 ns with the ECO's 60 ps of
uncertainty (fast corner), 33 cells added and 24 moved against the goals of
1,200 and 2,267, cell area 1,956,812 um2, power 119.11 mW. These figures are
the ECO rows of ``runs/signoff.csv``.

Own checks (the targets of ``make eco-signoff-scripts``)::

    PASS (floorplan and scan) 7 passed, 0 failed; pin channels at 34% to 69% after routing
    SCAN PASS: 17 chains, 12240 flops, 13345 bits compared after 1560 clk_core and 608 clk_reg shifts, no mismatch
    CLOCKS FAIL: clk_core skew 0.869 ns at slow (limit 0.150), 0.424 at fast, clk_reg 0.090 at slow; clock-net transition at most 0.332 ns at slow (limit 0.800)
    HOLD SHARE PASS: 4031 hold buffers (4005 of the frozen block, 26 added by the ECO), 65,799.2 um2, 3.36% of 1,956,812.3 um2 standard-cell area (limit 8%), routed
    SETUP LOSS FAIL: setup slack func typ 1.620529 ns, worse than the base's 1.621401; setup slack func fast 2.377460 ns, worse than the base's 2.378135

The setup-loss script's table: func at the slow corner +0.015233 against
+0.015220 ns, shift mode equal at every corner, TNS 0 everywhere. The port
budgets' register is ``u_filter.g_tap[12].tap[1]`` at the fast corner and
``u_filter.stage1_a_q[3]`` at the typical one.

The worst setup and hold path of each mode and corner is in
``runs/r24e2_worst_paths_eco.txt`` (``scripts/worst_paths.py`` on this
sign-off's folder). The block's are r22's (``runs/r22_worst_paths_base.txt``),
since its timing reports are equal.


Before and after
----------------

=================================== ======== ======== ======== ========
ECO revision                        r22      r24      r24e     r24e2
=================================== ======== ======== ======== ========
cells added                         256      257      33       33
cells resized                       79       80       39       39
cells moved                         59       60       24       24
second buffers on SRAM outputs      224      224      0        0
clock nets with other wires         26       19       0        11
hold buffers added                  26       26       26       26
u_hist[0] pin channel after ECO     71.1%    71.1%    69.4%    69.4%
setup loss, func typical (ps)       1.2      1.2      2.4      0.9
setup loss, func fast (ps)          1.5      1.5      2.1      0.7
port budgets' register, fast        tap[0]   tap[0]   tap[1]   tap[1]
clk_core skew, slow (own check)     0.871 ns 0.871 ns n/a      0.869 ns
sign-off                            PASS     PASS     FAIL     PASS
=================================== ======== ======== ======== ========

The register is ``u_filter.g_tap[12].tap[N]``; the block's is ``tap[8]``.

What failed or went unchecked
-----------------------------

- The ECO's setup-loss check fails in every ECO of this run (table above);
  with r24e2 it stands in ``signoff/pending`` as a miss after three
  attempts, with r24e2's figure.
- The own clock report still fails on the skew (0.869 ns), as in r22.
- r24e's sign-off was stopped during drc after its routing and lvs checks
  had failed; its other figures come from the timing reports it left.
- The router reported 0 markers for r24e and yet left a short against a
  held clock wire; why its checker missed it was not looked into.
- t24 was judged by ``--only slack,clocks`` and the setup-loss script, t25
  and t26 by comparing their final DEF with t24's; t27 to t29 were stopped.
- The clock arrivals and capacitances of t24 were read in an OpenROAD
  session of their own on the sign-off's database and parasitics, at the
  fast corner only; that script is not part of the repository.
- ``flow/config.mk`` still sets ``ECO_SRAM_OUTPUT_SPAN``, which the ECO no
  longer reads. Removing it changes a file that every block stage hashes,
  so it waits for the next full run.
- r24e2 has no release run and no hand-off views. No new layout picture was
  made: the block equals r22's, and ``runs/r22_layout.png`` shows it.

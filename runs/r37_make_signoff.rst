r37: make signoff at commit 83f91dc, the present RTL signed off
=================================================================

r37 is ``make signoff`` in a clean clone at commit 83f91dc, from an empty
build folder, 8 threads up to placement and 12 after it, with nothing else
running beside it but one picture session of 2 threads. Its flow is that of
commit d488b43: the commits after d488b43 up to 83f91dc change only run
records, the README and ``doc/floorplan.rst``. It started at 15:06 UTC.

Stages
------

The synthesized, placed, clock-tree, routed and repaired netlists
(``1_synth.v``, ``3_place.v``, ``4_cts.v``, ``5_route.v``, ``5_repair.v``)
are byte for byte those of r36 (commit d031354), since the commits between
change only the setup fix stage. What follows the repair is new: the first
round of the fix stage at this commit had not run before (trials t38 and t39
ran a second round on d031354's first round).

=================== ========= ==============================================
stage               ended     figures (the flow's own, slow corner setup,
                              fast corner hold)
=================== ========= ==============================================
synthesis           15:08     83,306 cells (yosys)
placement           15:17     as r36
clock tree          15:27     as r36
route               16:03     as r36
repair              16:23     setup -0.394 ns on the fix stage's input
fix, round 1        16:46     see below; routed: setup -0.055 ns, hold
                              +0.036 ns
fix, round 2        17:02     routed: setup +0.015 ns, hold +0.037 ns
final, GDS, views   17:08     setup +0.015 ns, max_delay +0.446 ns,
                              hold +0.036 ns (asynchronous group) and
                              +0.037 ns (clk_core)
=================== ========= ==============================================

The fix stage's first round, on the repair's extraction:

- shortened 11 delay cells whose outputs had setup slack under the margin
  of 0.1 ns, each to the shortest that keeps 0.03 ns of hold at both
  corners. Among them ``hold58114`` (setup at its output -0.394 to
  -0.068 ns, hold 0.159 to 0.040 ns), ``hold57907`` (-0.310 to +0.481 ns)
  and ``hold58299`` (-0.323 to +0.077 ns), the cell on r36's failing path;
- buffered 16 slow nets and 20 slow stages on failing paths;
- added 90 cells and resized 133 in all, and changed 563 nets.

The second round, on the first round's extraction, found no delay cell to
shorten, buffered 5 slow nets and 4 slow stages, added 9 cells, resized 23
and changed 91 nets.

The flow's fanout report lists ``fanout22164`` and ``fanout58646`` at 9
against 8; each count includes antenna diodes, which the sign-off's fanout
check leaves out (it reads 6 for ``fanout58646``).

The block's sign-off
--------------------

``signoff run signoff/haarlem_dfe.toml`` (signoff 1.6d, in the make signoff
steps, from 17:09)::

    SIGNOFF PASS haarlem_dfe-base: 29 passed; not applicable: frozen,
    rebuilt, levels, faults, record

Figures from its report:

- slack: setup +0.2163 ns at the slow corner (func; ``u_filter.select_index[1]``
  to ``u_filter.stage1_b_i_negated[13]``), +1.703 ns typical, +2.426 ns
  fast; shift mode +3.263 ns at the slow corner (recovery, ``rst_core_n``);
  hold +0.0825 ns at the fast corner (``u_gain.pi_chain[136]`` to
  ``g_lane[0].u_lane.pi_data[136]``), +0.152 ns typical, +0.246 ns slow;
  recovery +1.638 ns and removal +0.353 ns at their worst corners. The
  sign-off read setup 0.20 ns better than the flow's extraction (+0.015 ns).
- clocks: port skew 0.325 ns (func, slow corner; at most 0.5), clock-pin
  slew 97.3 ps at the typical corner (at most 150).
- electrical: no pin over its transition, capacitance or fanout limit; the
  least transition slack is 0.054 ns, at ``g_bank[1].u_hist.u_macro/A_WEN``
  (0.541 of 0.595 ns at the slow corner).
- ir: 0.152% on VDD and 0.158% on VSS (1.89 mV).
- power: 115.7 mW (workload, typical corner), of which 32.8 mW clock.
- equiv: 12,220 of 12,220 registers proved equal to the synthesized netlist;
  rtl: 11,478 of 12,554 registers' next states proved equal to the RTL, the
  rest on random runs (1,076 of 39,243 compare points), 0 differences in 64
  random runs of 20,000 cycles; compared with scan_en and scan_mode at 0.
- lvs: 12 of 12 items (283,627 instances, 112,199 nets, 255 ports).
- drc: 3 of 3 items, 862 rules of the kit's deck, 0 markers, in 3,407 s;
  the SRAMs are black boxes and density was not checked.
- size: 83,299 synthesized cells, 79,013 without buffers and ties (at most
  93,000).
- mutants: 27 of 30 and 16 of 20 caught, with the survivors of run record
  r31.
- bench: 16 of 16 runs; 208 cycles a symbol.

The project's own checks on r37's block (``make signoff-scripts``):

- four-state simulation of the final netlist: pass;
- floorplan: pass (utilization 52.3% at the start and 54.9% placed, pin
  channels at most 28%);
- scan: pass, 17 chains, 12,220 flops, 13,333 bits compared, no mismatch;
- clocks: fail, clk_core skew 0.924 ns at the slow corner against 150 ps
  (0.443 ns fast), the open clock-skew item; clock-net transition at most
  0.372 ns;
- hold share: pass, 4,019 hold buffers, 3.46% of 1,898,962 um2.

The layout picture is ``r37_layout.png`` (``make picture`` on r37's final
database, scaled to 1,200 pixels).

The ECO revision
----------------

``eco/eco.tcl`` made the ECO revision again on r37's final database, with
its constraints (60 ps of hold uncertainty, 0.8 ns transition), 8 threads,
beside the block's sign-off: 6 cells added, 2 resized, 16 nets changed;
after its route the flow reads setup +0.015 ns and hold +0.015 ns at the
fast corner (clk_core, with the 60 ps).

Its sign-off (``signoff run signoff/haarlem_dfe_eco.toml``, alone, after the
block's, from 18:06)::

    SIGNOFF PASS haarlem_dfe_eco-eco: 30 passed; not applicable: rebuilt,
    levels, faults, record

- slack: setup +0.2163 ns at the slow corner (the block's path); hold
  +0.0625 ns at the fast corner with the 60 ps of hold uncertainty (the
  block's path, at +0.0825 ns with the block's 40 ps).
- electrical: no pin over 0.8 ns; the worst, ``_113782_/A1``, 0.7145 ns at
  the slow corner.
- frozen: no change of ports, logic, clock tree, pins, pin order or outline;
  goals: 6 cells added (at most 1,200) and 1 moved (at most 2,267).
- drc: 3 of 3 items, in 3,147 s; lvs 12 of 12.

The project's own checks on the ECO revision (``make eco-signoff-scripts``):

- floorplan: pass (the routed database at 59.8%, pin channels 38% to 70%
  after routing);
- scan: pass, 17 chains, 13,333 bits, no mismatch;
- clocks: fail on the same skew as the block (0.924 ns); clock-net
  transition at most 0.372 ns (limit 0.8 ns);
- hold share: pass, 4,021 hold buffers (2 added by the ECO), 3.46%;
- setup loss (``scripts/setup_loss.py``): fail, the open item. Worst slack
  in func mode 0.031 ps below the block's at the slow corner (+0.216269
  against +0.216300 ns) and 0.28 ps at the typical corner (+1.702503
  against +1.702779 ns), 0.002 ps in shift mode at the fast corner; 0.003
  ps better in func at the fast corner and up to 0.22 ps better in shift at
  the slow corner; TNS 0 everywhere.

``make signoff`` ended at 19:05 UTC, 3 h 59 min after it started, with
status 2, because the own checks above that fail
(clocks on both revisions, setup loss) are part of it; both sign-offs pass.
Its memory log peaked at 32.1 GB of 47, at 17:19 UTC, while the block's
sign-off, the ECO stage and the project's own checks ran together.

The sign-off record ``runs/signoff.csv`` that both sign-offs wrote is
committed as 5f48c0e, which changes nothing else against 83f91dc. The worst
setup and hold path of each mode and corner, from each sign-off's timing
reports, are in ``r37_worst_paths_base.txt`` and ``r37_worst_paths_eco.txt``
(written by ``scripts/worst_paths.py``).

Hand-off views
--------------

``make handoff`` and then ``make handoff-check`` ran on r37's build in the
clone at commit 5f48c0e, from 19:06 to 19:28 UTC, with nothing else
running. The manifests of both revisions name that commit with
``git_clean`` true, and the sign-off verdict PASS of the database they
describe. ``make handoff-check``:

- layout: PASS for both revisions (the LEF's pins and obstructions agree
  with the GDS);
- timing: PASS for both revisions in both modes at the slow, typical and
  fast corners, every figure of the models within 3 ps of the block's (964
  figures a func model, 1,002 a shift model).

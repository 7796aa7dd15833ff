r18: one make signoff from a clean clone, on a new machine
============================================================

r18 is ``make signoff`` run as one command in a fresh clone of the
repository at commit 24663d0 (``/var/cache/haarlem/clean``, its own empty
``build/`` folder) on a machine with no earlier build on it. The flow part
ran alone on the machine; the sign-off part ran beside the clock-tree trials
of run record r18 clock tree trials.

Stages
------

===================== ========== ===========================================
stage                 time       result
===================== ========== ===========================================
synthesis             1.5 min    82,859 cells
floorplan             0.5 min
placement             15.5 min   ``3_place.v`` equal to the trial build's
clock tree            14 min
route                 40.5 min
repair after routing  24 min
final, GDS, views     6 min      GDS at 23:35, 1 h 41 min after the start
===================== ========== ===========================================

Alone on the machine the flow took 1 h 41 min, against r17's 3 h 30 min
beside other runs. The checksums of r18's netlists and DEF, for later
comparison (md5): ``3_place.v`` ed968ebd, ``4_cts.v`` 328b22d1, ``5_route.v``
adb76362, ``5_repair.v`` and ``6_final.v`` 6b820b6d, ``6_final.def``
a2588c0e. Every sign-off figure below equals r17's to the last digit that
sign-off prints, so r18 is r16 and r17 made again.

Block sign-off
--------------

``signoff run signoff/haarlem_dfe.toml -D variant=base --out
build/signoff/haarlem_dfe -j 6 --record`` (inside ``make signoff``),
signoff 1.6d, 1 h 11 min::

    N/A   frozen, rebuilt, levels, faults, record
    N/A   lock         (the clone has no locked limits beside it)
    PASS  design, size, bench, placement, structure, grid, crossings,
          antenna, coverage, equiv, electrical (19 of 19), parasitics,
          corners, power, clocks (16 of 16), exceptions, constrained, sdc,
          macros (15 of 15), routing, ir, lvs (12 of 12), gatesim (20 of 20),
          mutants, rtl (7 of 7), drc (3 of 3, 4,234 s)
    OPEN  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.024812 ns (at least 0),
                 g_lane[1].u_lane.u_mult_qi.low_product[6]$_DFF_P_/Q to
                 g_lane[1].u_lane.product_qi[27]$_DFF_P_/D; 1 of 24904 endpoints miss
    OPEN  goals        0 of 1 items passed
            fail bench_cycles_per_symbol: 205.72 (at most 144)
    SIGNOFF OPEN haarlem_dfe-base (not signed off): 26 passed; open: slack, goals;
          not applicable: lock, frozen, rebuilt, levels, faults, record

Both misses stand on their pending rows. It is the first complete sign-off
report of the block from one ``make signoff``: every check has a verdict,
in func and shift modes at the slow, typical and fast corners. Its figures
(written by ``--record`` to ``runs/signoff.csv``): 82,859 synthesized cells,
cell area 1,955,160 um2, wire length 5.67 m, power 119.08 mW (workload
activity from a run without cell delays, so no glitch power), static IR drop
0.14% on VDD and 0.16% on VSS, 54,775 timed endpoints.

Worst slacks in ns, all path groups, from ``timing/MODE/CORNER/sta.tsv`` of
the run:

===== =============== ========= ========
mode  corner          setup     hold
===== =============== ========= ========
func  slow_1p08V_125C -0.025    +0.147
func  typ_1p20V_25C   +1.615    +0.086
func  fast_1p32V_m40C +2.372    +0.043
shift slow_1p08V_125C +2.704    +0.147
shift typ_1p20V_25C   +4.513    +0.086
shift fast_1p32V_m40C +5.529    +0.043
===== =============== ========= ========

The lock check has nothing to compare in a clone outside the project's
folder; in the project's own checkout it passes.

Own checks
----------

``make signoff-scripts``, inside the same run::

    FOURSTATE PASS
    7 passed, 0 failed                      (floorplan and scan check)
    SCAN PASS: 17 chains, 12240 flops, ..., 13345 bits compared after 1560 clk_core and 608 clk_reg shifts, no mismatch
    CLOCKS FAIL: clk_core skew 0.876 ns at slow (limit 0.150), 0.434 at fast, clk_reg 0.080 at slow
    HOLD SHARE PASS: 4022 hold buffers, 65,641.4 um2, 3.36% of 1,955,161.2 um2 standard-cell area (limit 8%), routed

The clock report is the one miss (pending row ``clock_report``).

The ECO step
------------

With the Makefile's fix of r17, the ECO step built the ECO revision from the
block's final database in 33 minutes (GDS at 00:09) and started its
sign-off. That sign-off was stopped by the kernel's out-of-memory killer
after 19 of its checks had passed, slack (39 of 39) among them (``make[1]: *** [Makefile:265:
eco-signoff-run] Killed``; the kernel log names the signoff process, 10 GB
resident). At that moment the block's drc, the ECO's sign-off and a routing
trial of the clock-tree study (about 9 GB) shared the machine's 47 GB: the
trial run beside ``make signoff`` took the memory that the sign-off runs
needed. So ``make signoff`` ended with ``Error 2``: the block's sign-off is
complete, the ECO's is not. The ECO's sign-off was then run again on the
same ECO database by ``make eco-signoff-run`` in the same clone (its ECO
stages were up to date and were not made again); its result is below.

ECO revision eco6
-----------------

eco6 is the ECO revision that r18's ECO step built (``eco/eco.tcl`` on
r18's final database, 33 minutes). Its sign-off, ``signoff run
signoff/haarlem_dfe_eco.toml -D variant=eco -D base=base --out
build/signoff/haarlem_dfe_eco -j 6 --record`` (by ``make eco-signoff-run``,
1 h 40 min, drc 4,252 s of it), ended::

    N/A   lock, rebuilt, levels, faults, record
    PASS  design, size, bench, placement, structure, antenna, grid,
          crossings, equiv, coverage, parasitics, electrical (19 of 19),
          slack (39 of 39), corners, frozen (6 of 6), exceptions,
          constrained, clocks (16 of 16), macros (15 of 15), sdc, power,
          routing, ir, lvs (12 of 12), gatesim (20 of 20), mutants,
          rtl (7 of 7), drc (3 of 3)
    OPEN  goals        1 of 2 items passed (cycles per symbol, its pending row)
    SIGNOFF OPEN haarlem_dfe_eco-eco (not signed off): 28 passed; open: goals;
          not applicable: lock, rebuilt, levels, faults, record

The rtl check passed inside the full run this time, with the same figures
as when run alone (12,538 registers paired, 1,070 of 39,199 points resting
on 20,000 random cycles), and noted::

    nothing fails under the pending row haarlem_dfe_eco:rtl in signoff 1.6d: remove the row if its fault is mended

eco3 and eco4 had failed that check inside full runs of an earlier version
of the command. The row is removed. eco6's figures, written to
``runs/signoff.csv``, equal eco4's: setup +0.012 ns, hold +0.048 ns (with
the ECO's 60 ps of uncertainty), power 119.19 mW, IR drop 0.14% (VDD) and
0.16% (VSS). Worst slacks in ns from its ``timing`` folder:

===== =============== ========= ========
mode  corner          setup     hold
===== =============== ========= ========
func  slow_1p08V_125C +0.012    +0.197
func  typ_1p20V_25C   +1.620    +0.119
func  fast_1p32V_m40C +2.376    +0.048
shift slow_1p08V_125C +2.706    +0.198
shift typ_1p20V_25C   +4.515    +0.118
shift fast_1p32V_m40C +5.530    +0.048
===== =============== ========= ========

So both revisions have complete sign-off reports from r18: the block OPEN
on slack and goals, the ECO revision OPEN on goals alone, each miss on its
pending row.

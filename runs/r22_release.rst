r22: make signoff from a clean clone, and release 1.0
=====================================================

r22 is ``make signoff`` run as one command in a fresh clone of the
repository at commit d3f9972, with its own empty ``build/`` folder (a link to
a folder of its own under ``/var/cache``), alone on the machine, 12 threads
after placement and 8 for the ECO (pinned as in ``flow/config.mk``). The
clone stood beside the project's locked limits, so the lock check compared
them (PASS). The release runs of ``make release`` used the same build
(section Release below).

Between r18 and r22 the flow changed in three places: the repair after
routing holds the nets to 0.72 ns of slew (run record r20), the clock-tree
stage reads the constraints again after its own clock-gate moves (so the
port delays, which hang on clk_core's mean arrival, follow the tree), and
the trunk clock code was added behind ``CLOCK_STRUCTURE=trunk``, which is
not the default and was not used here. The placement is r18's
(``3_place.v`` md5 ed968ebd, equal); from the clock-tree stage on the
netlists differ (``4_cts.v`` 47ba5cc1, ``5_route.v`` d91061f4,
``6_final.v`` b08f4b6b, ``6_final.def`` c8d1c524).

Stages
------

===================== ========== ===========================================
stage                 ends at    result
===================== ========== ===========================================
start                 09:15
synthesis             09:16      82,859 cells
floorplan             09:17
placement             09:32      equal to r18's
clock tree            09:47
route                 10:26
repair after routing  11:05      repair's own estimate -0.142 ns (r18 -0.197)
final, GDS, views     11:11      1 h 57 min after the start
block sign-off        12:29      1 h 17 min, SIGNOFF PASS
ECO stages            11:53      41 min, beside the block's sign-off
ECO sign-off          13:01      1 h 8 min, SIGNOFF PASS
ECO own checks        13:07      3 h 52 min in all (``make`` exit 2)
===================== ========== ===========================================

``make signoff`` exited with status 2: both sign-offs passed, and two of
the project's own checks failed (clock skew on both revisions, and the
ECO's setup-loss check); see Own checks below. Peak resident memory of one
process was 11.4 GB.

Block sign-off
--------------

``signoff run signoff/haarlem_dfe.toml -D variant=base --out
build/signoff/haarlem_dfe -j 6 --record``, signoff 1.6d::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size, bench (14 of 14), structure, placement, antenna, grid (7 of 7),
          coverage, crossings, equiv, electrical (19 of 19), parasitics,
    PASS  slack        39 of 39 items passed, 524 s
    PASS  corners, exceptions, clocks (16 of 16), constrained, sdc,
          macros (15 of 15), routing, power, gatesim (20 of 20), ir,
          lvs (12 of 12), mutants, rtl (7 of 7)
    PASS  drc          3 of 3 items passed, 4560 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  goals        2 of 2 items passed, 0 s
            note: the design's goal.claimed (144) is not judged; this run gives 205.72
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS haarlem_dfe-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first SIGNOFF PASS of the block. Figures (``runs/signoff.csv`` and the
run's ``report.json``): setup +0.015 ns (func, slow corner), hold +0.024 ns
(fast corner), 54,770 timed endpoints, cell area 1,956,143 um2, 115,608
placed cells, wire length 5.67 m, power 119.09 mW (workload activity,
typical corner), static IR drop 1.87 mV (0.16%), clk_core insertion delay
3.748 ns at the slow corner, port skew 0.325 ns against 0.5 ns (func mode; shift mode 0.406 ns against 1.2 ns), 205.72
cycles a symbol against 212, die 4,916,217 um2 against 4,917,000 um2.

The rtl check noted that 1,070 of its 39,199 compare points rest on 20,000
random cycles rather than a proof, and compared with ``scan_en`` and
``scan_mode`` at 0 only. The drc check did not check density, nor inside the
kit's SRAMs.

ECO revision
------------

The ECO step (``eco/eco.tcl`` on the block's final database, 60 ps of hold
uncertainty, 0.8 ns transition) ran in 41 minutes. ``make eco-report`` on
the two final databases printed::

    frozen block: build/haarlem_dfe/base/6_final.odb, 113,470 cells and SRAMs (166,042 fillers and 2,145 antenna diodes apart)
    ECO revision: build/haarlem_dfe/eco/6_final.odb, 113,726 cells and SRAMs
    cells added 256, removed 0, resized 79, moved 59 (0.05%, 59 of them resized too)
    antenna diodes added 1
      added   223 sg13g2_buf_4             named sram_pin_buffer_N
      added    26 sg13g2_dlygate4sd3_1     named holdN
      added     2 sg13g2_buf_1             named fanoutN
      added     2 sg13g2_buf_2             named fanoutN
      added     2 sg13g2_buf_2             named wireN
      added     1 sg13g2_buf_8             named sram_pin_buffer_N
      resized   29 sg13g2_buf_4 to sg13g2_buf_8
      resized   13 sg13g2_buf_1 to sg13g2_buf_2
      resized   12 sg13g2_buf_4 to sg13g2_buf_16
      (and 27 more resizes of logic cells to their next size)
    nets rerouted 1079 (823 of the frozen block's with another wire, 26 of them clock nets, and 256 new), nets removed 0
    hold buffers by place
      place                                frozen block  added by the ECO
      SRAM pin channel g_bank[0].u_hist             138                 6
      SRAM pin channel g_bank[1].u_hist             197                 0
      SRAM pin channel g_bank[2].u_hist             230                 1
      SRAM pin channel g_bank[3].u_hist             222                 1
      SRAM pin channel g_lane[0].u_mat              151                 0
      SRAM pin channel g_lane[1].u_mat              154                 0
      SRAM pin channel u_prof                        68                 0
      scan path                                    1980                11
      other                                         865                 7
      total                                        4005                26
    cells added in the SRAM pin channels: 224 of 256 (216 sram_pin_buffer_N, 8 holdN)
    SRAM pin channel density, standard cells without fillers over the channel's area
      channel                area um2  frozen     ECO
      g_bank[0].u_hist         24,666   69.1%   71.1%
      g_bank[1].u_hist         24,666   41.2%   45.2%
      g_bank[2].u_hist         24,666   52.6%   55.2%
      g_bank[3].u_hist         24,666   47.4%   50.0%
      g_lane[0].u_mat          28,913   34.0%   35.5%
      g_lane[1].u_mat          29,713   44.9%   46.4%
      u_prof                   17,466   43.5%   45.2%

The ECO needed no RTL or test change. Its sign-off, ``signoff run
signoff/haarlem_dfe_eco.toml -D variant=eco -D base=base --out
build/signoff/haarlem_dfe_eco -j 6 --record``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design, size, bench, placement, structure, antenna, equiv,
          coverage, grid, crossings, electrical (19 of 19), parasitics,
          corners
    PASS  slack        39 of 39 items passed, 362 s
    PASS  macros (15 of 15), frozen (6 of 6), rtl (7 of 7), constrained,
          clocks (16 of 16), exceptions, sdc, routing, power, ir,
          lvs (12 of 12), gatesim (20 of 20), mutants
    PASS  drc          3 of 3 items passed, 4047 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS haarlem_dfe_eco-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its goals hold the ECO to 1,200 added cells (256) and 2,267 moved ones (59).
Setup +0.015 ns, hold +0.062 ns with the ECO's 60 ps of uncertainty, power
119.18 mW, cell area 1,960,701 um2.

Own checks
----------

``make signoff-scripts`` on the block::

    FOURSTATE PASS
    7 passed, 0 failed                      (floorplan and scan check, placed database)
    SCAN PASS: 17 chains, 12240 flops, lengths 748 (x16) 272, 13345 bits compared after 1560 clk_core and 608 clk_reg shifts, no mismatch
    CLOCKS FAIL: clk_core skew 0.869 ns at slow (limit 0.150), 0.424 at fast, clk_reg 0.090 at slow; clock-net transition at most 0.332 ns at slow (limit 0.800), parasitics from 6_final_slow.spef and 6_final_fast.spef
    HOLD SHARE PASS: 4005 hold buffers, 65,374.6 um2, 3.34% of 1,956,142.7 um2 standard-cell area (limit 8%), routed

``make eco-signoff-scripts`` on the ECO revision::

    7 passed, 0 failed                      (pin channels at 36% to 71% after routing)
    SCAN PASS: 17 chains, 12240 flops, ..., no mismatch
    CLOCKS FAIL: clk_core skew 0.871 ns at slow (limit 0.150), 0.425 at fast, clk_reg 0.090 at slow; clock-net transition at most 0.332 ns at slow (limit 0.800), ...
    HOLD SHARE PASS: 4031 hold buffers (4005 of the frozen block, 26 added by the ECO), 65,799.2 um2, 3.36% of 1,960,700.5 um2 standard-cell area (limit 8%), routed
    mode   corner             base WNS    ECO WNS   base TNS    ECO TNS  endpoints
    func   slow_1p08V_125C    0.015220   0.015223   0.000000   0.000000  27400 / 27400
    func   typ_1p20V_25C      1.621401   1.620198   0.000000   0.000000  27400 / 27400
    func   fast_1p32V_m40C    2.378135   2.376630   0.000000   0.000000  27400 / 27400
    shift  slow_1p08V_125C    2.720231   2.720229   0.000000   0.000000  27434 / 27434
    shift  typ_1p20V_25C      4.510417   4.510416   0.000000   0.000000  27434 / 27434
    shift  fast_1p32V_m40C    5.527401   5.527400   0.000000   0.000000  27434 / 27434
    SETUP LOSS FAIL: setup slack func typ 1.620198 ns, worse than the base's 1.621401; setup slack func fast 2.376630 ns, worse than the base's 2.378135; setup slack shift slow ...

Two misses, each on a pending row:

- ``clock_report``: clk_core's register arrivals spread 0.869 ns at the
  slow corner, against the plan's 150 ps. Three attempts have not closed
  it (run records r16 clock branches, r18 clock tree trials, r21 clock
  trunk trim): the builder pads the ungated registers 32 to 34 levels down
  to its deepest gated branch, and the own trunk, trimmed on global routes
  to 0.19 to 0.21 ns, spread 0.541 ns once routed in detail (trial f, its
  best routed figure). The skew is not a sign-off check: sign-off's clocks
  check (port skew 0.325 ns against 0.5 ns in func mode, clock-pin slew) passes, and
  setup and hold meet with this tree at every corner.
- ``eco_setup_loss``: the ECO's worst setup slack is 1.5 ps below the
  block's at the fast corner and 1.2 ps at the typical corner in func mode,
  on paths with 2.4 ns and 1.6 ns of slack, and 1 to 2 fs below in shift
  mode; at the slow corner it is 3 fs better, and TNS is 0 everywhere. The
  worst fast path, the input ``dec_ready`` to ``dec_soft[27]``, has the same
  data cells in both. Its input delay hangs on the clock pin of the register
  nearest clk_core's mean arrival (the sign-off's ``at_mean_arrival``). The
  mean moved by 0.08 ps at the fast corner, enough for another register to
  become the nearest (``u_filter.g_tap[12].tap[0]`` in place of ``tap[8]``),
  one clocked 0.8 ps later, so the data arrives 0.8 ps later. The capture
  clock arrives 0.8 ps earlier (8.8483 ns and 8.8475 ns). The frozen clock nets carry other loads after the ECO
  (``clkbuf_1_1_1_clk_core`` 200.7 fF in the block, 202.6 fF after the ECO,
  fast corner), and the ECO report counts 26 clock nets among the 823 of
  the block's nets that the ECO gave other wires. So the ECO does change
  the frozen tree's wires, although sign-off's frozen check (cells, places,
  pins) passes. Trial t23 below shows that these are the clock nets whose
  sinks the ECO resized or moved.

Worst paths
-----------

Worst slack in ns of each mode and corner, all path groups, from the
sign-off's own timing reports (``runs/r22_worst_paths_base.txt`` and
``runs/r22_worst_paths_eco.txt``, written by ``scripts/worst_paths.py``,
which give each path's start and end and, for func mode, the whole path):

===== =============== ========= ======== ========= ========
mode  corner          setup     hold     ECO setup ECO hold
===== =============== ========= ======== ========= ========
func  slow_1p08V_125C +0.0152   +0.1225  +0.0152   +0.2081
func  typ_1p20V_25C   +1.6214   +0.0626  +1.6202   +0.1267
func  fast_1p32V_m40C +2.3781   +0.0243  +2.3766   +0.0619
shift slow_1p08V_125C +2.7202   +0.1226  +2.7202   +0.2082
shift typ_1p20V_25C   +4.5104   +0.0625  +4.5104   +0.1267
shift fast_1p32V_m40C +5.5274   +0.0243  +5.5274   +0.0619
===== =============== ========= ======== ========= ========

The ECO's hold slacks include its 60 ps of hold uncertainty (the block's
40 ps). The block's worst setup path at the slow corner runs from
``g_lane[0].u_lane.shift_iq[0]`` to ``g_lane[0].u_lane.u_scale_im.a_held[2]``;
its worst hold path, at the fast corner, from ``u_filter.g_tap[5].tap[34]``
to ``g_bank[0].ram_write_data[20]``, a history SRAM's write data.

Pictures
--------

``runs/r22_layout.png`` is the block's final database (``make picture``,
stage 6_final), and ``runs/r22_congestion.png`` the congestion of a global
route of its placed database (``make picture PICTURE_STAGE=3_place``); both
are scaled to 1,200 pixels with ImageMagick. The congestion is highest
along the seam between the west arm and the south arm, and west of the
three history SRAMs of the east arm, where their pin channels meet the
filter.

.. image:: r22_layout.png
   :width: 600

.. image:: r22_congestion.png
   :width: 600

Release
-------

The record that r22 wrote (``runs/signoff.csv``) was committed, the clone
was brought to that commit (no input of a stage or of sign-off changed),
and ``make release`` was started on r22's build at 13:09. It ran both
sign-offs with ``--release`` side by side, 7 jobs each. The block's ended
at 13:36::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design, size, bench, structure, placement, antenna, coverage, grid,
          crossings, equiv, electrical, parasitics, slack (39 of 39), corners,
          exceptions, clocks, constrained, sdc, macros, routing, power,
          gatesim, ir, lvs, drc (1,075 s), mutants, rtl, goals
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS haarlem_dfe-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal r22's to the digit, and the record check found every
recorded figure within its tolerance. The ECO revision's release sign-off
was stopped at 13:25 by the kernel's out-of-memory killer (``make[1]: ***
[Makefile:610: release-signoff-eco] Killed``; the sign-off's own process
held 10.5 GB), because the two sign-offs at 7 jobs each needed more than the
machine's 47 GB at the same time. make went on to the hand-off views, and
was stopped by hand. The ECO's release sign-off was then run alone
(``make release-signoff-eco RELEASE_JOBS=8``), beside ``make handoff`` of
the base revision::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design, size, bench, structure, antenna, placement, coverage, grid,
          crossings, equiv, parasitics, electrical, slack (39 of 39), corners,
          macros, frozen (6 of 6), clocks, exceptions, constrained, sdc,
          power, routing, gatesim, ir, mutants, lvs, drc (1,189 s), rtl
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS haarlem_dfe_eco-eco: 31 passed; not applicable: rebuilt, levels, faults

It started at 13:38 and ended at 14:03 (25 minutes with the machine to
itself but for the hand-off views). Both revisions of release 1.0 are
SIGNOFF PASS with the release bars.

The release runs' drc check ran 590 KLayout rules where r22's sign-offs ran
862, and noted ``the kit's extra rules were not run: this is a release of
over 10,000 cells``; the 862 rules passed on the same GDS in r22's own
sign-offs. Both noted that density was not checked.

Hand-off views
--------------

``make handoff HANDOFF_SIGNOFF=build/release`` was run for each revision
(``HANDOFF_REVISIONS=base`` beside the ECO's release sign-off, then
``HANDOFF_REVISIONS=eco``), both exit 0, and then ``make -k handoff-check``
on both (exit 0)::

    LAYOUT PASS: base: pins and obstructions of the LEF agree with the GDS
    LAYOUT PASS: eco: pins and obstructions of the LEF agree with the GDS
    TIMING PASS: base slow: 964 figures within 3 ps
    TIMING PASS: base fast: 964 figures within 3 ps
    TIMING PASS: eco slow: 964 figures within 3 ps
    TIMING PASS: eco fast: 964 figures within 3 ps

The layout check leaves the LEF's obstructions on GatPoly, LOCKED,
LOCKED1, LOCKED2 and OVERLAP unchecked (not metal layers of the kit's
stream map). Each manifest names commit 6464543 (clean checkout), the
database's checksum and the release report, with verdict PASS. The views
have no typical corner, and the Liberty models are for the functional mode
only.

``make release`` runs the two release sign-offs one after the other since
this run (``RELEASE_JOBS`` 8 each).

Trial t23: holding the clock wires in the ECO's route
-----------------------------------------------------

After the release, a trial copy of the ECO script marked every routed clock
net FIXED for the ECO's detailed routes (3,489 of 3,523 clock nets; the rest
had no wire after the ECO's changes) and gave them back as ROUTED after
each, on a copy of r22's base database (8 threads, beside the hand-off
checks). A first try stopped in the antenna check, which cannot read FIXED
wires (``[ERROR ANT-0016] Cannot create wire for net
clock_port_net_clk_core60913``), so the second try released them before
each check. ``make eco-report`` on the trial's final database printed the
same figures as r22's ECO, 26 clock nets among 823 rerouted nets included.
So the router does not rip up held clock wires, and the 26 are clock nets
whose pin lists the ECO changed (a sink resized or moved), whose wires
``eco/eco.tcl`` clears for the incremental route. The change was not kept.
Keeping the ECO's sizing and placement off the clock sinks, or routing only
the moved pins' stubs, is the next step; no sign-off was run on the trial.

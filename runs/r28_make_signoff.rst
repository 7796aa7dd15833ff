r28: make signoff on the new RLS arithmetic
===========================================

r28 is ``make signoff`` as one command in a clean clone at commit 6282edb,
with its own empty build folder. Beside it ran bench and function checks of
the next RTL change (at most 4 threads), one timing session on its final
database, and, in its last five minutes, a CI trial. It is the first layout of the RLS arithmetic
of run record r27, with the outline frozen at the release's.

A first start at 03a6210 was stopped in synthesis: sizing the core from the
new netlist at 53% would have given a die of 2,801.8 x 1,761.5 um, over the
die-area target (a ``make place`` of the first RTL step showed it). 6282edb
freezes the outline (``CORE_WIDTH``, ``CORE_HEIGHT``).

===================== ========== ===========================================
stage                 ends at    result
===================== ========== ===========================================
start                 14:53
synthesis             14:55      82,827 cells and 7 SRAMs (r22: 82,859)
placement             15:08      -0.048 ns after repair (flow estimate)
clock tree            15:27      -0.130 ns after repair
route                 16:09      router 0 markers
repair after routing  16:30      -0.349 ns, TNS -16.9 ns, 113 endpoints
final, GDS, views     16:33      1 h 40 min after the start
ECO stages            17:06      beside the block's sign-off
block sign-off        17:39      SIGNOFF FAIL, 28 passed, slack failed
ECO sign-off          18:39      SIGNOFF FAIL, 28 passed, slack and electrical
own checks            18:47      3 h 50 min in all (``make`` exit 2)
===================== ========== ===========================================

Block sign-off
--------------

::

    figures: bench_cycles_per_symbol=207 synth_cells=82827 die_area_um2=4.9162e+06 core_area_um2=4.8178e+06 cell_area_um2=1.956e+06 wire_length_um=5.6974e+06 power_mw=118.18 period_ns=7.272 setup_slack_ns=-0.13273 hold_slack_ns=0.047965 timed_endpoints=5
    SIGNOFF FAIL haarlem_dfe-base (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Hold is +0.048 ns at the fast corner, port skew 0.446 ns at the slow corner
(at most 0.5), IR drop 0.13%, power 118.2 mW on the workload, coverage
98.9% of lines and 98.1% of branches, mutants 27 of 30 and 17 of 20, and
DRC ran all 862 rules. The own checks: four-state, floorplan (start 53.0%,
placed 56.4%), scan shift through 17 chains and hold share (3.30%) pass;
the clock report fails as before (0.837 ns at the slow corner, 0.340 ns at
the fast one).

Every check but slack passes. Slack fails on setup in func mode at the slow
corner::

    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.13273 ns (at least 0), g_lane[0].u_lane.repeat_target$_DFF_P_/Q to g_lane[0].u_lane.g_v[8].g_bank.value[32]$_DFF_P_/D; 42 of 24890 endpoints miss, by 2.603 ns in all

41 of the 42 endpoints are bank registers of lane 0's v accumulators, all
from ``repeat_target``; the 42nd is ``u_gain.product[63]`` from a
multiplier's middle product, at -0.016 ns. On the flow's own extraction the
worst path reads (slow corner, 5% derate)::

    3.576   clock network delay at repeat_target
    4.036   repeat_target/Q, 7 loads, then two buffers (rebuffer, place)
    4.602   mux2 that chooses last_re or read_re in front of the adder
    9.453   34-bit adder, 20 cells of carry chain
    9.955   and2 of the clear (v_bus)
   10.274   g_v[8].g_bank.value[32]/D
   10.219   clock network delay at the bank register (its gated clock), 0.63 ns
            earlier than at the launch register

So the path loses about 0.6 ns to ``repeat_target``'s buffer tree and the
choice in front of the adder, and 0.63 ns to the early gated clocks of the
v banks. r22's lanes had the same structure, and their worst path was the
update into the scaler (+0.015 ns); the v path was not among the misses
there, so the new netlist and placement moved it by at least 0.15 ns.

The fix, commit 632b64a after this run, moves the choice from the adder's
input to the read register's input: a read of the tap that the add stage is
writing loads that cycle's sum, and the add stage is the read value plus the
contribution with no select. It is cycle-exact (every bench run passes bit
for bit at 207 cycles a symbol, and a k-induction miter of the old and new
lane with a stand-in multiplier proved equal outputs and registers for both
lanes; the miter was not kept). On the lane synthesized alone, the arrival at
the bank register improves by 0.36 ns. It has not been laid out: the next
``make signoff`` is its test. The gain unit's -0.016 ns is not addressed by
it.

ECO revision
------------

The ECO script of record (the one that made r24e2) ran unchanged on r28's
final database: 39 cells added, 29 resized, 14 moved, 347 nets rerouted.
Its sign-off::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst g_bank[3].ram_write_data[45]$_DFF_P_/D 0.852 ns (at most 0.8), g_bank[3].ram_write_data[21]$_DFF_P_/D 0.8436 ns (at most 0.8)
    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.13153 ns (at least 0), g_lane[0].u_lane.repeat_target$_DFF_P_/Q to g_lane[0].u_lane.g_v[8].g_bank.value[32]$_DFF_P_/D; 41 of 24890 endpoints miss, by 2.531 ns in all
    SIGNOFF FAIL haarlem_dfe_eco-eco (not signed off): 28 passed; failed: slack, electrical; not applicable: rebuilt, levels, faults, record

The frozen check passes (no change of ports, logic, clock tree, pins, pin
order or outline), hold is +0.058 ns at the fast corner with the ECO's 60 ps,
and the goals pass (39 cells added, 14 moved). The ECO's repair mended two
of four slew faults and left the two D pins above; why it left them was not
traced. The own checks: floorplan and scan pass, hold share 3.32% (30 hold
buffers added), clock report 0.847 ns, and the setup-loss check fails::

    mode   corner             base WNS    ECO WNS   base TNS    ECO TNS  endpoints
    func   slow_1p08V_125C   -0.132733  -0.131525  -2.602502  -2.530644  27383 / 27383
    func   typ_1p20V_25C      1.690977   1.690672   0.000000   0.000000  27383 / 27383
    func   fast_1p32V_m40C    2.413385   2.413250   0.000000   0.000000  27383 / 27383
    shift  slow_1p08V_125C    3.247387   3.243766   0.000000   0.000000  27418 / 27418
    shift  typ_1p20V_25C      4.826237   4.825742   0.000000   0.000000  27418 / 27418
    shift  fast_1p32V_m40C    5.723971   5.721295   0.000000   0.000000  27418 / 27418

Memory
------

``build/signoff_memory.log``: peak 32.1 GB in use at 16:53, while the
block's sign-off ran beside the ECO's stages and a bench run of 4 threads.
The ECO's sign-off, alone, stayed below it.

What went unchecked
-------------------

- The hand-off views of this build were not made, because the block is not
  signed off. The record (``runs/signoff.csv`` of the run's clone) was not
  committed, so the repository's record stays release 1.0's.
- The ECO's own checks and figures are those of a block that misses setup.
- The fix of the v path (632b64a) has no layout yet, and the gain unit's
  multiplier path (-0.016 ns) has no fix. Trial t28 (commit 5c7e457, flow to
  the clock-tree stage, stopped in its second setup repair to land) ended its
  first repair at -0.252 ns on 19 endpoints, worst
  ``g_lane[0].u_lane.contribution_im[28]``, where r28 stood at -0.211 ns on
  83 endpoints, worst a v bank. The v banks are no longer the worst
  endpoints there; the path from the multiplier through the alignment choice
  into the contribution register is next, and it was -0.130 ns after r28's
  second repair at that stage.
- The picture ``runs/r28_layout.png`` is ``make picture`` of r28's final
  database.

The worst setup and hold path of each mode and corner of both revisions are
in ``runs/r28_worst_paths_base.txt`` and ``runs/r28_worst_paths_eco.txt``
(``scripts/worst_paths.py`` on the two sign-off folders).

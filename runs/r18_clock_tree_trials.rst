r18 clock-tree trials: builder settings against the own trunk
==============================================================

The clock report misses the plan's 150 ps by far (0.876 ns at r17 and r18),
and run record r16 clock branches found the cause in the tree: the 3,781
ungated clk_core registers hang 32 to 34 buffer levels below the port and
spread 0.40 ns on their own, and the gated branches come 0.35 to 0.55 ns
before them. These trials judge tree settings at the clock-tree stage, on
r18's placed database (``3_place.odb`` of the clean ``make signoff`` run,
equal to r16's placement), with placement parasitics at the slow corner.

How they ran
------------

``make clock-tree-trial`` (``scripts/clock_tree_trial.tcl``) builds the tree
on a copy of the placed database, makes the same edits after it as the
clock-tree stage (port buffers, fanout split, leaf and gate buffers, late
gates moved up), without timing repair, and lists the clk_core register
arrivals by clock gate. Each trial ran on two threads::

    make clock-tree-trial BUILD_DIR=<r18 base> TRIAL_DIR=... BACKEND_THREADS=2 [settings]

===== ================================================ ======== ======== ======== ===========
trial settings                                         spread   mean     ungated  worst setup
                                                       (ns)     (ns)     spread   before repair
===== ================================================ ======== ======== ======== ===========
A     the flow's tree builder settings                 0.745    4.175    0.509    -2.702
C     A with -sink_clustering_max_diameter 100         0.873    4.145    0.644    -2.812
D     A with buf_8 and buf_16, 120 um between buffers  1.053    4.400    0.491    -2.844
E     CLOCK_STRUCTURE=trunk (flow/clock_trunk.tcl)     0.325    2.851    0.296    -1.249
===== ================================================ ======== ======== ======== ===========

The builder's option -balance_levels was also tried (by a trial script of
the same content outside the repository) and gave figures equal to A's to
the picosecond, so it changes nothing here.

What they show
--------------

- The builder's tree for the ungated registers is 10 to 11 levels deep by
  its own report (CTS-0102), but the registers sit 32 to 34 levels below the
  port: the builder pads the ungated branch with about 22 buffers so that it
  comes as late as the deepest gated branch. More clustering reach (C) or
  stronger, closer buffers (D) made the spread worse.
- The own trunk (E) builds every gated tree first, hangs each gate where its
  registers end near a common target, and pads early subtrees with delay
  cells and buffers. It halves the spread (0.325 ns) and takes 1.3 ns out of
  the insertion delay, and the ungated registers sit 12 to 17 levels deep.
  Its remaining spread is within the groups (0.296 ns over the ungated
  registers, 0.19 to 0.23 ns under each lane's bank gates): the trim pads
  to the latest register below each node with steps of a whole buffer (0.16
  ns), which is coarser than the target.

The whole clock-tree stage with the trunk
-----------------------------------------

``make final BUILD_DIR=<trial folder> CLOCK_STRUCTURE=trunk
BACKEND_THREADS=6`` (from the same RTL and settings; synthesis, floorplan
and placement made again gave the same placed netlist as r18) ran the full
clock-tree stage, with timing repair at both corners. Figures from each
stage's log and from ``make check-clocks`` on the stage's database
(placement parasitics):

============================== ================ ==================
after the clock-tree stage     r18 (builder)    trunk
============================== ================ ==================
clk_core spread, slow          0.699 ns         0.335 ns
clk_core spread, fast          0.584 ns         0.256 ns
clk_core mean arrival, slow    4.182 ns         2.846 ns
capture register minus SRAM   -0.252 to 0.210  -0.118 to 0.187
worst setup, slow              -0.025 ns        -0.059 ns
setup TNS                      -0.082 ns        -0.793 ns
hold                           met              met
standard-cell area             2,451,909 um2    2,405,105 um2
============================== ================ ==================

The trunk starts routing with more setup misses to repair (TNS -0.79 ns
against -0.08 ns) and 47,000 um2 less area. The clock-tree stage with the
trunk gave the same netlist on three threads as on six.

The trunk routed
----------------

The same trial build went on through routing, the repair after routing and
the final stage (``make final`` as above, about 2 h from the clock tree on, beside r18's sign-off,
at lower priority). From ``make check-clocks``, ``make check-hold-share``
and ``make report-clock-branches`` on its final database with its extracted
SPEFs, and from the last timing report of its repair stage (the flow's own
extraction, which read r18's setup 0.18 ns worse than sign-off does):

============================== ================ ==================
after the final stage          r18 (builder)    trunk
============================== ================ ==================
clk_core spread, slow          0.876 ns         0.527 ns
clk_core spread, fast          0.434 ns         0.243 ns
clk_core mean arrival, slow    3.972 ns         2.756 ns
capture register minus SRAM    -0.218 to 0.444  -0.426 to 0.212
worst setup (flow extraction)  -0.200 ns        -0.290 ns
setup TNS (flow extraction)    -7.045 ns        -5.327 ns
hold buffers                   4,022 (3.36%)    3,527 (3.02%)
standard-cell area             1,955,161 um2    1,909,302 um2
============================== ================ ==================

By clock gate, the branch means of the routed trunk lie between 2.63 and
2.85 ns, so the branches are balanced to 0.2 ns, but the ungated registers
alone now spread 0.475 ns (0.296 at placement), the ingress odd gate's 96
registers 0.453 ns, and each lane's bank gates 0.03 to 0.21 ns. The trim,
made on placement estimates before routing, does not hold once the clock
nets are routed and the repair has worked on them. The repair stage also
reported seven trunk buffers driving nine or ten loads against the fanout
limit of eight (``clock_trunk_1392``, ``clock_trunk_1437`` and five more),
which the trunk or its later edits leave.

Not done: a sign-off run of the trunk build; a trim of the routed trunk on
extracted arrivals (sizing or padding leaf buffers), which these figures
call for; and the fanout of those seven buffers. The trunk stays off by
default, and the clock report stays open at r18's 0.876 ns.

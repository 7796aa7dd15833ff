r01: first synthesis and the lane count
=======================================

The whole RTL was synthesized at full size with ``make synth`` (Yosys, slow
corner Liberty, units kept apart until mapping) to count cells by unit and to
set ``RLS_LANES`` by the rule of the plan: the lane count whose gate-level size
comes nearest 31,000 cells, within 2 to 4.

The first run used the area-oriented ABC script of the flow scripts and plain
array multipliers. It gave 120,722 cells at three lanes, 13,750 of them
flip-flops, and 1.70 mm2 of standard cells::

   Chip area for top module '\haarlem_dfe': 1698907.165200
     of which used for sequential elements: 673596.000000 (39.65%)

About a tenth of the cells were inverters that the script leaves between
NAND stages, and the 27 multipliers took about 60,000 cells. We switched to
Booth encoding (``synth -booth``) and to ABC's delay-driven mapping with the
clock period as target (``abc -liberty ... -D 7272``). With the same RTL:

=========== ======== ============== ========= ========== ===============
RLS_LANES   cells    buffers, ties  flops     area mm2   note
=========== ======== ============== ========= ========== ===============
3 (script)  120,722  about 1,500    13,750    1.70       first run
3           86,139   not counted    not kept  1.46
2           72,136   4,249          11,721    1.23       chosen
=========== ======== ============== ========= ========== ===============

At two lanes the logic cells (without buffers and ties) come to 68,038. By
unit, with multipliers counted in their unit:

===================== ======== =======
unit                  cells    flops
===================== ======== =======
rls_gain              21,960   4,057
rls_lane (each)       14,550   2,000
ff_fb_filter          11,065   1,451
symbol_sequencer      3,603    760
correlator            2,162    285
peak_picker           1,197    193
reg_file, cdc, core   1,327    441
ingress, banks        1,175    352
slicer                559      74
===================== ======== =======

Two lanes come nearest 31,000, so ``RLS_LANES`` is 2. The design is still
2.2 times the plan's estimate. The estimate assumed about 7,000 flip-flops and
small multipliers, while the RLS engine holds the regressors, pi, k and the
reduced v sums of all 16 taps in registers (4,000 flops in the gain unit
alone), and each lane has six multipliers (four for the complex product, two
for the write-back scale). At two lanes a symbol takes 212 cycles by the
specification's budget, and the workload run measured 205.72 (bench run of
``signoff run --only design,bench`` at this commit). The locked throughput goal
of 144 cycles is the three-lane figure, so it is listed as open.

Not done in this run: timing (the netlist was not placed), and a search for
the smaller RLS engine that the plan's estimate needs.

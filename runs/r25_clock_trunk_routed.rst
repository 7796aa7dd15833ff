r25 and r26: the trunk routed on the release placement
========================================================

Release 1.0 (run r22) is clocked by OpenROAD's tree builder: clk_core's
registers arrive 3.748 ns after the port at the slow corner (sign-off's clock
arrival), 20 to 34 cells deep, spread over 0.869 ns, and the clock network
draws 35.75 mW of the block's 119.09 mW. Run record r21 left the designed
trunk better on every figure it took (trial f), but its power, routing, LVS
and ECO had not been measured. This record is the fourth attempt at the
plan's 150 ps and the routed trial that decides the block's clock.

What changed before the trial
-----------------------------

- The trunk's trim on global routes (``flow/clock_route_trim.tcl``) holds
  every leaf net to 0.8 of ``CLOCK_PIN_SLEW`` (0.12 ns at the slow corner):
  slow leaves are split after the first route to that figure, and tree and
  leaf sizing keep under it. In trial f the repair after routing split seven
  leaves with 19 buffers after the trim, because they had been sized to the
  limit itself.
- A trim stage after the repair (``flow/clock_post_trim.tcl``, ``make
  trim``, ``CLOCK_POST_TRIM=1``) reads the extracted arrivals of the routed
  block and pads early leaves between their buffer and their registers, so
  that the trunk nets keep their wires. Hold repair runs again on new cells
  only, with every earlier cell locked, then an incremental route. This is
  the second of the two orders in the plan's section After release 1.0; the
  first (clock routed in detail and held) was not taken, because the router
  ignores FIXED marks set after pin access and left an uncounted short in
  r24e.

r25 ran every stage from the clock tree on, on a copy of r24's placed
database (equal to r22's), at the pinned 12 threads: the clock-tree, route
and repair stages at commit ea00bf8 with ``CLOCK_STRUCTURE=trunk``, the
final stage at 11f54e6 with ``FINAL_INPUT=5_repair``. Its ``flow/config.mk``
was ea00bf8's, which still set ``ECO_SRAM_OUTPUT_SPAN``; no stage reads it.

Clock-tree stage
----------------

The stage took 34 min. Its lines, slow corner, global-route parasitics::

    clock route: 1140 trunk nets on clock_trunk_rule
    clock route: first route: clk_core registers 2.390 to 3.054 ns, mean 2.594, spread 0.665
    clock route: slow leaves: clk_core registers 2.390 to 3.028 ns, mean 2.595, spread 0.638
    clock route: coarse trim: clk_core registers 2.691 to 3.023 ns, mean 2.873, spread 0.333
    clock route: tree trim: clk_core registers 2.780 to 3.042 ns, mean 2.908, spread 0.262
    clock route: leaf pads: clk_core registers 2.854 to 3.042 ns, mean 2.922, spread 0.187
    clock route: leaf sizes 2: clk_core registers 2.842 to 3.041 ns, mean 2.935, spread 0.199
    clock route: clk_core registers 13 to 20 cells below the port, SRAM clock pins 16 to 18

After the route stage (39 min), the repair stage (26 min) split no leaf
(``repair: 0 clock buffers beside registers``), against seven in trial f.
On the extracted routes of the repaired block clk_core's registers spread
0.386 ns (2.658 to 3.044 ns), against 0.541 ns in trial f.

Trim on the extracted routes
----------------------------

The trim stage ran on r25's repaired block (t30, commit 11f54e6). The
leaf means of clk_core, slow corner, extracted::

    trim: clk_core leaf means at quantiles 0, 0.1, 0.5, 0.8, 0.9, 0.95 and 1: 2.659 2.783 2.866 2.910 2.946 2.977 3.043 ns
    trim: clk_core target 2.866 ns (quantile 0.50 of 1570 leaves), 473 leaves early, 7 leaves left alone
    trim: clk_core 473 leaves padded, 26 of them with delay cells, 0 still early
    trim: 499 cells added
    trim: padded, estimated clk_core 11968 registers 2.774 to 3.044 ns, median 2.886, spread 0.270

The target is the median leaf. Trials of the pad step alone on the same
database (no route) decided it: with the 0.8 quantile over 1,100 leaves
would take pads, and 201 pads had added 1.1 mW to the clock network's power
on the default activity, against 6.5 mW by which the trunk was below the
builder there. Hold repair then added 63 buffers and setup sizing resized 80
cells (flow timing, slow corner: -0.187 to -0.153 ns, TNS -3.64 to
-2.24 ns). The incremental route stopped::

    [ERROR DRT-0206] checkConnectivity error.
    Error: checkConnectivity break, net clock_trunk_2152_net
    Error: clock_trunk_2000_net 1 pin not visited #guides = 17

with 114 trunk nets whose wires the stage had kept. Two faults of the first
version were found on the way: the timer stopped with signal 11 in its next
update after a pad was taken out again (through the database or through its
own commands), so a pad once in now stays; and pads beside a leaf buffer
were suspected of disturbing the trunk net's pin access, so the second
version puts them among the leaf's registers and keeps new cells two sites
from the clock cells. That version (t31) was stopped in its route once the
sign-off run below showed that the same nets were already open before the
trim.

Sign-off of r25
---------------

``signoff run signoff/haarlem_dfe.toml -D variant=base --only
slack,clocks,electrical,routing,antenna,lvs,power`` on r25's final database
(6 jobs, 12 min)::

    PASS  antenna      1 of 1 items passed, 73 s
    PASS  electrical   19 of 19 items passed, 229 s
    PASS  slack        39 of 39 items passed, 233 s
    PASS  power        4 of 4 items passed, 384 s
    PASS  clocks       16 of 16 items passed, 399 s
    FAIL  routing      4 of 8 items passed, 494 s
            fail opens: 184 of 112515 signal nets open: clock_trunk_308_net (clock_leaf_pad_18662290/A on Metal1 at 1691.068 720.300 um does not reach clock_leaf_pad_18562289/A), ...
            fail rules/Min_Area/Metal4: 146 ...
            fail rules/Min_Area/Metal5: 245 ...
            fail rules/Metal_Spacing/Metal4: 1 ...
    FAIL  lvs          11 of 12 items passed, 721 s
            fail opens: 184 opens: clock_trim_13_net60926 is in 2 pieces, ...

Every open and every rule fault is on a net of the trunk's double-width
rule (``clock_trunk_*`` and the clock-tree stage's ``clock_trim_*`` pads),
and the router had reported no violation at the end of the route and
repair stages. The opens end at Metal1 pins of those nets, and the
minimum-area faults are short pieces of the wide Metal4 and Metal5 wires.
Sign-off notes that it held such nets to the LEF's spacing rather than the
rule's, so the count is not inflated by the rule. This is also what the
trim stage's route ran into, and it is the fault that r21 could not see,
since trial f ran slack, clocks and electrical only.

The fix, made once: the trunk nets keep the default rule, and every clock
net stays on Metal4 and Metal5 (commit 00a934f). The trim stage stays off
by default (``CLOCK_POST_TRIM=0``) until a routed run has passed sign-off
with it.

r26: the trunk on the default rule
----------------------------------

r26 made the clock-tree, route, repair and final stages again with that fix
(commit 00a934f, same placement, 12 threads; about 34, 30, 21 and 5 min). At
the clock-tree stage the spread on global routes came to 0.185 ns. The repair
after routing put 6 buffers beside registers of leaves whose extracted
clock-pin slew was over 0.15 ns (r25: none), so the tree moved after its
trim there. Sign-off, same checks (6 jobs, 12 min)::

    PASS  antenna      1 of 1 items passed, 68 s
    PASS  electrical   19 of 19 items passed, 208 s
    FAIL  slack        38 of 39 items passed, 209 s
            fail setup/func/slow_1p08V_125C: -0.004544 ns (at least 0), g_lane[0].u_lane.shift_qi[1]$_DFF_P_/Q to g_lane[0].u_lane.u_scale_im.a_held[2]$_DFF_P_/D; 2 of 24904 endpoints miss, by 0.008651 ns in all
    PASS  clocks       16 of 16 items passed, 348 s
    PASS  power        4 of 4 items passed, 419 s
    PASS  routing      6 of 6 items passed, 425 s
    PASS  lvs          12 of 12 items passed, 725 s

Without the double-width rule the trunk routes clean, but its registers
spread 0.484 ns at the slow corner (r25: 0.386 ns), and two lane 0 endpoints
miss setup by 4.5 and 4.1 ps. The failing path is a 6.15 ns data path whose
capture register sits on an early leaf: in sign-off's report its clock
arrives 0.278 ns before the launch register's (2.749 against 3.027 ns). The
two branches part at ``clock_trunk_1391``, and the launch branch passes
three delay cells of the clock-tree stage's trim. The trim after routing is
meant for exactly such early leaves.

t32 ran the trim stage on r26's repaired block (``CLOCK_POST_TRIM=1``)::

    trim: clk_core target 3.072 ns (quantile 0.50 of 1574 leaves), 362 leaves early, 7 leaves left alone
    trim: clk_core 362 leaves padded, 2 of them with delay cells, 0 still early
    trim: padded, estimated clk_core 11968 registers 2.997 to 3.415 ns, median 3.091, spread 0.418

and then stopped with signal 11 inside its hold repair, in the timer's
search (``sta::ArrivalVisitor::pruneCrprArrivals``, from
``rsz::RepairHold::repairEndHold``). The same crash had stopped two of the
pad trials on r25's block, after pads had been taken out again, and in t32
none was. The trim stage has not finished on any block.

Builder against trunk
---------------------

Sign-off figures are from the sign-off runs (power on the workload activity
at the typical corner, clock arrival as sign-off reports it); spread,
insertion delay, levels, cells, hold buffers, area and wire length from
``make check-clocks``, ``make report-clock-figures`` and ``make
check-hold-share`` on each final database. r22's figures are those of
r24's block, which equals it.

=================================== ================ ================ ================
figure                              r22 (builder)    r25 (trunk,      r26 (trunk)
                                                     double width)
=================================== ================ ================ ================
sign-off checks of the trial        pass             routing, LVS     slack fails
                                                     fail             (-0.005 ns)
clock network power                 35.75 mW         27.89 mW         28.62 mW
total power                         119.09 mW        110.77 mW        111.55 mW
clk_core arrival, slow (sign-off)   3.748 ns         2.691 ns         2.890 ns
clk_core arrival, typical           2.370 ns         1.706 ns         1.828 ns
clk_core arrival, fast              1.614 ns         1.154 ns         1.230 ns
mean register arrival, slow         3.971 ns         2.864 ns         3.072 ns
spread, slow (own report)           0.869 ns         0.386 ns         0.484 ns
spread, fast (own report)           0.424 ns         0.205 ns         0.221 ns
port skew (sign-off figure)         0.406 ns         0.168 ns         0.218 ns
levels to registers                 20 to 34         13 to 20         13 to 19
levels to SRAM clock pins           30 to 34         16 to 18         16 to 18
clock cells (clk_core)              3,435            3,152            3,019
clock cell area, both clocks        111,036 um2      80,129 um2       77,999 um2
worst clock-net transition, slow    0.332 ns         0.320 ns         0.408 ns
setup WNS, slow (sign-off)          +0.015 ns        +0.096 ns        -0.005 ns
setup TNS, slow (sign-off)          0                0                -0.009 ns
hold, fast (sign-off)               +0.024 ns        +0.023 ns        +0.077 ns
hold, slow (sign-off)               +0.122 ns        +0.153 ns        +0.114 ns
hold buffers (share of cell area)   4,005 (3.34%)    2,822 (2.41%)    2,757 (2.36%)
standard-cell area                  1.956 mm2        1.909 mm2        1.905 mm2
wire length                         5.667 m          5.598 m          5.602 m
clock-net wire length               0.513 m          0.467 m          0.481 m
=================================== ================ ================ ================

Clock cells by type (clk_core): r22 has 1,197 ``buf_16``, 2,169 ``buf_8``, 12
``buf_2`` and 57 clock gates; r26 894 ``buf_16``, 745 ``buf_8``, 730
``buf_4``, 312 ``buf_2``, 48 ``buf_1``, 227 ``dlygate4sd1`` and 6
``dlygate4sd3`` as delay cells of the trim, and the 57 gates. The clock
pictures are runs/r22_clock_nets.png and runs/r26_clock_nets.png.

Decision
--------

The trunk is better than the builder on every clock figure: a fifth less
clock power (7.1 mW, 6% of the block's power), 0.86 ns less insertion delay
at the slow corner, about half the spread, 30% less clock cell area and 31%
fewer hold buffers.
It does not meet the acceptance, because the routed trial fails a sign-off
check. The first cause (open and minimum-area faults on the double-width
rule) was fixed once; on the default rule the larger spread leaves two
lane 0 paths 4.5 ps short, and the trim that would take the early leaves
up has not run to the end. So the builder stays the default
(``CLOCK_STRUCTURE=builder``), release 1.1 goes out on the builder's tree,
and the trunk remains selectable with these figures on record.

What failed or went unchecked
-----------------------------

- The trim after routing (t30, t31, t32) never finished: the router on r25's
  open trunk nets, then the timer's crash. Its spread and hold after a
  route are unknown. The pad step alone ran to the end in every trial, and
  the crash came in the next full timing update after many pads. A probe
  on r26's repaired block saved the padded database (364 cells) and ran
  hold repair on it in a new session: it finished without the crash (14
  hold buffers, hold met at both corners and setup -0.196 ns in the flow's
  timing, which reads r26's block 0.19 ns worse than sign-off). The next try
  splits the stage that way; the probe was not routed.
- The plan's 150 ps: best routed figure 0.386 ns (r25, which fails routing
  and LVS); 0.484 ns on the routable trunk (r26).
- The ECO was not made on either trunk block, so its added cells and the
  clock nets it reworks (11 in r24e2) were not measured on the trunk.
- r25 and r26 ran only the seven checks above, not a full sign-off.
- Power on the default activity was used only to choose the trim's target;
  the figures in the table are sign-off's.

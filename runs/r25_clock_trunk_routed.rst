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

The trim stage ran on r25's repaired block (commit 11f54e6). The leaf means
of clk_core, slow corner, extracted::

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

r08: clock tree and global route of r07
=======================================

The placed database of r07 went through ``make cts`` and ``make route`` at 6
threads. Note that the clock tree database was built by an earlier state of
``flow/cts.tcl`` than the one committed with this record: that state used only
``sg13g2_buf_16`` as clock buffer, while the committed script lists
``sg13g2_buf_4`` and ``sg13g2_buf_8``. The figures below are those of the
earlier script, and ``make cts`` on the committed one has not been run on this
placement.

Clock tree
----------

From ``4_cts.log``, after the tree, the SDC read again with the tree built,
and repair at both corners::

   [INFO CTS-0036]  inserted 140 delay buffers
   [INFO RSZ-0094] Found 282 endpoints with setup violations.
   [INFO RSZ-0046] Found 3110 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 165 hold buffers.
   cts: corner slow
   clk_core                                0.034      (hold)
   clk_core                               -0.726      (setup)
   path delay                             -0.114      (set_max_delay)
   cts: corner fast
   clk_core                                0.039      (hold)
   Design area 2547352 um^2 51% utilization.

Setup is 0.49 ns worse than at placement, and the cause is the tree. With one
corner at a time the clk_core register clock arrivals spread from 3.84 to
4.77 ns at the slow corner (0.93 ns), against 150 ps in the specification.
``report_clock_latency`` with both corners loaded reads 1.62 to 4.77 ns,
because it sets the fast corner's earliest register against the slow
corner's latest; ``scripts/clock_report.tcl`` measures arrivals one corner at
a time for that reason. The insertion delay is about 4.2 ns.

The spread comes from three places:

- The gated subtrees. The tree builder balances each gated subtree by its own
  average and pads the others with chains of up to 17 delay buffers ahead of
  the ungated register tree. The subtree means still differ by up to 0.64 ns
  (3.97 ns for the gain unit's next-state registers, 4.61 ns for its pi and k
  registers). A lane's clock gate drives its registers and 16 bank gates over
  about 864 um of wire a sink and takes 0.91 ns.
- The SRAM and gate clusters. Sinks of the macro tree are grouped in fours up
  to 1,406 um apart, so unrelated gates share one delay chain.
- The large trees themselves. The ungated register tree (3,789 sinks, 10 to
  11 levels) spreads 0.48 ns, a lane's tree 0.44 ns.

Trials on copies of the placed database, without repair (placement
parasitics, spread of late arrivals over all 12,138 clk_core registers at the
slow corner):

=========================================== ========== ========== ==========
tree                                        spread     setup WNS  hold WNS
=========================================== ========== ========== ==========
flow/cts.tcl options                        0.848      -1.468     -1.247
stock options                               0.808      -1.283     -1.120
buffers 100 um apart                        1.195      -1.868     -1.491
macro clusters of 2 within 200 um           0.683      -1.318     -1.535
flow options and trimming by padding        0.542      -1.918     -1.243
=========================================== ========== ========== ==========

No option of the tree builder comes near 150 ps, and padding the early
branches costs setup through the derated, unshared clock paths. Meeting the
target needs a clock structure of our own (a trunk to the gate locations, with
gated and ungated sinks behind balanced taps); that is open.

The scan shift simulation passes on the clock tree netlist, with its clock
buffers and hold cells (``make check-scan CHECK_NETLIST=.../4_cts.v``, 5.4
minutes)::

   SCAN PASS: 17 chains, 12410 flops, lengths 758 759 758 759 759 758 759 759 758
   759 758 759 759 758 759 759 272, 13527 bits compared after 1582 clk_core and
   608 clk_reg shifts, no mismatch

Global route
------------

The first global route after the tree stopped with congestion::

   Metal3          584877        318056           54.38%             2 /  0 / 17
   Metal5          990225        140403           14.18%             3 /  0 / 20
   [ERROR GRT-0116] Global routing finished with congestion.

All 26 congested regions lie at the notch corner (about x 2,240 to 2,300 um,
y 735 to 806 um), between the sample pins on the notch's south edge and the
pins of history bank 1 70 um below them. There the 96 sample inputs, each with
the hold delay cell that the zero minimum input delay asks for, meet the
bank's data pins and the ingress clock trees. The route stage now keeps 0.45
of Metal3 and 0.10 above in reserve (0.5 and 0.15 at placement) and gives the
router 100 congestion rounds. The second global route::

   Metal3          636888        334151           52.47%             0 /  0 /  0
   Metal5         1062452        122524           11.53%             1 /  0 /  1
   WARNING route: global route leaves 1 congested edges

Timing at global route, slow corner: setup -1.284 ns on clk_core (TNS -115.1 ns), hold
-0.191 ns; fast corner hold -0.082 ns. Global routing took 23 minutes and pin
access 11 minutes.

The run then stopped in antenna repair, about 40 minutes later::

   [INFO GRT-0006] Repairing antennas, iteration 1.
   [INFO GRT-0012] Found 236 antenna violations.
   [INFO GRT-0012] Found 160 antenna violations.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: route.tcl, 103 GRT-0232

Antenna repair routes the changed nets again, incrementally and without
``-allow_congestion``, so the one edge that the full route left over stops
it. The route stage now gives up no reserve on Metal4 and Metal5 (under 20%
used) and stops with an error as soon as global routing leaves any overflow,
instead of handing it on.

A third global route from the same clock tree database, with no reserve on
Metal4 and Metal5, finished in 70 seconds without overflow::

   Metal3          636888        332293           52.17%             0 /  0 /  0
   Metal4          952923        151145           15.86%             0 /  0 /  0
   Metal5         1207559        120543            9.98%             0 /  0 /  0
   Total          3108398        786930           25.32%             0 /  0 /  0

That run was stopped by our own overflow test, which counted one entry in the
congestion report file that the final table no longer had. The stage now lets
``global_route`` stop on overflow itself.

Not done in this run: no detailed routing, so there are no DRC, antenna,
extracted timing, GDS or sign-off figures from it.

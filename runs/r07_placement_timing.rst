r07: placement within 5% of the period
======================================

Three changes took the placed design from -3.33 ns (r05) to -0.24 ns of worst
setup slack at the slow corner, with the kit's own Liberty in place of the flow
platform's copy. All runs here are ``make place`` (timing- and
routability-driven), func mode, placement parasitics, ideal clocks, 0.22 ns
uncertainty and 5% derates, scan flops in.

Kit Liberty and repair at placement
-----------------------------------

The flow now reads the kit's ``sg13g2_stdcell_slow_1p08V_125C.lib`` (the file
that sign-off reads; the platform's copy is an older revision) and runs
``repair_timing -setup`` after ``repair_design``. On the r05 RTL this gave::

   Iter | ... |    WNS   |   StTNS  | ... | Worst
      0*| ... |   -3.353 |   -627.5 | ... | g_lane[0].u_lane.u_scale_im.a_held[2]
   final| ... |   -2.594 |   -436.5 | ... | g_lane[1].u_lane.u_scale_re.a_held[9]
   [WARNING RSZ-0062] Unable to repair all setup violations.

After legalization the lanes held all of the worst 600 endpoints (-3.13 ns),
the filter's output sum -0.87 ns and the gain unit -0.69 ns. Sizing alone
could not fix the lane: its write-back is 34 cells deep.

Lane write-back
---------------

The write-back added two subtrahends and a rounding constant in one 40-bit
sum and then chose the DFX range with constant compares, so two carry chains
ran in series. It now forms the sum in carry-save form (the subtrahends enter
inverted and their +1 corrections join the rounding constants), one adder for
each range, and tests the range by sign extension of the top bits. The
arithmetic is the same, and the bench still compares every decision bit for
bit. ABC's delay estimate for the lane alone fell from 6.56 ns to 5.15 ns.

ABC script
----------

Yosys's default ABC script with a delay target gave the same structure at
-D 7272 and -D 4500 (77,764 cells both), and turned the Kogge-Stone adders into
near-ripple chains. On a registered 34-bit adder alone:

=========================================== ========== ===========
ABC script                                  delay      area (um2)
=========================================== ========== ===========
Yosys default, Kogge-Stone map              4.36 ns    7,121
without ``dc2``                             3.92 ns    7,257
``&st; &syn2; &if -g -K 6; &synch2; &nf``   2.41 ns    7,860
=========================================== ========== ===========

The last one is now ``flow/abc.script``, passed inline so that Yosys puts the
delay target (``ABC_DELAY_PS``, 4,000 ps) in place of ``{D}``. The full design:

============================ ========== ========== ============ ==============
netlist                      cells      area mm2   WNS (ns)     TNS (ns)
============================ ========== ========== ============ ==============
r05 RTL, default script      77,764     1.31       -3.13        -490.7
new lane, without ``dc2``    79,031     1.33       -0.48 (1)    -61.6 (1)
new lane, ``flow/abc.script`` 88,438    1.47       -0.24        -0.35
============================ ========== ========== ============ ==============

(1) as ``repair_timing`` reported it, before legalization.

The script costs 12% more cells and area. At 88,438 synthesized cells the
design is 1.43 times the 62,000 that sign-off allows for the planned size,
under its ratio of 1.5.

Buffer chains
-------------

With the new script the first placement read -0.22 ns at the end of repair
but -0.85 ns after it: ``repair_timing`` had strung 30 ``rebuffer`` cells in a
row on one input of a filter partial product and given up on that path. The
flow now removes every chained ``rebuffer`` cell after repair and repairs once
more (``remove_buffer_chains`` in ``flow/setup.tcl``)::

   repair: 129 chained rebuffer cells removed
   final | ... | -0.177 | -2.0 | ... | u_filter.stage2_lower[2][17]
   repair: 55 chained rebuffer cells removed

The saved database reads -0.240 ns worst and -0.353 ns total over five
endpoints, all filter partial products (``u_filter.stage1_b_q`` to
``u_filter.stage2_lower``). Every other unit has positive slack.

.. image:: r07_placement.png
   :width: 450

From ``make report-place`` and ``make check-floorplan`` on that database::

   Design area 2335579 um^2 47% utilization.
     Timing Repair Buffer                  14449  117749.12
     Sequential cell                       12410  788253.38
   Total                      2649169        713073           26.92%             0 /  0 /  0
   PASS outline: 2838.7 x 1784.2 um, notch 986.4 x 793.8 um
   PASS utilization: start 53.0%, placed 55.9% over the L core of 4,181,833 um2

The larger netlist grew the L, which the floorplan sizes from the synthesized
area, from 2743.2 x 1723.7 um (r05) to 2838.7 x 1784.2 um. Global routing
of the placed design has no overflow.

Not checked here: hold, the shift mode, the fast corner. Placement gave
identical repair figures at 4 and 8 threads; the flow pins 8.

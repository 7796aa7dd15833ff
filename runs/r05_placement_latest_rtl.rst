r05: placement of the latest RTL
================================

The RTL after the last lane and gain pipelining (the commit that adds this
record) was synthesized and placed with the flow of r03, timing- and
routability-driven, 8 threads, with 17 scan chains.

.. image:: r05_placement.png
   :width: 400

From ``make report-place``::

   Design area 2190249 um^2 47% utilization.
     Timing Repair Buffer                  14673  119852.01
     Sequential cell                       12410  788168.10
   worst slack max -3.334
   tns max -558.979
   worst slack min -0.724

============= ========== ==========
figure        r03        r05
============= ========== ==========
cells (synth) 72,136     77,757
flip-flops    10,918     12,410
WNS (ns)      -2.529     -3.334
TNS (ns)      -910.3     -559.0
hold WNS (ns) -0.730     -0.724
============= ========== ==========

TNS fell by 40% and the v accumulation paths of r03 are gone, but the worst
path is now a lane's write-back: the 40-bit accumulate, the choice between the
fine and coarse DFX range and the rounding, then the operand register of the
forgetting-factor multiplier (10.0 ns against 6.7 ns). The accumulate and
round must close in one cycle, so the fix is in how that cycle is mapped, not
in another stage.

Two differences to the unit runs of the lane explain most of the gap. Those
runs used the flow scripts' speed-oriented ABC script and repaired timing
after the clock tree, and reached -0.004 ns on the same lane. Our flow maps
with ``abc -D`` and runs no ``repair_timing`` before the tree. The flow's
Liberty is the flow platform's copy of the cell library, which is faster than
the kit's own file that sign-off reads, so the figures here are on the
optimistic side. The next run should repair timing at placement and map the
lanes with the speed script.

Not checked: global routing, the shift mode, hold repair.

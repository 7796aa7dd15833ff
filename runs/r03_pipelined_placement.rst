r03: placement after lane pipelining and fast adders
====================================================

Same floorplan and flow as r02, with two changes: Kogge-Stone carry networks
for every adder (``synth -extra-map +/choices/kogge-stone.v``), and extra
pipeline stages in ``rls_lane`` and ``rls_gain`` on the accumulate and select
paths that r02 showed. Placement was timing- and routability-driven, with
8 threads, in 16 minutes.

From ``make report-place``::

   Design area 2076458 um^2 47% utilization.
   worst slack max -2.529
   tns max -910.337
   worst slack min -0.730

============= ========== ==========
figure        r02        r03
============= ========== ==========
WNS (ns)      -5.305     -2.529
TNS (ns)      -3275.4    -910.3
hold WNS (ns) -0.725     -0.730
utilization   49%        47%
============= ========== ==========

The worst path is still the lane's v accumulation: the select register picks
one of the 16 partial sums through a four-way multiplexer tree, and a 34-bit
add writes it back in the same cycle (9.2 ns of 6.7 ns allowed). The adder
after mapping is about 30 gates deep, which is deeper than a Kogge-Stone
network, because ABC restructured it under a delay target that counts no
wires. The next step is to read the partial sum one cycle ahead and forward
the result when the same tap comes back two cycles later, which removes the
multiplexer from the add cycle.

The hold figure is before any hold repair and comes from the crossing and
scan paths. The target of this stage, setup within 5% of the period
(-0.36 ns), is not met.

r02: first placement on the L floorplan
=======================================

The two-lane netlist of r01 was taken through ``make place``: floorplan on the
L outline, macros by offsets from the edges and the notch, pins by interface,
power grid, scan replacement, global placement, scan stitching by location,
repair of slew and capacitance, and detailed placement. Timing is reported at
the slow corner with ideal clocks, 5% OCV, 0.22 ns of setup uncertainty and
scan flops (``make report-place``).

.. image:: r02_placement.png
   :width: 400

The floorplan is as planned: the two matrix RAMs along the south edge with
their pins up, the first history bank on the north edge of the west arm, the
other three stacked under the notch with their pins down, and the profile RAM
in the southeast corner. The slot of the third matrix RAM (north edge of the
west arm, at the west corner) is empty at two lanes. The congestion map
(``r02_congestion.png``) is evenly loaded over the west arm, with the worst at
the mouths of the history banks' channels.

From the report::

   Design area 2055572 um^2 49% utilization.
     Timing Repair Buffer                  22598  184257.76
     Sequential cell                       10918  693412.88
   worst slack max -5.305
   tns max -3275.364
   worst slack min -0.725

The worst path runs from a lane's pipeline register through the
partial-product multiplexer into a 34-bit v accumulator, which ABC had mapped
as a ripple carry: 55 stages and 12.0 ns. About 22,600 repair buffers went in,
most of them on the reset and select nets of fanout in the thousands.

Fixes that followed: the adders are now mapped as Kogge-Stone (``synth
-extra-map +/choices/kogge-stone.v``), which took the same unplaced lane path
from -2.30 to -1.33 ns in ``sta`` on the synthesized netlist, and the lane and
gain RTL got extra pipeline stages on the accumulate and select paths. The
next placement is r03.

Not checked in this run: global routing (no overflow figure), hold repair,
and the shift mode.

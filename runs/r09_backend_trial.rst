r09: back-end stages to GDS on the r05 placement
================================================

To bring up the stages after placement, we took the placed database of r05
(the older RTL and synthesis, about 78,000 cells, -3.3 ns at placement)
through ``make cts``, ``make route`` and ``make final`` in a folder of its
own, and judged the GDS with the layout checks of sign-off. Setup repair
after the tree was capped at one pass for each endpoint, so the run gives no
timing figure of worth. It is a test of the stages, not of the design.

=============================== ================================================
stage                           result
=============================== ================================================
clock tree (4 threads)          16 min; clk_core register arrivals 3.44 to 4.11 ns
                                slow, 1.61 to 2.10 ns fast; hold +0.023 ns slow,
                                +0.021 ns fast after repair
pin access                      8 min
global route, antenna repair    about 14 min, no overflow
and fill
detailed route (6 threads)      48 min, 0 violations
antenna rounds after routing    three rounds (45, 1, 0 nets), each with a new
                                pin access and detailed route
final views and extraction      2 min; GDS in seconds, 116 MB, no warnings
=============================== ================================================

``signoff run signoff/haarlem_dfe.toml -D variant=backend --only
placement,macros,grid,routing,antenna`` on the result::

   PASS  placement    3 of 3 items passed, 47 s
   PASS  grid         7 of 7 items passed, 111 s
   PASS  macros       15 of 15 items passed, 122 s
   PASS  antenna      1 of 1 items passed, 141 s
   PASS  routing      6 of 6 items passed, 668 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   figures: die_area_um2=4.7284e+06 core_area_um2=4.6319e+06 cell_area_um2=1.8545e+06 wire_length_um=5.2421e+06

Three findings went into the stages. The kit's delay cells
(``sg13g2_dlygate4sd*``) fall under the flow's dont-use pattern for latches
(``sg13g2_dl*``), so hold repair used about 8,000 ``buf_1``; the clock tree
stage now allows the delay cells for hold repair, which took 3,150 cells
(+2.2% area). Smaller clock buffers below a ``buf_16`` root cut the tree's area
from 145,500 to 97,400 um2 for 30 ps more spread. Each antenna round after
detailed routing costs another pin access and detailed route, so most
antennas must be repaired at global routing.

Not run: timing, DRC and LVS on this database, and the committed clock tree
script in full (its last two settings ran only in trials). The extracted
timing of ``make final`` read -3.51 ns of setup at the slow corner, as
expected from the unrepaired placement, and -0.74 ns of hold on clk_core at
the slow corner (-0.30 ns at the fast corner), against +0.023 ns and +0.021 ns
with placement parasitics after the tree.
Hold after routing is not understood yet.

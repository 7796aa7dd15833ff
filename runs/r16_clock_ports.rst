r16: a buffer at each clock port, late clock gates moved up the tree; ECO eco4
==============================================================================

r16 is the block's base build (``build/haarlem_dfe/base``) of commit
f551769, made from synthesis on an empty build folder (``make place``, then
``make final``). It differs from r15 in two edits of the clock-tree stage
(``flow/cts.tcl``, procs in ``flow/repair_procs.tcl``):

- ``buffer_clock_ports``: right after the tree, each clock port gets a
  sg13g2_buf_16 beside its pin that drives the port's net. The tree builder
  puts its root buffer at the middle of the sinks, so on r14 the port drove
  252 fF of wire, and the ECO's sign-off read 0.820 ns of slew at the root
  buffer's input, over its 0.8 ns, on a net that the ECO may not change.
- ``raise_late_gates``: after the lane gates are balanced, a clock gate
  whose latest register comes more than 0.3 ns after the mean register
  arrival of clk_core (placement estimate, slow corner) has its clock pin
  moved up its branch, to the buffer input that brings that register
  nearest 0.15 ns after the mean (``CLOCK_GATE_LATE``,
  ``CLOCK_GATE_TARGET``). Sign-off holds the registers on port paths within
  0.5 ns of that mean; on r15 the sample ingress registers behind their own
  gates were 0.632 ns late.

The settings sit in the Makefile, not ``flow/config.mk``, because every
stage from the floorplan on hashes ``flow/config.mk``.

Diagnosis before the run
------------------------

A diagnostic script (not part of the flow) ran the clock-tree stage's first
part on r16's placement and listed the registers on port paths against the
mean of all 11,977 clk_core registers. Before the move the latest was
``g_bank[0].ram_write_data[21]`` at +0.683 ns; the stage then reported::

    repair: clk_core, 11977 registers at a mean of 4.217 ns
    repair: clock gate g_lane[0].u_lane.u_lane_gate.u_cell, 2254 registers, latest 0.348 ns after the mean, now 0.150 (...)
    repair: clock gate u_ingress.u_even_gate.u_cell, 96 registers, latest 0.683 ns after the mean, now 0.200 (clock pin 3.311 ns, now 2.798 on clknet_1_1_1_clk_core)
    repair: clock gate u_ingress.u_odd_gate.u_cell, 96 registers, latest 0.544 ns after the mean, now 0.189 (clock pin 3.202 ns, now 2.802 on clknet_1_1_1_clk_core)
    repair: 3 clock gates moved up their branches

and the latest port register came to +0.276 ns. The clock-tree stage of the
flow repeated these lines exactly.

Stages
------

===================== ========== ===================================================
stage                 time       result
===================== ========== ===================================================
synthesis             1.5 min    82,866 cells
floorplan             0.5 min    2,797.0 x 1,757.7 um, notch 972.0 x 782.5 um
placement             21 min     56.2% of the L core (4,057,252 um2)
clock tree            24 min     setup -0.025 ns, hold +0.046 ns slow, +0.013 ns fast
route                 79 min     no overflow, 0 antenna violations
repair after routing  48 min     setup -0.197 ns, hold +0.060 ns fast (its own view)
final, GDS, views     8 min
===================== ========== ===================================================

Route and repair ran beside a CI trial (``bash .ci/run`` in a clean clone,
niced, 56 minutes, passed), so their times are longer than r14's (31 and
24 minutes). The repair after routing put buffers beside the two ingress
gates' clock pins (``clock net clknet_1_1_1_clk_core, 7 loads in 3
groups``), where the moved pins saw a slow edge after extraction.

Sign-off of r16
---------------

``signoff run signoff/haarlem_dfe.toml -D variant=base -j 4 --record``
(``build/signoff/haarlem_dfe``), every check, both modes. When this record
was written the run had reported::

    PASS  lock, design, size, structure, crossings, grid, antenna, equiv,
          placement, coverage, bench, parasitics, electrical (19 of 19),
          corners, exceptions, constrained, sdc, routing, lvs (12 of 12),
          power, ir (0.14% drop), macros (15 of 15), gatesim (20 of 20),
          mutants, drc (3 of 3)
    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.024812 ns (at least 0),
                 g_lane[1].u_lane.u_mult_qi.low_product[6]$_DFF_P_/Q to
                 g_lane[1].u_lane.product_qi[27]$_DFF_P_/D; 1 of 24904 endpoints miss
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row haarlem_dfe:clocks: remove the row

and rtl was still running; its result is not given here.

- clocks: port skew now passes at every corner (r15: 0.632 ns slow); the
  check failed only on the stale pending row, which is gone.
- electrical passes with the port buffer: the clk_core port drives 19.6 fF,
  the buffer the 232 fF of wire to the root.
- slack: one setup endpoint misses by 0.025 ns. Its last gate, an xnor2_1,
  drives 79 fF of wire to a buffer beside the register (1.03 ns of slew,
  0.84 ns of delay); the repair after routing did not mend it. Hold: worst
  +0.043 ns at the fast corner, +0.147 ns at the slow one, in both modes.
  r15 met setup (+0.007 ns). Launch and capture both hang behind lane 1's
  gate, which was not moved; why this path misses on r16 and not on r15
  has not been analysed.

The project's own checks (``make signoff-scripts`` on the same database):
floorplan 7 of 7, scan (17 chains, 12,240 flops, no mismatch), four-state
pass, hold-buffer share 3.36% (limit 8%), and the clock report::

    CLOCKS FAIL: clk_core skew 0.876 ns at slow (limit 0.150), 0.434 at fast, clk_reg 0.080 at slow

(r15 1.050 ns, r14 1.809 ns). That target stays open.

ECO eco4
--------

``make eco`` on r16 (25 minutes): 407 cells added, 212 resized, detailed
route with 0 violations and 0 antenna violations; its own view read setup
-0.143 ns at the slow corner and hold -0.014 ns fast against the ECO's
margin. Its sign-off (``signoff run signoff/haarlem_dfe_eco.toml -D
variant=eco -D base=base -j 3 --record``, ``build/signoff/haarlem_dfe_eco``)
had, when this record was written, reported::

    PASS  lock, design, size, structure, placement, antenna, equiv,
          crossings, frozen (6 of 6), parasitics, corners, bench, lvs
    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row haarlem_dfe_eco:electrical: remove the row
    FAIL  slack        39 of 40 items passed
            fail pending/*: nothing fails under the pending row haarlem_dfe_eco:slack: remove the row

Both rows are gone: the ECO meets setup (+0.012 ns at the slow corner) and
hold with its 60 ps of uncertainty (+0.048 ns fast, from the run's path
reports), and every pin is within the 0.8 ns transition limit, the clock
port net among them. The rest of the run had not finished; the ECO's
clocks row in the pending list still gives eco3's port skew.

Layout: ``r16_layout.png``.

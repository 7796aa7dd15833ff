Haarlem-DFE floorplan and clocking
==================================

Haarlem-DFE is placed as one flat block with an L outline. Samples from the
receive front end enter on the two inner edges of the notch at the northeast,
land in the four history banks around the bend of the L, and feed the
correlator and the feedforward filter there. The RLS lanes work against their
matrix RAMs on the south edge, with the gain unit and the filter between them
in the middle of the west part. Decisions leave on the west edge, and the
register port, both clocks, both resets and the scan ports enter on the south
edge between the matrix RAMs and the profile RAM. Every number below comes from
the latest ``make place`` on the RTL at two lanes (``RLS_LANES`` = 2), unless
it says otherwise.

Outline
-------

The outline is frozen at the one that the first full runs sized, because the
specification's die-area target counts it. ``flow/floorplan.tcl`` sized it
from the synthesized netlist, after the flip-flops had become scan flip-flops
and with one tie cell for every tie load, so that standard cells and SRAMs
filled 53% of the L core:

.. code-block:: text

   A_core = (A_cells + A_sram) / 0.53
   H = sqrt(A_core / (1.6 * (1 - 0.35 * 0.45)))      W = 1.6 H
   notch = 0.35 W by 0.45 H

The width and height were rounded to the 0.48 um site and the 3.78 um row,
and the core keeps 10.08 um (x) and 11.34 um (y) from the die edge for the
pins. ``CORE_WIDTH`` and ``CORE_HEIGHT`` in ``flow/config.mk`` now hold that
core, and the script sizes from the netlist only when they are empty. In run
r28 A_cells was 1,623,594 um2 and A_sram 525,421 um2, which fill 52.9% of the
frozen core.

============== ===================== =====================
item           die (um)              core (um)
============== ===================== =====================
bounding box   2,796.96 x 1,757.70   2,776.80 x 1,735.02
notch          972.00 x 782.46       972.00 x 782.46
inner corner   (1,824.96, 975.24)    (1,814.88, 963.90)
============== ===================== =====================

The die is the L polygon itself. ``initialize_floorplan`` takes it and cuts
the rows at the notch, so no blockage is needed there.

The width has a floor of two matrix RAMs, their 40 um gap, 250 um of pins and
the profile RAM, and the east arm has a floor of the bank stack. Both are far
below the present outline, but they hold if the logic shrinks.

Memories
--------

The SRAMs block Metal1 to Metal4 and have all their signal pins on one long
edge, so every macro sits against a core edge or in a stack along one, with its
pin edge toward the logic that uses it. ``flow/macros.tcl`` finds each SRAM by
its master and the index in its instance name, and places it by offsets from
the core edges and the inner corner of the notch.

=========== ================================ ============================================ ====== ======================
instance    macro                            place                                        orient lower left (um)
=========== ================================ ============================================ ====== ======================
u_mat[0]    RM_IHPSG13_2P_256x32_c2_bm_bist  south edge, west corner                      MX     (10.08, 11.34)
u_mat[1]    RM_IHPSG13_2P_256x32_c2_bm_bist  south edge, 40 um east of u_mat[0]           MX     (752.64, 11.34)
u_hist[0]   RM_IHPSG13_1P_256x48_c2_bm_bist  north edge of the west arm, against notch    R0     (1,245.60, 1,651.86)
u_hist[1]   RM_IHPSG13_1P_256x48_c2_bm_bist  east edge, top 58 um below the notch         R0     (2,232.00, 801.36)
u_hist[2]   RM_IHPSG13_1P_256x48_c2_bm_bist  east edge, 60 um channel below u_hist[1]     R0     (2,232.00, 619.92)
u_hist[3]   RM_IHPSG13_1P_256x48_c2_bm_bist  east edge, 60 um channel below u_hist[2]     R0     (2,232.00, 442.26)
u_prof      RM_IHPSG13_1P_256x32_c2_bm_bist  south edge, east corner                      MX     (2,412.00, 11.34)
=========== ================================ ============================================ ====== ======================

MX puts the pins on top, R0 at the bottom. The 58 um under the notch leave room
for the sample pins of branches 1 to 3, and u_prof faces up into the channel of
u_hist[3], which it shares. A third lane would put u_mat[2] at the northwest
corner facing down, and the script places it there when the netlist has it. A
fourth lane has no place on the south edge and needs a new floorplan.

Each SRAM has a hard placement blockage of 20 um on its three plain sides. Its
pin edge has a channel 40 um deep that global placement fills to at most 60%,
so that the hold buffers on the SRAM inputs fit there now and in the ECO. The
detailed placer reads a partial blockage as a hard one and cannot legalize the
read-data registers beside the pins, so the channel blockages are removed
after global placement. ``scripts/check_floorplan.py`` measures the density
that is left (31% at most in the latest run, r07).

Pins
----

``flow/pins.tcl`` spreads each group in order along its edge, centred on the
free span between the SRAM halos, at 5.04 um or less. Horizontal edges take
Metal2 pins on the 0.48 um track grid, vertical edges Metal3 pins on the
0.42 um grid.

======================================== ================= =========================================
ports                                    edge              span
======================================== ================= =========================================
smp_ready, smp_valid, smp_data[23:0]     notch, west side  between the notch corner and u_hist[0]
smp_data[95:24]                          notch, south side over u_hist[1], left to right
dec_ready, dec_valid, dec_first,         west              between the matrix RAMs
dec_mode, dec_bits, dec_soft
scan_in, scan_en, scan_mode, rst_core_n, south             between u_mat[1] and u_prof
clk_core, clk_reg, rst_reg_n, reg_*,
scan_out
======================================== ================= =========================================

Power grid
----------

The grid has Metal1 rails of 0.44 um on every row, TopMetal1 straps of 4.4 um
every 75.6 um running north to south over the whole L, and Metal5 straps of
2 um every 20 um across each SRAM. The Metal5 straps join the upright Metal4
supply bars of the SRAM (VDD!, VDDARRAY! and VSS!) to the TopMetal1 straps
above. The TopMetal1 straps are the block's supply pins, and the chip joins
them from TopMetal2. Nothing of the block is drawn on TopMetal2.

The strap width and pitch come from the static drop limit of 3% (36 mV at
1.2 V) for each rail. We do not know where the chip grid will feed the straps,
so we take the worst case that it feeds them only at their two ends, and give
the block half of the limit, 18 mV, leaving the rest for the chip grid.

- Power. ``make report-place`` gives 411 mW at the slow corner with an
  activity of 0.2 on every input, with placement wires and no clock tree. We
  design for 0.45 A.
- Current density. Spread over the logic area (the L core less the SRAMs,
  3.38 mm2) this is J = 1.33e-7 A/um2.
- Strap. A TopMetal1 strap of width w has r = 0.021 / w ohm/um and carries the
  current of a band as wide as the pitch p. Fed at both ends of a length L, it
  drops J p r L^2 / 8 at its middle, so the drop follows p / w.
- With L = 1,701 um (the west arm) and 18 mV this needs p / w <= 17.8. The
  kit's stock straps (2.2 um every 75.6 um, 34.4) would drop 35 mV, so the
  straps are 4.4 um wide at the same pitch of 20 rows (17.2), which drops
  17.4 mV (1.5%) in that worst case.
- Rails. A Metal1 rail (r = 0.307 ohm/um) serves one row height, 5.0e-7 A/um.
  Between straps 75.6 um apart it drops 0.11 mV, and each via stack down to
  it carries 38 uA. Both are negligible.

Fed along the whole strap, as the pins allow, the drop is well under 1 mV. The
SRAMs draw about 1 mW each, so their Metal5 straps add nothing measurable.

Clock tree
----------

Both clocks enter on the south edge, between u_mat[1] and u_prof, next to
the register file. The tree itself is built after placement (``make cts``).

clk_core reaches 12,138 flip-flops, the clock pins of the seven SRAMs and 58
clock gates: 30 in the two lanes (their pipelines and the partial v sums), 16
on the filter taps, 6 in the gain unit, 2 in the ingress, 1 on the correlator
and 3 in the crossing. The plan for the tree is:

- fanout of 8 at most on every clock net, as the Liberty limit binds the tree
  as well, so leaf clusters of 8 sinks and buffers about 100 um apart at the
  root;
- each SRAM clock pin balanced with the read-data register beside its pins,
  since the read path has about 1 ns left at the slow corner and cannot absorb
  skew in either direction;
- gated branches built behind their gates and balanced against the free
  branches, with at most 150 ps of skew at the slow corner and the insertion
  delay recorded;
- the SDC read again once the tree exists, so that the port budgets count from
  the mean clock arrival, and then setup and hold repair at both corners.

clk_reg reaches only the register file and its side of the crossing (272
flip-flops) near the south pins, and gets a short tree of its own.

OpenROAD's tree builder makes the tree (``CLOCK_STRUCTURE=builder``). Our
own trunk (``CLOCK_STRUCTURE=trunk``, ``flow/clock_trunk.tcl`` and
``flow/clock_route_trim.tcl``) bisects each gated net's sinks into clusters
of at most 8, hangs each gate and SRAM clock pin where its registers'
arrival matches, routes every clock net on Metal4 and Metal5 with the
default rule, and trims the tree on those global routes with every leaf held
to 0.12 ns of clock-pin slew. Routed on the release placement it drew
7.1 mW less clock power than the builder, arrived 0.86 ns earlier and spread
half as much, but two lane 0 paths missed setup by 4.5 ps, so it is not the
default (run record r25). A double-width rule on its trunk nets left 184 of
them open after detailed routing.

Scan
----

Every flip-flop is an ``sg13g2_sdfrbpq`` scan flip-flop, replaced before the
power grid is built. Until the chains exist each scan input takes the
flip-flop's own output, so that no pin floats. After global placement
``flow/scan_stitch.tcl`` orders the flip-flops of each clock along 60 um bands,
west to east and back, and cuts the order into equal chains: chains 0 to 15 on
clk_core and chain 16 on clk_reg. A chain never ends on the first stage of a
synchronizer, and its last flip-flop drives scan_out through a buffer at the
pin.

The latest placement holds 12,410 scan flip-flops. The sixteen clk_core chains
hold 758 or 759 each and chain 16 holds 272, all under the limit of 800.
Eleven core chains would have held over 1,000 each.

Edits after the clock tree
--------------------------

``flow/cts.tcl`` makes these edits once the tree is built and the constraints
are read again, ahead of its timing repair, with placement parasitics. They
are in ``flow/repair_procs.tcl``, find their objects by query and do nothing
where nothing is wrong. Up to r11 they were made on the routed block, which
cost a second detailed route and were judged there with stale parasitics:

- A buffer at every switching port whose net meets anything but buffers:
  inputs drive the logic through it, outputs take it between their driver and
  the pin.
- Clock nets over the fanout limit of 8 (the tree builder left three root
  buffers driving 32 leaf buffers on r10) are split into groups of at most 8 by
  halving their box, each group behind a buffer of the driver's cell.
- Leaf clock nets with a register clock pin over 0.15 ns of slew at the slow
  corner (sign-off's limit is 150 ps at typical, about 0.8 of the slow figure)
  get a buffer beside each group of their registers within 60 um.
- SRAM inputs over 0.45 ns of slew at the slow corner get a buffer beside the
  pin, and SRAM outputs whose net spans more than 150 um a buffer beside the
  pin that drives the rest of the net (the outputs' Liberty limit is 64 fF).
- A clock gate whose output net has a load over 0.3 ns of slew at the slow
  corner gets a buf_8 beside it that drives the net (since r14). The two
  lane gates each drive their lane's bank gates, and reached 1.05 and
  1.11 ns at the placement estimate: over the 0.8 ns of the ECO revision,
  which may not change the tree. The tree had been balanced with those slow
  edges in it, so on r14 the buffers took the lane registers behind them
  about 1 ns earlier than the rest, and clk_core's port skew failed (run
  record r14); the delay that a buffer takes out has to be given back ahead
  of its gate.
- Hold repair puts delay cells at the SRAM inputs first, beside the pin.

Rows at SRAM edges
------------------

The four 256x48 SRAMs stand with their lower edge on a row boundary. A row
below then puts its Metal1 rail, and the rails of the cells in it, 0.22 um
inside the SRAM, where the SRAM has Metal1 all along its lower edge from
1.45 um in (sign-off's LVS check reports it as a wire that touches the SRAM's
inner Metal1, and the DRC check NWell and implant markers along that edge, on
r10). The floorplan's row cut has a vertical halo of ``ROW_CUT_HALO_Y``
(1.0 um) since r12, which removes that row's piece beside the SRAM. Its
horizontal halo, ``ROW_CUT_HALO``, is 2.88 um (six sites) since r14: with
0.96 um the cells' NWell west of each 256x48 SRAM ended 0.36 um from the
SRAM's outline, and the PWell between it and the SRAM's own NWell was under
the 1.8 um of NW.b1 (four markers in r13's sign-off, one at each of those
SRAMs' lower-left corners).

Repair after routing
--------------------

``flow/repair.tcl`` works on the routed database with parasitics that
``flow/extract.tcl`` extracts from it in a session of its own (extraction
rewrites the wires of the database it runs on, and the detailed router then
refuses them with DRT-1010). It repeats the edits above where the routed
block still needs them, then slew and capacitance repair, hold repair, and
setup repair by cell sizing alone: a new buffer makes a net that the
extraction never saw, which the timer reads with a wire-load estimate (on r11
that hid 0.4 ns of setup and a 1.7 ns slew), while a resized cell keeps its
extracted nets. ``clear_sram_edge_rows`` would cut rows within
``SRAM_EDGE_REACH`` (0) of an SRAM edge, with their followpin rails; on the
routed r11 a reach of 0.4 um moved 810 cells into the pin channels and
global routing overflowed (GRT-0232), and a rail was cut without its row
(fixed since: a rail goes only with its row).

Only new, resized and displaced cells are legalized; every other cell is
locked. A net whose pins, places or cells changed loses its wires and is routed
again, incrementally; the others keep theirs.

The incremental route moves paths again: in r29 the repair's sizing reached
+0.001 ns on the extraction before it and -0.068 ns on the one after, and
sign-off missed setup by 0.005 ns on one SRAM read path. A last stage,
``flow/fix.tcl`` (``make fix``, ``ROUTE_FIX=1`` or 2), therefore extracts the
repaired block again, sizes cells on the paths under ``FIX_SETUP_MARGIN``
(0.1 ns on the flow's extraction, which read r28's worst path 0.205 ns worse
than sign-off did), repairs hold, and routes only the nets that changed, in
the same way. A block that already meets the margin is saved unchanged.

Three edits in the repair and fix stages reach what sizing cannot
(``flow/repair_procs.tcl``):

- A net with an input still over ``SLOW_NET_SLEW`` (0.72 ns) after
  ``repair_design`` gets a buffer beside its driver. The slew repair buffers
  by a Steiner estimate of the wire and misses a route that goes round an
  SRAM (r33: mux4 cells in the channel above history bank 3 drove loads
  200 um below it, round the bank, at 1.47 ns).
- In the fix stage, a stage slower than ``SLOW_STAGE_DELAY`` (0.6 ns) on a
  path under the margin, whose cell is not a buffer, gets a buffer beside it.
- In the fix stage, a hold delay cell whose output has a setup slack under
  the margin takes the shortest delay cell that keeps its hold slack at
  ``SHRINK_HOLD_MARGIN`` (0.03 ns, both corners): first on the extraction of
  the stage's input, and again after its hold repair.

The fix stage's estimates for the nets that it changes read better than
their routes, so with ``ROUTE_FIX=2`` (the default) it runs a second time, as
stage ``5_fix2``, on the first round's routed block and its own extraction
(run record r36). In r37 the first round left setup at -0.055 ns on its
routes and the second at +0.015 ns, on the flow's extraction; sign-off read
+0.216 ns (run record r37).

ECO revision
------------

The extended-temperature revision is made by ``eco/eco.tcl`` on the frozen
block's final database (``make eco``, or ``make final ECO=1 VARIANT=eco
ECO_BASE=<frozen variant>``), with ``constraints/haarlem_dfe_eco.sdc``: the
block's constraints with 60 ps of hold uncertainty and a transition limit of
0.8 ns. The clock tree, the SRAMs and the pins are left alone: the script
repairs slew, hold and setup, which only adds and resizes cells, and only new
and resized cells are placed. Registers keep their cells, because a resized
register changes the load and the wire of its clock net. SRAM inputs get a
buffer where their slew is over the limit, but SRAM outputs are not buffered
again: the clock-tree stage already put a buffer beside every SRAM output
whose net spans more than 150 um, and ``buffer_sram_pins`` measures that span
from the SRAM's centre, so a second call buffered each of those outputs once
more (224 of the first ECOs' 257 added cells, run record r24).

``repair_design`` judges a net that it changes on its own wire estimate,
which can read a long net's slew lower than the frozen block's extraction:
in r28's ECO a port buffer (``sg13g2_buf_4``) drove two
``g_bank[3].ram_write_data`` D pins 0.55 mm away at 0.85 and 0.84 ns, and
``repair_design`` left them. After it, ``upsize_weak_drivers`` reads every
data pin's slew on the extraction and sizes the driving buffer up a step
where a pin stays over 0.8 ns less the ECO's 10% margin, until none is over
or no buffer can grow; the registers and the clock tree are left alone. On
r28's extraction one step, to ``sg13g2_buf_8``, brought both pins under
0.72 ns.

The frozen tree's arrivals still move by a few picoseconds, because the
wires that the ECO routes couple to the clock wires beside them. The port
budgets count from the register nearest clk_core's mean arrival, and several
of ``u_filter.g_tap[12]``'s registers lie within a picosecond of it, so the
ECO's slack on port paths at the typical and fast corners can differ from
the block's by a picosecond or two (run record r24).

Its sign-off configuration is
``signoff/haarlem_dfe_eco.toml``, with the block's limits, the ECO's
constraints, a ``[frozen]`` table against the frozen block's final database
and goals of at most 1,200 added cells and 2,267 moved ones (2% of the
113,375 cells and SRAMs of r18's frozen database). ``make eco-report`` lists
what the ECO changed, with the density of the SRAM pin channels before and
after (run record r18 eco6).

Haarlem-DFE integration notes
=============================

Haarlem-DFE is one flat hard block in IHP SG13G2, with an L-shaped outline of
2,797.0 x 1,757.7 um. A notch of 972.0 x 782.5 um is cut from its northeast
corner for the receive front end, and the sample pins sit on the notch's two
inner edges, so the front end drives them over a short distance. The block
routes its signals on Metal1 to Metal5 and its supply straps on TopMetal1.
TopMetal2 belongs to the chip. Every port is registered inside the block. The
ports, the register map and what each port does are specified in
*Haarlem-DFE interface*.

We deliver two revisions. The base revision is the block as built, for the
commercial stepping. The ECO revision is made from it for the
extended-temperature stepping and keeps its outline, pins, supply straps and
clock tree, so the chip can take either one without a change to its
floorplan. Release 1.0 of the block is run r22, ``make signoff`` in a clean
clone at commit d3f9972, which built both revisions from an empty build
folder. Both are signed off (SIGNOFF PASS). r22's release run (``make
release`` on the same build) passed both again with the release bars and
wrote and read back the hand-off views. Below the revisions are called base
(r22) and ECO (r22), and every figure comes from r22's sign-off reports
unless it names r22's release run or another run. The project's own checks
still hold two misses, which the section Open items explains.

These notes describe release 1.0 and its views. The RTL has changed since
(the RLS arithmetic, in the specification's sections Number formats to
Matrix pass). Its layout of run r37 (``make signoff`` at commit 83f91dc, run
record r37) is signed off in both revisions (SIGNOFF PASS, 29 checks for the
base and 30 for the ECO), and ``make handoff`` wrote its views at commit
5f48c0e, which adds the sign-off record to 83f91dc; ``make handoff-check``
read them back (layout and timing pass for both revisions, both modes at
all three corners, every figure within 3 ps). It has had no release run yet, so the
figures below stay release 1.0's until release 1.1. Its outline, pin sides
and SRAM edges are release 1.0's; the floorplan check finds them unchanged
in r37's placement. Its setup slack at the slow corner is +0.216 ns, hold
+0.082 ns at the fast corner, port skew 0.325 ns and power 115.7 mW. Its
ECO revision adds 6 cells and resizes 2, and keeps the outline, pins and
clock tree of its base (the sign-off's frozen check).

Revisions
---------

The ECO revision is made by ``eco/eco.tcl`` on the base revision's final
database, with ``constraints/haarlem_dfe_eco.sdc``. Those constraints are the
base ones with 60 ps of hold uncertainty in place of 40 ps and a transition
limit of 0.8 ns in place of 1.2 ns. The script repairs transition, hold and
setup by adding and resizing cells, places only the new and resized cells, and
routes again only the nets that they touch. Its sign-off
(``signoff/haarlem_dfe_eco.toml``) compares the ECO revision with the base
revision's final database and finds the ports, the logic (sizes and buffers
aside), the clock tree, the pins, their order and the outline unchanged.

================================ ===================== =====================
item                             base (r22)            ECO (r22)
================================ ===================== =====================
setup uncertainty                0.22 ns               0.22 ns
hold uncertainty                 40 ps                 60 ps
max transition on every net      1.2 ns                0.8 ns
worst setup slack, slow corner   +0.015 ns             +0.015 ns
worst hold slack, fast corner    +0.024 ns             +0.062 ns
worst transition, slow corner    within the limit      0.734 ns
cells added                                            256
cells resized                                          79
cells removed                                          0
cells moved                                            59
placed cells                     115,608               115,865
standard-cell area               1,956,143 um2         1,960,701 um2
hold buffers                     4,005 (3.34%)         4,031 (3.36%)
sign-off verdict                 PASS (29 checks)      PASS (30 checks)
================================ ===================== =====================

Each hold slack includes its revision's own hold uncertainty. The hold
buffers are counted by the project's own checks (``make check-hold-share``
and ``make eco-check-hold-share``) as a share of the standard-cell area,
against the specification's 8%. The specification allows the ECO at most
1,200 added cells and at most 2% of the instances moved. The ECO moved 59 of
the base revision's 113,470 cells and SRAMs (fillers and antenna diodes
aside), about 0.05%, and each of them was also resized. Of the added cells,
224 are buffers at SRAM pins for the 0.8 ns limit and 26 are hold delay
cells.

The clock tree keeps its cells, places and pins, but 26 of its nets are
routed again, because the ECO resized or moved registers on them (run
record r22). This moves clk_core's mean
arrival by at most 0.17 ps, too little to show in the insertion delays
below.

Pins
----

The block has 253 signal pins and two supply pins. Signal pins lie on the west
edge, the south edge and the notch's two inner edges, and none on the north or
east edge. A pin on a horizontal edge is a Metal2 rectangle 0.2 um wide and
1.0 um deep, and a pin on a vertical edge is a Metal3 rectangle 1.0 um deep
and 0.2 um tall, each touching the edge. The table gives pin centres along
each edge, in um from the die's lower-left corner, as r22's LEF abstract of
the base revision has them. The ECO revision's abstract is the same file, and
so is r18's, because r22 kept r18's floorplan, SRAM places and pins. Within a
row the ports follow the order of the first column, and each bus runs from
bit 0 at the lower coordinate.

============================================= =================== ====== ========= ========= =====
ports                                         edge                layer  first     last      pitch
============================================= =================== ====== ========= ========= =====
smp_ready, smp_valid, smp_data[23:0]          notch, west side,   Metal3 y 1237.32 y 1363.32 5.04
                                              x = 1824.96
smp_data[95:24]                               notch, south side,  Metal2 x 2140.80 x 2481.60 4.80
                                              y = 975.24
dec_ready, dec_valid, dec_first, dec_mode     west, x = 0         Metal3 y 869.82  y 884.94  5.04
dec_bits[3:0], dec_soft[31:0]                 west, x = 0         Metal3 y 889.98  y 1066.38 5.04
scan_in[16:0]                                 south, y = 0        Metal2 x 1639.20 x 1716.00 4.80
scan_en, scan_mode, rst_core_n, clk_core      south, y = 0        Metal2 x 1720.80 x 1735.20 4.80
clk_reg, rst_reg_n, reg_req, reg_we           south, y = 0        Metal2 x 1740.00 x 1754.40 4.80
reg_addr[7:0], reg_wdata[31:0]                south, y = 0        Metal2 x 1759.20 x 1946.40 4.80
reg_ack, reg_rdata[31:0]                      south, y = 0        Metal2 x 1951.20 x 2104.80 4.80
scan_out[16:0]                                south, y = 0        Metal2 x 2109.60 x 2186.40 4.80
============================================= =================== ====== ========= ========= =====

The south pins sit in the gap between the second matrix RAM, which ends at
x = 1455.47, and the profile RAM, which starts at x = 2370.24. The block was
signed off with an ``sg13g2_buf_2`` driving every input and 30 fF on every
output.

Supply and the layers above the block
-------------------------------------

VDD and VSS are TopMetal1 straps 4.4 um wide that run north to south over the
whole L. They alternate every 37.8 um, so each net repeats every 75.6 um, and
the first VSS strap starts at x = 26.78 um and the first VDD strap at
x = 64.58 um. r22's abstract has 36 VDD straps and 37 VSS straps, and one
short VSS piece between the two matrix RAMs (x = 726.76 um, y = 10.7 to
155.6 um). Over the west arm the straps run from y = 11.1 um to 1,746.6 um,
and east of the notch's west side they end at y = 973.6 um, below the notch.
The SRAMs' own supply pins (VDD!, VDDARRAY! and VSS!) are joined to these
straps inside the block through Metal5, so the chip sees only VDD and VSS.

Over the block the chip may draw on TopMetal2 only, for its own supply straps
(which join VDD and VSS through TopVia2) and for signals. The block has no
shape on TopMetal2. In both revisions r22's routing check finds no signal net
above Metal5 and no supply net above TopMetal1. The chip must draw nothing on
Metal1 to TopMetal1 inside the outline.

Clocks and port timing
----------------------

clk_core runs at 137.5 MHz (7.272 ns) and clk_reg at 25 MHz (40 ns), with no
phase relation between them, because the block synchronizes every crossing
between them. In scan shift both run at 25 MHz. The corners are slow
(1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C).

The insertion delay is the mean clock arrival at the block's registers. The
sign-off counts it from the clock edge at an ``sg13g2_buf_2`` that drives the
clock pin, since it models every input with that driver. The chip balances its
own registers on the port paths against this delay.

========= ========== ======== ======== ========
clock     revision   slow     typical  fast
========= ========== ======== ======== ========
clk_core  base (r22) 3.748 ns 2.370 ns 1.614 ns
clk_core  ECO (r22)  3.748 ns 2.370 ns 1.614 ns
clk_reg   base (r22) 1.058 ns 0.674 ns 0.458 ns
clk_reg   ECO (r22)  1.058 ns 0.674 ns 0.458 ns
========= ========== ======== ======== ========

In the functional mode the registers on clk_core's port paths lie within
0.325 ns (slow), 0.235 ns (typical) and 0.179 ns (fast) of the mean in base
(r22), and within 0.329, 0.237 and 0.180 ns in ECO (r22), against the
sign-off's window of 0.5 ns. Those on clk_reg lie within 0.032 ns. In scan
shift the window is 1.2 ns, and the widest spread is 0.406 ns (base) and
0.408 ns (ECO) at the slow corner. The Liberty views time every port from its
clock pin, with the insertion delay inside their arcs.

Every port budget counts from that mean arrival, not from the clock pin. An
input with a budget of 2.6 ns may reach the pin up to 2.6 ns after the clock
edge reaches the block's registers, and must not change before that edge. An
output with a budget of 3.3 ns is valid at the pin 3.3 ns before the next edge
reaches the block's registers, and does not change before that edge. In the
functional mode the budgets are:

======================================================== ======== ======
ports                                                    clock    budget
======================================================== ======== ======
smp_valid, smp_data (in)                                 clk_core 2.6 ns
smp_ready (out)                                          clk_core 2.6 ns
dec_ready (in)                                           clk_core 3.3 ns
dec_valid, dec_bits, dec_soft, dec_mode, dec_first (out) clk_core 3.3 ns
reg_req, reg_we, reg_addr, reg_wdata (in)                clk_reg  20 ns
reg_ack, reg_rdata (out)                                 clk_reg  20 ns
======================================================== ======== ======

Every minimum delay is 0. In scan shift every port gets 16 ns of the 40 ns
period, scan_in and scan_out on the clock of their chain. In the functional
mode the scan ports keep only their hold check, because the tester neither
drives scan_in nor reads scan_out then. The resets have no budget (section
Resets).

The block's own margins beyond the budgets, worst over each group in the
functional mode, are:

======================== ======== ====== ====== ====== ====== ====== ======
ports                    revision setup  setup  setup  hold   hold   hold
slack (ns)                        slow   typ.   fast   slow   typ.   fast
======================== ======== ====== ====== ====== ====== ====== ======
smp_valid, smp_data (in) base     0.480  2.036  2.923  0.429  0.261  0.144
\                        ECO      0.474  2.032  2.920  0.415  0.245  0.127
smp_ready (out)          base     3.121  3.654  3.932  1.104  0.639  0.407
\                        ECO      3.122  3.654  3.933  1.084  0.619  0.386
dec_ready (in)           base     0.254  1.621  2.378  0.597  0.364  0.211
\                        ECO      0.252  1.620  2.377  0.580  0.345  0.193
other ``dec_*`` (out)    base     2.579  3.039  3.277  0.599  0.351  0.230
\                        ECO      2.583  3.041  3.279  0.576  0.329  0.208
``reg_*`` (in)           base     16.109 17.508 18.322 0.318  0.188  0.112
\                        ECO      16.109 17.508 18.322 0.298  0.168  0.092
``reg_*`` (out)          base     19.066 19.345 19.502 0.454  0.268  0.160
\                        ECO      19.066 19.345 19.502 0.434  0.248  0.140
scan_in (in)             base                          0.332  0.168  0.072
\                        ECO                           0.497  0.282  0.127
scan_out (out)           base                          0.685  0.403  0.253
\                        ECO                           0.664  0.383  0.232
======================== ======== ====== ====== ====== ====== ====== ======

The figures are the worst slack of the paths that start at an input of the
group or end at an output of it, read from the timing reports of r22's two
sign-offs. The ECO's hold figures include its extra 20 ps of hold
uncertainty, which accounts for most of their drop from the base's. Only
scan_in gains, from the ECO's hold buffers on scan paths. The smallest port
slack is the hold of scan_in[6] at the fast corner in the base revision
(+0.072 ns), and the hold of reg_wdata[21] at the fast corner in the ECO
revision (+0.092 ns).

Resets
------

Both resets are active low and asynchronous. Each asserts at once and is
released through a two-stage synchronizer in its own domain, so its release
takes effect on the second edge of that clock after the pin rises, and the
chip may release it at any time. The constraints bound every path from a reset
pin by 7.272 ns, with no hold check, and give the resets no port budget.

========== ======== =================== ================================
reset      domain   minimum low         released after
========== ======== =================== ================================
rst_core_n clk_core 160 ns              two clk_core edges
rst_reg_n  clk_reg  160 ns              two clk_reg edges
========== ======== =================== ================================

The minimum is four cycles of each running clock, which is 160 ns in both
modes, set by clk_reg. It lets the other domain's two-stage copy of the reset
catch it and the handshake between the domains return to idle on both sides.
The resets may be asserted in any order, together or alone. What each does
alone is given in *Haarlem-DFE specification*, section Clocks, resets and
crossings. While the core is in reset, smp_ready and dec_valid are low, and
while the register domain is in reset, reg_ack is low.

In scan_mode the synchronizers are bypassed and both resets reach their
flip-flops straight from the pins, so the tester controls them.

Scan
----

The block has 17 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``,
and every flip-flop is on one of them. Chains 0 to 15 shift on clk_core and
chain 16 on clk_reg. In r22 the clk_core chains hold 748 flip-flops each and
chain 16 holds 272, 12,240 in all, in both revisions. The chains are stitched
by location after global placement, so their order comes from each build's
final netlist. Each chain's last flip-flop drives ``scan_out[i]`` through a
buffer at the pin, and no chain ends on the first stage of a synchronizer.

============ ======= ========= =====================================
mode         scan_en scan_mode clocks
============ ======= ========= =====================================
functional   0       0         clk_core 7.272 ns, clk_reg 40 ns
scan shift   1       1         both 40 ns
============ ======= ========= =====================================

The chip must hold scan_en and scan_mode at 0 in functional operation,
because the functional timing assumes them there. In shift, scan_en opens
every clock gate and scan_mode bypasses the reset synchronizers, and both
resets must stay high while the chains shift. Sign-off times these two modes
only, so a capture cycle (scan_en 0 with scan_mode 1) and the switching of
scan_en itself are not timed. The flow sizes scan_en's buffer tree for one
clk_core period from the clock edge.

r22's scan shift simulation (``make check-scan`` on the base netlist and
``make eco-check-scan`` on the ECO netlist) shifted a pattern through all 17
chains with both clocks at 25 MHz and compared 13,345 bits after 1,560
clk_core and 608 clk_reg shifts, with no mismatch in either revision.

Power and IR drop
-----------------

================================= =========== ===========
figure                            base (r22)  ECO (r22)
================================= =========== ===========
total power                       119.09 mW   119.18 mW
internal                          83.91 mW    83.97 mW
switching                         35.15 mW    35.18 mW
leakage                           0.028 mW    0.028 mW
clock network                     35.75 mW    35.75 mW
registers                         47.17 mW    47.17 mW
combinational logic               32.69 mW    32.78 mW
seven SRAMs                       3.47 mW     3.47 mW
static IR drop, VDD               0.143%      0.143%
                                  (1.71 mV)   (1.71 mV)
static IR drop, VSS               0.156%      0.156%
                                  (1.87 mV)   (1.87 mV)
================================= =========== ===========

Power is split once by kind (internal, switching, leakage) and once by group
(clock, registers, logic, SRAMs), and each split adds up to the total. It
comes from the sign-off's power check, which takes its defaults here, because
``signoff/haarlem_dfe.toml`` has no ``[power]`` section. The activity is that
of the testbench's workload run (``+test=workload``), simulated on each
revision's final netlist without cell delays, so glitch power is left out.
That case is 16-QAM with three arrivals on each branch at 30 dB SNR,
generated by ``model/gen_cases.py``: 437 sample words, training, and 300
tracking decisions, with 36 register reads after the last decision. clk_core
runs at 7.272 ns and clk_reg at 40 ns, and the power is the average over the
whole run (624.2 us, 85,833 clk_core cycles), in the functional mode at the
typical corner with extracted parasitics. The activity covers every pin of
the netlist (378,271 pins in the base revision and 378,784 in the ECO
revision).

The IR drop is static at that power, with each net fed over all of its
TopMetal1 pin shapes. The worst points are clock leaf buffers near the
notch's inner corner, at (1558, 976) um for VDD and (1747, 972) um for VSS,
in both revisions. The specification's limit is 3% (36 mV at 1.2 V) for each
rail, shared between the block and the chip. The floorplan takes half of it,
18 mV, for the block's straps in the worst case that the chip feeds each
strap only at its two ends, and leaves the other half to the chip's grid
(*Haarlem-DFE floorplan and clocking*, section Power grid). The sign-off
figures above assume the chip feeds the straps along their whole length.

Open items
----------

Both revisions are signed off. Every check of the sign-off command passed in
r22, 29 on the base revision and 30 on the ECO revision, and the rest had
nothing to judge. Two of the project's own checks, which ``make signoff``
runs beside the sign-off, still fail, and each stands in ``signoff/pending``:

- Clock skew. clk_core's register arrivals spread 0.869 ns at the slow corner
  and 0.424 ns at the fast one in the base revision (0.871 ns and 0.425 ns in
  the ECO revision), against the plan's 150 ps (``make check-clocks``). Three
  attempts have not closed it (run records r16 clock branches, r18 clock tree
  trials and r21 clock trunk trim). The tree builder pads the ungated
  registers 32 to 34 levels down to match its deepest gated branch, and our
  own trunk, trimmed on global routes, spread 0.541 ns once routed in detail.
  The skew is not a sign-off check. The port registers stay within the
  sign-off's window, and setup and hold are met with this tree at every
  corner, so the port timing above holds.
- Setup against the base revision. The specification asks that the ECO lose
  no setup in any mode at any corner. In r22 its worst setup slack in the
  functional mode is 1.5 ps below the base's at the fast corner and 1.2 ps
  below it at the typical corner, on paths with 2.4 ns and 1.6 ns of slack,
  and up to 2 fs below it in scan shift (``make eco-check-setup``). At the
  slow corner it is 3 fs better, and the total negative slack is 0 in both
  revisions. On the worst fast path, from dec_ready to dec_soft[27], the data
  cells are the same in both revisions. Its input delay hangs on the register
  nearest clk_core's mean arrival. After the ECO, which routed 26 clock
  nets again, that mean lies 0.08 ps later at the fast corner, and the
  nearest register is now one that is clocked 0.8 ps later, so the data
  arrives 0.8 ps later. The capture clock arrives 0.8 ps earlier (run record
  r22). Keeping the ECO's
  sizing and placement off the clock sinks is the fix, and it has not been
  made.

Some checks hold only in part:

- The comparison of the final netlist with the RTL is not a full proof in
  either revision. 1,070 of 39,199 compare points rest on 64 random runs of
  20,000 cycles, and the comparison holds scan_en and scan_mode at 0. Only
  the scan shift simulation above exercises the shift paths.
- DRC and LVS treat the SRAMs as black boxes (the kit's layouts are not
  checked inside), and DRC did not check density.
- r22's release sign-offs ran 590 of the kit's DRC rules and left out its
  extra rules, as the sign-off does for a release of over 10,000 cells. r22's
  sign-offs ran all 862 rules on the same GDS of each revision, with no
  violation.
- Release 1.0's hand-off views have no typical corner and no shift models.
  ``make handoff`` writes both now, but no run of record has yet made and
  read them back (section Views).
- r22's ``design.json`` declared a claimed 144 cycles a symbol, the figure
  for three lanes, which the sign-off noted and did not judge. It declares
  212 since run r24. The block has two lanes, and r22's 205.72 cycles a
  symbol meet the locked goal of 212.

Rebuilding
----------

Both revisions build from a checkout with the installed tools, the base in
``build/haarlem_dfe/base`` and the ECO revision in ``build/haarlem_dfe/eco``.
A stage is built again when the content of its inputs or settings changes.
The thread counts are pinned (8 up to placement, 12 after it, 8 for the ECO),
because the results depend on them. With them r22 rebuilt r18's placed
netlist exactly (run record r22).

======================== =============================================================
target                   what it does
======================== =============================================================
``make final``           base revision from synthesis to the routed database, GDS and
                         views (r22: 1 h 57 min)
``make eco``             ``make final`` for the base, then the ECO revision from its
                         final database, with its own final stage, GDS and views
                         (r22: 41 min for the ECO's stages)
``make signoff-run``     ``signoff run signoff/haarlem_dfe.toml`` on the base
                         revision, both modes, three corners (r22: 1 h 17 min)
``make eco-signoff-run`` the ECO revision's stages, then ``signoff run
                         signoff/haarlem_dfe_eco.toml`` (r22: 1 h 8 min for the
                         sign-off)
``make signoff``         both revisions from an empty build folder: ``make final``, then
                         the base's sign-off, the project's own checks and the ECO
                         revision with its sign-off side by side, then the ECO's own
                         checks, with the figures recorded in ``runs/signoff.csv``
                         (r22: 3 h 52 min)
``make release``         on the build of a recorded ``make signoff``, both sign-offs
                         again with the release bars (``--release``) into
                         ``build/release``, then ``make handoff`` with those verdicts
                         and ``make handoff-check`` (r22's release run: 27 and 26 min
                         for the sign-offs, 5 min a revision for the views and 5 min
                         for their check)
``make handoff``         the hand-off views of both revisions into ``build/handoff``
``make handoff-check``   reads the hand-off views back and compares them with the
                         block
======================== =============================================================

``make signoff`` ends with status 2 on r22's build, because the two own
checks in the section Open items fail, although both sign-offs pass.
``make release`` builds nothing, so a missing database fails it. Both targets
need the machine to themselves. r22 ran alone, and its largest process took
11.4 GB. In r18 a trial run beside ``make signoff`` took the memory that the
ECO's sign-off needed, the kernel stopped that sign-off, and it had to be run
again (run record r18). In r22's release run the ECO's release sign-off was
killed beside the base's, so it was run again alone (``make
release-signoff-eco``), and the views and their check were then made with
``make handoff`` for each revision and ``make handoff-check``.

Views
-----

``make final`` and ``make eco`` write the routed database (``6_final.odb``),
the netlist (``6_final.v``), the DEF (``6_final.def``), a SPEF for each of
the slow, typical and fast corners and the GDS (``6_final.gds``) into each
revision's build folder. The flow's stages time the slow and fast corners
only. The typical SPEF is extracted last in the final stage, after the
database and the other two SPEFs are written, and only the hand-off reads
it. A build whose final stage is older than the typical SPEF (r22 and r24
among them) needs ``make final`` again before ``make handoff``. ``flow/views.tcl`` also writes a Liberty model and a LEF
abstract there, but those are working files. On r18 the Liberty left out the
block's timing derates (its arcs were up to 376 ps optimistic for the top)
and the LEF blocked the notch and TopMetal2, and r22's flow abstract is the
same file as r18's. The views for the chip are the ones that ``make
handoff`` writes (run record r18 hand-off views).

``make handoff`` gathers the views of each revision in ``build/handoff/base``
and ``build/handoff/eco``. CORNER stands for ``slow`` (1.08 V, 125 C),
``typ`` (1.20 V, 25 C) or ``fast`` (1.32 V, -40 C):

====================================== =====================================
file                                   view
====================================== =====================================
``haarlem_dfe.gds``                    layout
``haarlem_dfe.lef``                    abstract
``haarlem_dfe.v``                      netlist
``haarlem_dfe_CORNER.spef``            parasitics
``haarlem_dfe_CORNER.lib``             functional mode, late (setup)
``haarlem_dfe_CORNER_early.lib``       functional mode, early (hold)
``haarlem_dfe_shift_CORNER.lib``       scan shift, late (setup)
``haarlem_dfe_shift_CORNER_early.lib`` scan shift, early (hold)
``haarlem_dfe_func.sdc``               constraints, functional mode
``haarlem_dfe_shift.sdc``              constraints, scan shift
``MANIFEST.json``                      manifest
====================================== =====================================

The manifest names the revision, the commit of the checkout that wrote it
(``git_commit``, with ``git_clean`` false for a checkout with local changes),
the sha256 of the final database, and the sign-off verdict read from the
revision's ``report.json``, which is ``none`` when there is no report.
``judged_this_database`` is true only when that report judged the same
database and GDS. The ``files`` list gives each file's name, view, corner,
mode, size in bytes and sha256, and a folder that lacks one of the files
above gets no manifest. For release 1.0, ``make release`` writes them with
the verdicts of its own sign-offs.

The slow SPEF has the coupling and ground capacitance of the extraction
raised by 12% and the fast one lowered by 12%. The typical one keeps the
nominal values, as sign-off's typical corner does. The Liberty models take
the cell timing from the kit's libraries at every corner, as the flow does.
Sign-off reads the flow platform's copies of the standard-cell libraries,
which are an older revision with other delay tables, so the models and
sign-off's timing reports do not give the same figures at any corner.

The late Liberty model is for setup, and the early one (``*_early.lib``) is
read with ``read_liberty -min`` for hold. Their arcs already include the
block's timing derates, so the top level must not derate the block's
instance again. Each model is written in a session that loads one corner and
one mode only, because with several corners loaded a fast model takes the
slow corner's clock to output delays and would hide hold misses at the top
level. The shift models are written with scan_en and scan_mode held at 1
and both clocks at 40 ns, and time scan_in and scan_out of chains 0 to 15
against clk_core and those of chain 16 against clk_reg. The other data ports keep the arcs that
the shift constraints leave them. scan_en and scan_mode have no arcs in any
model, so the chip must hold them static in each mode, as the section Scan
says. The LEF's obstructions follow the L and leave TopMetal2 free.

``make handoff-check`` reads the views back as the chip team will and compares
them with the block. Each Liberty model is read in a top level that holds one
instance of the block, and its clock insertion, port checks and clock to
output delays are compared with the block's own timing in the same mode at
the same corner, with a tolerance of 3 ps. That makes twelve comparisons, one
for each revision, mode and corner. The LEF's pins and obstructions are
compared with the GDS in KLayout. ``make handoff-check-negative`` must fail
on a LEF pin moved by 5 um and on one setup arc scaled by 1.5 in the slow
models (smp_valid in the functional one, scan_in[3] in the shift one).

In r22's release run both sign-offs passed again with the release bars, the
base revision with 30 checks and the ECO revision with 31, and every figure
they recorded in r22 was measured again within its tolerance. Both manifests
give the verdict PASS with ``judged_this_database`` true, and name commit
6464543 with a clean checkout. ``make handoff-check`` then passed on both
revisions. Its models were then the functional ones at the slow and fast
corners, and each of the 964 timing figures of each revision and corner
agreed with the block's own timing within 0.17 ps:

=============================== ===== ====== ====== ====== ======
figure                          count base   base   ECO    ECO
                                      slow   fast   slow   fast
=============================== ===== ====== ====== ====== ======
clock insertion, early and late 8     0.00   0.00   0.00   0.00
input setup                     282   0.01   0.01   0.01   0.01
input hold                      314   0.01   0.01   0.01   0.01
clock to output, late and early 360   0.17   0.04   0.17   0.05
=============================== ===== ====== ====== ====== ======

The table gives the largest difference of either sign, in ps, between the
model read back and the block. The clock-to-output figures differ most
because OpenSTA interpolates the delay table at the output pin's own load.
The clock insertion that the models state, from the earliest to the latest
clock pin with the block's derates, is 3.063 to 4.314 ns for clk_core
(rising edge, slow corner) and 1.270 to 1.861 ns at the fast corner, and
0.865 to 1.072 ns for clk_reg at the slow corner, in the base revision. The
ECO revision's figures lie within 3 ps of these.

In both revisions the GDS's top cell is haarlem_dfe with a bounding box of
2796.96 by 1757.7 um, and its outline is the L with the notch's inner corner
at (1824.96, 975.24). All 327 rectangles of the 255 LEF pins match pin
shapes of the GDS on the same layers and places. Every shape drawn on Metal1
to TopMetal1 lies under an obstruction or pin of the LEF, no obstruction lies
outside the L, and the LEF has nothing on TopMetal2. The obstructions on
GatPoly and on the LOCKED and OVERLAP layers are not compared with the GDS.

=========== ================== ==================
layer       base, drawn um2    ECO, drawn um2
=========== ================== ==================
Metal1      1,189,095          1,190,590
Metal2      529,444            530,485
Metal3      711,424            713,372
Metal4      473,358            473,149
Metal5      309,043            307,405
TopMetal1   473,090            473,090
=========== ================== ==================

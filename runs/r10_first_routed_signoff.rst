r10: first routed database of the current design and its sign-off run
=====================================================================

The r07 placement went through the clock tree (``flow/cts.tcl`` with the
tree builder), routing and the final views at 6 threads, and ``signoff run``
then judged the result in groups, each with its own output folder
(``-D variant=r10``). The build folder ``build/haarlem_dfe/r10`` holds the
route stage's database as its final input, so no timing repair ran after
routing.

Fixes found on the way
----------------------

- The route and final stages read the constraints with ideal clocks, because
  only the clock tree stage set ``::clock_tree_built``. That was the cause of
  the hold of -0.74 ns in r09: an SRAM's 0.98 ns hold time against an ideal
  clock. ``load_stage`` now propagates the clocks from stage 4 on.
- ``repair_timing -setup`` after the tree left a chain of 34 ``rebuffer``
  cells (3.9 ns) on the worst filter path. The chains are removed and the
  repair run again: setup after the tree went from -0.728 to -0.051 ns (TNS
  -8.15 to -0.18 ns), hold +0.026 ns slow and +0.049 ns fast.
- Slew and capacitance repair and hold repair now run at global route, with
  propagated clocks. At global route, before repair::

     setup clk_core  -0.805 ns (TNS -204.3)   hold -0.528 slow, -0.428 fast

  and after it hold was -0.205 ns slow and -0.138 ns fast.

Route stage figures
-------------------

Global route without overflow, 1,930 antenna cells beside the SRAM pins,
detailed route 66 minutes with one marker left, then three antenna rounds
(69, 2 and 1 violations, 0 at the end). The whole stage took 3 hours 50
minutes, of which pin access 11 minutes and each antenna round 8 to 30
minutes. Extracted timing from ``flow/final.tcl`` (capacitance x1.12 slow,
x0.88 fast)::

   slow  clk_core setup -0.425 ns (TNS -16.7), hold -0.163 ns
   fast  clk_core hold -0.295 ns (TNS -17.7)

Sign-off
--------

=========== ======== =====================================================
check       verdict  figures and items
=========== ======== =====================================================
lock        PASS
design      PASS
bench       PASS     14 items
coverage    PASS
mutants     PASS
goals       open     bench_cycles_per_symbol 205.72 (pending row)
gatesim     PASS     20 items
size        PASS     88,431 synthesized cells
equiv       PASS
rtl         FAIL     257 random-run differences, see below
structure   PASS
crossings   PASS     8 items, after the crossing entries were written
placement   PASS     utilization 50.6%
macros      PASS
grid        PASS
routing     FAIL     1 Metal2 spacing marker (clock net beside bank 3)
antenna     PASS
power       PASS     119.7 mW (clock 34.9 mW)
ir          PASS     1.19% (14.3 mV)
corners     PASS
parasitics  PASS
slack       FAIL     setup -0.155 ns (36 endpoints), hold -0.099 slow,
                     -0.220 ns fast (94 endpoints)
clocks      FAIL     clock-pin slew 293 ps at typical (18 pins over 150)
electrical  FAIL     slew, SRAM output load, clock root fanout 32
sdc         PASS
constrained PASS
exceptions  PASS
lvs         FAIL     11 of 12 items: 4 wires touch the inner Metal1 of
                     256x48 SRAMs at their edge
drc         started  verdict not in this record
=========== ======== =====================================================

Sign-off's figures: clock latency 3.98 ns, clock skew 0.886 ns, port skew
0.392 ns, wire length 5.76 m.

The ``rtl`` check fails in its random runs only. The registers item passes
once ``u_gain.lead`` and ``u_gain.seed`` are listed as moved by synthesis
(Yosys extracts ``lead`` as a state register and re-encodes it, and ties
``seed[15]``, which every reciprocal table entry sets). The remaining 257
differences start at the lane multipliers' operand registers: the check's
reading of the RTL merges the operand registers of multipliers that share an
input, while the hierarchical synthesis keeps both copies, and the unpaired
copy starts from another random value. Unit checks found the logic equal
(all 2^20 operand values of the failing partial product in Icarus, and a
Yosys equivalence proof of the partial products), and a trial synthesis
flattened before mapping with a plain encoding for ``lead`` passed the check
(7 of 7 items). That synthesis change waits for the next full run.

What the misses come from
-------------------------

- Clock slew and the sample-ingress slews: the tree builder drives the
  ingress register clusters from leaf buffers up to 700 um away (r08). The
  own clock structure ``CLOCK_STRUCTURE=trunk`` puts a buffer at each
  cluster's centroid; after the tree it reached a register spread of 0.31 ns
  (against 0.87 ns), insertion 2.7 ns, setup -0.145 ns and hold +0.033 ns
  slow, +0.048 ns fast, but it has not been routed.
- Fanout 32 on the clock roots of clk_reg and the handshake's gated clock:
  not yet looked into.
- Setup and hold after routing: a repair stage on the routed database
  (``flow/repair.tcl``, ``ROUTE_REPAIR=1``) repaired hold to +0.060 ns and
  setup to +0.001 ns with extracted parasitics on a copy of this database,
  with 117 SRAM-input delay cells, 498 hold buffers and 94 resized cells.
  Its detailed route then stopped on non-orthogonal wires of nets whose
  cells had been resized (DRT-1010); the script now also rips up those
  nets, and has not been run since.

LVS found four faults at the lower edge of the 256x48 history-bank SRAMs,
one per SRAM. Read from the GDS afterwards: these four SRAMs stand with their
lower edge on a row boundary, and ``cut_rows`` in the floorplan has no
vertical halo, so the row below keeps its full width. Its Metal1 rail (0.44 um
wide, centred on the boundary) and the rails of the cells in it reach 0.22 um
into the SRAM, whose own Metal1 runs along its lower edge from 1.45 um in.

DRC, added later from a second run of the ``drc`` check on the same GDS
(``--only drc``, 6,089 s, output folder ``build/signoff/r10_drc2``): 3 of 10
rule items pass. The failing rules are NW.b1 (2), NW.d (1,278), pSD.c (217),
pSD.d (216), pSD.f (216) and pSD.g (201), all along the lower edges of the
256x48 SRAMs, where the same row's cells meet the SRAM's own wells and
implants, and TV1.b (6 TopVia1 spacing markers) at (2410.41, 106.09) um, the
west edge of the profile SRAM, which is not yet explained. Density was not
checked. The row fault needs a new floorplan: ``ROW_CUT_HALO_Y`` cuts such
rows, and cutting them on the routed block instead moved 810 cells into the
pin channels and overflowed global routing (run r11, first try).

Not done: the project's own checks on the routed
netlist (scan shift, clock report, hold share), the views' check against
the top level.

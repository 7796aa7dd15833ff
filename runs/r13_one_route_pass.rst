r13: a new run from synthesis with the fixes ahead of routing
=============================================================

r13 is the block's base build (``build/haarlem_dfe/base``, ``make final``)
from commit 89e758f on, on a new machine with an empty build folder. It
differs from r10 to r12 in four ways:

- the defaults now flatten the helper modules in synthesis
  (``SYNTH_FLATTEN_HELPERS=1``) and cut the rows beside the SRAMs with a
  vertical halo of 1.0 um (``ROW_CUT_HALO_Y``), both tried on r12;
- the port buffers, the clock fanout split, the leaf clock buffers, buffers at
  SRAM pins on long nets and the delay cells at SRAM inputs are made in the
  clock-tree stage, ahead of its timing repair, rather than on the routed
  block (r11);
- detailed routing stops after 30 iterations (``DRT_END_ITER``);
- the backend stages run at 12 threads (6 up to r12).

Stages
------

===================== ========== =================================================
stage                 time       result
===================== ========== =================================================
synthesis             2 min      85,598 cells, 1.429 mm2
floorplan, placement  10 min     498 rows after the SRAM row cut (461 before)
clock tree            7 min      setup -0.004 ns, hold +0.021 ns slow, +0.029 fast
route                 40 min     no overflow, 0 markers, 0 antenna violations
===================== ========== =================================================

The first clock-tree run stopped with ``EST-0104 inconsistent parasitics
state`` at the first port buffer. The stage now writes a checkpoint of the
tree (``4_cts_tree.odb``), buffers the input ports before the output ports
(whose edits are made in odb) and estimates again after them. Its edits then
reported 224 port buffers, 6 clock buffers for fanout (two roots that drove
16 and 32 loads), 84 leaf clock buffers on 27 nets, 265 buffers at SRAM pins
and 778 delay cells at SRAM inputs.

Global routing: Metal2 57.9% and Metal3 51.7% used, no overflow. Timing at
global route (flow mode, with scan enable free) was setup -0.906 ns and hold
-0.500 ns slow, -0.329 ns fast; hold repair there added 173 buffers. The
detailed router went from 27,185 violations to none in six iterations (about
15 minutes), and two antenna rounds left none. r10's route stage took
3 hours 50 minutes at 6 threads and ended with one marker.

The route stage alone (r13a)
----------------------------

A copy of the route stage's database was finished without the repair after
routing (``build/haarlem_dfe/r13a``, ``flow/final.tcl`` with
``FINAL_STAGE=5_route``) and judged by ``signoff run --only timing``
(``-D variant=r13a``)::

    fail setup/func/slow_1p08V_125C: -0.065191 ns, g_bank[1].u_hist.u_macro/A_DOUT[30]
         to g_bank[1].ram_read_data[30]$_DFF_P_/D; 4 of 24904 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.003321 ns, 1 of 24801 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.00263 ns, 2 of 24801 endpoints miss
    fail slew/func/typ_1p20V_25C: 206.18 ps (at most 150), u_ingress.write_data[162]$_DFF_P_/CLK; 6 of 12240 pins over
    fail slew/func/slow_1p08V_125C: 49 pins over; worst u_correlator.term_i[9]$_DFF_P_/D 1.545 ns

The kit's own DRC tables for TopVia1, NWell and pSD (``run_drc.py --table``,
read as a diagnosis, not as sign-off) found nothing on its GDS, so the row
cut has removed the r10 well and implant markers, and the six TopVia1
markers of r10 did not come back.

The repair after routing, first try
-----------------------------------

The repair stage read the extracted SPEF alone, as on r11. Its own reckoning
was setup 0.000 ns and hold +0.060 ns, and the extraction after its routing
gave setup -0.525 ns (flow mode). The worst path runs from ``smp_valid``
through ``fanout68028``, a buf_1 that repair_design added, which drove
0.213 pF with a 1.333 ns slew into the odd sample clock gate. A net that the
repair makes has no parasitics in the SPEF, so the resizer sized the buffer
for an empty net.

The fix reads the SPEF over a placement estimate (``estimate_parasitics
-placement``, then ``read_spef``). Nets from the SPEF keep their extracted
values, and a net that the repair makes or changes is estimated from its
pins. On the same database, a test script saw repair_design choose a buf_2
for that net, estimated at 0.178 pF with a 0.565 ns slew, and the path met
by 0.154 ns. Setup is also repaired by sizing alone after routing, since a
resized cell keeps its extracted nets. The estimate needs to be made again
after the filler removal and the global route that the repair starts with,
or insert_buffer stops with EST-0104 (second try).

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

Repair after routing, second try, and the final database
--------------------------------------------------------

With the estimate under the SPEF, the repair stage added 113 port buffers
(in front of hold cells that the route stage had put at input ports), 9 leaf
clock buffers and 93 delay cells at SRAM inputs, and changed 967 nets. Its
own reckoning was setup -0.004 ns and hold +0.072 ns slow, +0.060 ns fast.
The incremental route converged (3,349 violations to none) and two antenna
rounds ended clean. The final stage's extraction (flow mode)::

    setup -0.219 ns (TNS -5.086), hold +0.081 ns slow, +0.016 ns fast

The worst setup path in flow mode runs through the filter's stage 1 to
stage 2 logic, 6.8 ns of cells, with the capture clock 0.456 ns earlier
than the launch clock.

Sign-off of r13
---------------

``signoff run signoff/haarlem_dfe.toml -j 4 --record`` on the final database
and GDS, every check, both modes, at the slow, typical and fast corners
(``build/signoff/haarlem_dfe``, about 72 minutes). 23 checks pass, among them
bench, gatesim, coverage (98.9% lines, 98.2% branches), mutants, equiv,
crossings, lvs (12 of 12), clocks (clock-pin slew 104 ps, port skew 0.477 ns
against 0.5), ir (0.12% VDD, 0.18% VSS), power (116.5 mW) and antenna. The
misses::

    OPEN  slack  setup/func/slow_1p08V_125C: -0.38347 ns, smp_valid to u_ingress.u_odd_gate.u_cell/GATE;
                 9 of 24904 endpoints miss, by 0.8353 ns in all
    OPEN  rtl    registers: 1456 of 12318 registers' next states differ from the RTL:
                 g_bank[1].u_bank.read_pending, g_bank[2].u_bank.read_pending, ...
                 macros: 35 of 1642 macro inputs differ from the RTL
    OPEN  drc    rule/NW.b1: 4 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net)
                 is 1.8 um' at (1227.00, 1633.04), (2203.80, 793.88), (2203.80, 612.44) and 1 more
    OPEN  goals  bench_cycles_per_symbol: 205.72 (at most 144)

Hold passes at both corners in both modes (worst +0.062 ns), and so do
recovery and removal. The worst path of each kind in func mode, from the
slack check's items:

======= ======== ========== ====================================================================
corner  check    slack, ns  path
======= ======== ========== ====================================================================
slow    setup    -0.383     smp_valid to u_ingress.u_odd_gate.u_cell/GATE
slow    hold     +0.141     u_gain.pi_chain[403] to g_lane[1].u_lane.u_mult_ii.top_product[14]/SCD
slow    recovery +1.951     u_core_reset.stage2 to u_correlator.delay[0]/RESET_B
typical setup    +1.414     dec_ready to u_sequencer.dec_soft[5]/D
fast    setup    +2.269     dec_ready to u_sequencer.dec_soft[5]/D
fast    hold     +0.062     u_ingress.write_data[130] to u_ingress.write_data[119]/SCD
fast    removal  +0.353     u_reg_reset.stage2 to u_reg_file.send_data[30]/RESET_B
======= ======== ========== ====================================================================

In shift mode the worst hold is the same fast-corner scan path (+0.062 ns)
and setup has over 4 ns to spare. The electrical and routing checks passed every item
and failed only on their pending rows from r11, which were then removed and
the two checks run again (``--only electrical,routing``).

The setup miss is the path that the first repair broke, now through a buf_1
(``place52766``, 153 fF, 0.96 ns slew) and a buf_2 of the repair
(``fanout68029``, 208 fF). The repair estimated both nets from placement at
about 0.8 of their extracted capacitance, so its own reckoning of -0.004 ns
was 0.38 ns short. The ``rtl`` miss is new with the flattened synthesis: the
three history banks' ``read_pending`` and ``hist_rd_valid`` registers are
merged in the netlist (266 RTL registers without a partner), and the check's
random runs start the RTL copies from other values. The NW.b1 markers sit
at the lower-left corner of each 256x48 SRAM, 0.36 um west of it: the row
cut's horizontal halo is 0.96 um, and the rule wants 1.8 um of PWell
between NWells of different nets. The r10 well, implant and TopVia1
markers (about 2,100) are gone.

Own checks (``make signoff-scripts``): four-state, floorplan (on the placed
database), the scan shift simulation through all 17 chains (13,345 bits,
no mismatch) and the hold-buffer share (3.38% of the cell area, 4,067
cells) pass. The clock report fails: clk_core's register arrivals spread
0.894 ns at the slow corner against the plan's 0.150 ns. The floorplan
check run by hand on the final database finds the SRAM pin channels 85 to
95% full, and its chain trace stops at hold buffers inside the chains; it
is meant for the placed database.

ECO revision on r13: eco1 and eco2
----------------------------------

``make eco`` runs ``eco/eco.tcl`` on r13's final database and its SPEFs,
with the ECO constraints (60 ps of hold uncertainty, 0.8 ns transition), 8
threads. At its start, in flow mode, setup read -0.219 ns and hold -0.004 ns
at the fast corner.

eco1 read the SPEF over a placement estimate, as the block's repair does. It
added 228 buffers at SRAM pins, 124 buffers and 92 resized cells for slew,
12 hold buffers and 19 upsized cells for setup (364 cells added, 108
resized, 1,082 nets rerouted), and routed clean with no antenna violation
in 34 minutes. Its extraction gave setup -0.312 ns and hold -0.022 ns fast
(flow mode). Sign-off (``signoff run signoff/haarlem_dfe_eco.toml``)::

    PASS  frozen      6 of 6 items passed
    FAIL  electrical  slew/func/slow_1p08V_125C: 24 pins over; worst
                      clkbuf_0_g_lane[1].u_lane.g_v[10].g_bank.u_bank_gate.clk/A 1.047 ns (at most 0.8),
                      clkbuf_regs_1_clk_core/A 1.043 ns (at most 0.8)
    FAIL  slack       setup/func/slow_1p08V_125C: -0.56486 ns (at least 0), smp_valid to
                      u_ingress.u_odd_gate.u_cell/GATE; 10 of 24904 endpoints miss
    FAIL  clocks      port_skew/func/slow_1p08V_125C/clk_core: 0.51266 ns (at most 0.5)

The whole run passed 24 checks, among them lvs, routing, hold, the cells_added
goal and the function checks. rtl, drc (the block's four NW.b1 markers) and
the lane-count goal miss as on the block, and the record check found no row
for the ECO in ``runs/signoff.csv``.

The slew misses are on clock nets behind the clock gates: the gate
(``sg13g2_slgcp_1``, the only size) drives a long wire to the first buffer of
its tree, 1.05 ns at the slow corner, which the block's 1.2 ns limit allows
and the ECO's 0.8 ns does not. The clock tree is frozen, so the ECO cannot
mend them; the block's tree must be built with the ECO's limit in view.
The setup path is the block's, made worse by a third buffer that the slew
repair added, again on nets estimated at about 0.8 of their extracted
capacitance.

eco2 raises the placement estimate's wire capacitance by a quarter at the
slow corner (and takes 0.88 of it at the fast one), from the two nets
measured above. It added 485 cells and resized 689 (586 upsized by the
setup repair), with 2,716 nets rerouted. Its extraction gave setup
-0.151 ns (TNS -0.365) and hold -0.007 ns fast in flow mode, against the
block's -0.219 ns and eco1's -0.312 ns.

eco2's sign-off (``signoff run signoff/haarlem_dfe_eco.toml -D variant=eco2
-j 6``)::

    PASS  frozen      6 of 6 items passed
    FAIL  electrical  slew/func/slow_1p08V_125C: 14 pins over; worst
                      clkbuf_0_g_lane[1].u_lane.g_v[10].g_bank.u_bank_gate.clk/A 1.016 ns (at most 0.8)
    FAIL  slack       setup/func/slow_1p08V_125C: -0.40118 ns (at least 0), smp_valid to
                      u_ingress.u_odd_gate.u_cell/GATE; 6 of 24904 endpoints miss, by 0.6374 ns in all
    FAIL  clocks      port_skew/func/slow_1p08V_125C/clk_core: 0.50255 ns (at most 0.5)

The run was stopped after 23 checks (about 12 minutes) by the machine's
out-of-memory killer, which ended the sign-off process (10 GB) while two
sign-off runs, a flow run and a CI trial ran side by side. Its remaining
checks were not finished: lvs, ir and macros were run again on their own
(``--only lvs,ir,macros``, below), and gatesim, rtl, mutants and drc have
not been run on eco2. eco1's whole run gives those four for the first ECO
(gatesim and mutants pass, rtl and drc miss as on the block). The separate
run passed lvs (12 of 12), ir and macros on eco2.

Hold passes at both corners in both modes with the ECO's 60 ps. The setup
path is still the block's. In every run of this record the flow counts
that input's delay from a reference arrival of 3.385 ns at the slow corner,
and sign-off from 3.724 ns, so the flow sees about 0.34 ns of slack on input
paths that sign-off does not. That, not the estimate, is why no repair has
mended this path. The SDC picks the register that it counts port delays from
(``at_mean_arrival``) when it is read, and every stage read it before its
parasitics. On r13's final database, a test script that read the SPEFs and
then the SDC again moved the reference to 3.721 ns and this path's slack in
flow mode from -0.120 to -0.454 ns, as sign-off sees it. The stages now read
the constraints again once their parasitics change (``reread_constraints``
in ``flow/setup.tcl``). That change is committed after this run and has not
been run through the flow yet.

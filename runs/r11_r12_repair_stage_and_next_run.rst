r11 and r12: the repair stage on the routed r10 database, and a new run from synthesis
======================================================================================

r11: repair stage on the r10 routed database
--------------------------------------------

``build/haarlem_dfe/r11`` takes r10's stages up to the route stage and runs
``flow/extract.tcl`` and ``flow/repair.tcl`` (``make final VARIANT=r11``, 6
threads), with the repair edits of ``flow/repair_procs.tcl``.

A trial before it (r11a, the repair script of r10's commit) ended in detailed
routing with DRT-1010 (non-orthogonal wires) on 45 nets at SRAM pins and
ports. Read on r10's database: ``extract_parasitics`` rewrites the wires it
reads (``dec_bits[2]`` went from 62 wire elements to 15, the router's short
jogs at off-grid pins becoming single diagonal segments). Extraction now runs
in a session of its own (``flow/extract.tcl``), and the repair session reads
its SPEF files.

First try: the edit ``clear_sram_edge_rows`` cut the four rows that abut the
256x48 SRAMs' lower edges, which moved 810 cells (antenna diodes, delay cells
and clock buffers at the SRAM pins) into the pin channels, with a largest move
of 76 um. Global routing of the 3,140 changed nets then stopped with GRT-0232
(congestion). ``SRAM_EDGE_REACH`` is now 0, so no row is cut on a routed block.

Second try, edits and repair as reported by ``flow/repair.tcl``:

- 228 port buffers; 12 clock buffers splitting the three clock nets that
  drove 32 loads (``clknet_0_clk_reg_regs``, ``clknet_0_u_cdc.request_clk``,
  ``clknet_0_u_cdc.send_clk``); 36 clock buffers beside registers on 11 leaf
  nets whose clock-pin slew was over 0.15 ns at the slow corner;
- slew and capacitance repair: 46 cells resized, 30 buffers;
- 125 delay cells at SRAM inputs and 527 hold buffers; setup repair resized
  103 cells; hold again found no violation;
- the repair's own timing before routing (extracted parasitics for the
  unchanged nets, none for new ones): setup 0.000 ns, hold +0.066 ns slow and
  +0.060 ns fast on clk_core. The SRAM output loads (up to 0.08 pF against
  0.064) and the address slews of bank 2 (up to 0.94 ns at the slow corner
  against 0.60) still show, on nets whose annotated parasitics no longer fit
  their new topology, so these figures wait for the extraction after
  routing;
- 2,444 nets lost their wires; the detailed route of them ended with 1
  violation (6,338 in the first iteration), and 19 antenna violations took a
  first round of repair (72 diodes), whose detailed route ended with 2
  markers.
- With no row to cut, ``clear_sram_edge_rows`` still cut the four followpin
  rails that reach into the SRAMs (the rail test does not depend on the row
  test). The cells of those four rows are joined to the grid only through
  their own rails, from the west, and still reach the SRAM edge.

The antenna round ended with no violation, and the stage saved its database.
Timing from the extraction after routing (the stage's own report, slow
corner setup and hold, fast corner hold, clk_core)::

    setup -0.390 ns (TNS -99.67)   hold -0.049 ns slow, -0.213 ns fast (TNS -0.48)
    max-delay crossings -1.216 ns, asynchronous inputs -0.893 ns (setup)

against r10's own extraction (setup -0.425 ns, TNS -16.7; hold -0.163 ns
slow, -0.295 ns fast). The repair misjudged its own work: it read the
extracted parasitics of the unchanged nets, none for the nets it made (a
wire-load model, EST-0027) and stale ones for nets it changed. One buffer
that the fanout repair added (``fanout65195``) drives a long net with a 1.75
ns slew at the slow corner, and the crossings' maximum delays and the
asynchronous inputs now fail through it. The bank 2 address slews (up to 0.90
ns against 0.60) remain. The repair has to estimate the nets it makes and
changes, for instance from global routing, or be run again on the new
extraction.

Sign-off on r11 (``signoff run -D variant=r11``, groups timing and layout
and the lvs check, each with its own output folder):

- slack: setup -0.208 ns on 14 endpoints (r10: -0.155 ns on 36); hold
  -0.082 ns at the fast corner on one endpoint, ``smp_data[63]`` to an
  ingress register (r10: -0.220 ns on 94); recovery -0.791 ns on 255
  endpoints, new: the core reset runs through ``fanout65195``;
- clocks: pass; clock-pin slew 117 ps at typical (r10: 293 ps), register
  spread 0.949 ns, port skew 0.453 ns, latency 3.96 ns;
- electrical: fanout and port buffers pass; 22 slow-corner slew misses up to
  1.73 ns (the ``fanout65195`` net), SRAM output loads up to 82 fF on 9 pins,
  bank 2 address slews up to 0.537 ns at typical against 0.476 ns;
- lvs: pass, 12 of 13 items (the thirteenth asks to remove the pending row):
  the faults of r10 were the followpin rails, which this repair cut;
- routing: the one Metal2 marker of r10 (``delaynet_83_clk_core`` at bank 3);
- ir: 1.19% on VDD (at a diode in the row under bank 2, whose rail the repair
  cut) and 0.33% on VSS; power 120.3 mW; utilization 50.9%;
- sdc, constrained, exceptions, corners, parasitics, placement, grid, macros,
  antenna and power pass.

ECO trial on r10
----------------

``eco/eco.tcl`` ran once on r10's final database (``make final ECO=1
VARIANT=eco_r10 ECO_BASE=r10``), as a trial of the script, not as the ECO of
a frozen block: 271 buffers at SRAM pins, 1,074 cells added in all and 279
resized, 3,059 nets rerouted. Its detailed route did not converge (1,171
violations after eleven iterations) and was stopped. The buffers at the SRAM
pins go into the same crowded pin channels as the first r11 try.

r12: a new run from synthesis
-----------------------------

``make route VARIANT=r12 SYNTH_FLATTEN_HELPERS=1 ROW_CUT_HALO_Y=1.0`` at the
committed thread counts:

- synthesis flattens the helper modules into their units (the change that
  passed the rtl check's random runs on a trial netlist): 85,598 cells, 1.429
  mm2 (88,431 before);
- the floorplan's row cut has a vertical halo of 1 um, so no row abuts an
  SRAM's lower edge;
- after the clock tree: setup -0.004 ns (TNS -0.004), hold +0.020 ns slow and
  +0.036 ns fast on clk_core;
- at global route, before repair: no overflow (Metal2 57.8%, Metal3 52.0%),
  setup -0.871 ns (TNS -244.6), hold -0.422 ns slow and -0.339 ns fast.

The route stage was still running when this was written.

Next
----

- Route r12 to the end, then its repair stage, final views and a whole
  sign-off run; the crossings, retimed and scan entries follow the flattened
  register names.
- Limit the detailed router's iterations: in r10 and r11 most of the route
  and repair time went into dozens of iterations around one or two markers.
- The rail cut of ``clear_sram_edge_rows`` only with its row.
- The ECO: buffers at SRAM pins need room in the pin channels, or fewer of
  them; then the ECO on the frozen block and its sign-off.

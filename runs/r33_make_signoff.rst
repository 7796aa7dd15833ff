r32, r33 and t34: the first layouts of the four-range arithmetic
================================================================

r32: make signoff at commit 61984e2
-----------------------------------

``make signoff`` in a clean clone at 61984e2, the first commit of the
four-range arithmetic (run record r31). Its placement repair ended at
-0.420 ns on 32 endpoints, all of them lanes' held flags::

    final |  0 |  9 | 15 | 0 | 21 | +0.0% | -0.420 | -9.3 | -11.3 | 32 | g_lane[0].u_lane.held_flags[5]/D

The written diagonal went through the scale's rounding, the range pick and
the 17-bit compare with the hold limit in one cycle. The run was stopped in
the clock-tree stage. Commit 61806ed compares the diagonal from the write
register a cycle later, and a lane ends its pass a cycle later (208 cycles
a symbol). A placement of that commit (trial t33, 6 threads) ended its
repair at +0.033 ns, the worst path in the filter.

r33: make signoff at commit 61806ed
-----------------------------------

``make signoff`` in a clean clone at 61806ed. Placement ended its repair
at +0.033 ns, as t33 did, and the clock-tree stage at +0.001 ns with hold
repaired. The route stage stopped on GRT-0116 after 100 extra iterations
of global routing with three overflowed gcells:

======= ========== ========= ========== ================================
layer   resource   demand    usage      overflow (H / V / total)
======= ========== ========= ========== ================================
Metal2  301,358    161,112   53.46%     0 / 0 / 0
Metal3  615,289    324,880   52.80%     1 / 0 / 1
Metal4  923,420    162,288   17.57%     0 / 0 / 0
Metal5  1,167,389  145,388   12.45%     1 / 0 / 2
======= ========== ========= ========== ================================

The three gcells lie at x 2,217.6 to 2,224.8 um and y 540.0 to 568.8 um,
at the west end of the channel between history banks 3 (top edge at y
545.9) and 2 (bottom edge at y 604.8), on ``corr_rd_data``, bank 2's
``macro_data``, the ingress clocks and port nets. The synthesized netlist
has 4% more cells than r30's. Global routing of r33's clock-tree database
with ``ROUTE_ADJUST_M3=0.40`` in place of 0.45 finished without overflow
(Metal3 51.5%, Metal5 9.8% used), and commit 826bcf1 makes that the
setting.

t34: the later stages on r33's placement
----------------------------------------

``make final ROUTE_ADJUST_M3=0.40`` in r33's clone: the clock-tree stage
again (it hashes the setting), then route, repair, setup fix and final
on r33's placement. It is a trial, not a ``make signoff``.

Global routing finished without overflow, and detailed routing ended with
no violation after its fourth optimization iteration. The flow's timing,
slow corner, clk_core setup (r29, at commit ccaee81, for comparison):

================================================ ================== ==================
point                                            t34                r29
================================================ ================== ==================
placement, after repair                          +0.033 ns          +0.102 ns
clock tree, after repair                         +0.001 ns          +0.001 ns
global route, after hold repair (TNS)            -0.746 ns (-245.6) -0.956 ns (-176.0)
repair stage, routed block's extraction, before  -0.580 ns          -0.391 ns
repair stage, after its setup repair             -0.254 ns          +0.001 ns
fix stage, repaired block's extraction           -0.359 ns          -0.068 ns (r30)
fix stage, after its sizing                      -0.109 ns          +0.074 ns (r30)
================================================ ================== ==================

Before its repair the routed block also missed hold by 0.187 ns at the slow
corner and 0.087 ns at the fast corner, and eleven pins of one net group
(``_092228_`` to ``_092245_``) were over the 1.2 ns transition limit, at
1.47 ns at worst. The setup repair left six endpoints failing, the worst
``u_correlator.term_i[9]``. The setup fix stage then added 81 cells and
resized 159, which left setup at -0.109 ns (TNS -0.408 ns) and hold at
+0.042 ns at the fast corner. It calls no ``repair_design``, so the
transitions stayed over the limit: fourteen pins up to 1.45 ns, on the
``_0922xx_`` group, ``place53852`` and the ``corr_rd_data[189]`` register,
and one fanout of 9 against 8. The trial was stopped in the fix stage's
incremental route. The block does not close with the present flow: the
next layout needs the transition of that net group mended before the fix
stage, and about 0.1 ns more of setup.

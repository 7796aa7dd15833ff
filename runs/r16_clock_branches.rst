r16: where the clock skew comes from
=====================================

The project's clock report reads 0.876 ns of spread over the 11,968
clk_core registers of r16 at the slow corner, against the plan's 150 ps. To
see which part of the tree makes it, ``make report-clock-branches``
(``scripts/clock_branches.tcl``) groups the same arrivals by the clock gate
that drives each register, walking up through buffers and inverters, and
counts the buffer levels on the way. It ran on r16's final database with its
slow-corner SPEF (func mode, 12 minutes on one thread). The largest groups::

    clock gate                                 registers     min    mean     max  spread  levels
    all registers                                  11968   3.516   3.972   4.391   0.876
    (no gate)                                       3781   3.963   4.172   4.360   0.396  32-34
    g_lane[0].u_lane.u_lane_gate.u_cell             1166   3.516   3.658   3.827   0.311   8-10
    g_lane[1].u_lane.u_lane_gate.u_cell             1166   3.667   3.830   3.884   0.218   9-10
    u_gain.u_chain_gate.u_cell                       512   3.897   4.067   4.112   0.214   3-4
    u_gain.u_k_gate.u_cell                           512   3.991   4.120   4.140   0.149   3-4
    u_gain.u_pi_gate.u_cell                          512   4.013   4.160   4.188   0.174   3-4
    u_gain.u_new_gate.u_cell                         384   3.672   3.805   3.824   0.152   3-4
    u_correlator.u_clock_gate.u_cell                 285   4.240   4.378   4.391   0.152   2-3
    u_ingress.u_odd_gate.u_cell                       96   3.953   4.123   4.330   0.378   5-6
    u_ingress.u_even_gate.u_cell                      96   3.897   4.054   4.342   0.445   5-6

The 28 lane bank gates (68 registers each) sit between 3.60 and 3.71 ns of
mean with 12 to 39 ps of spread each; the 16 filter tap gates (36 each)
between 3.84 and 4.12 ns with 21 to 50 ps.

Two effects add up:

- The branches are offset from each other. The lane branches (lane gates
  and bank gates, about 4,300 registers) come 0.35 to 0.55 ns before the
  ungated registers, and the correlator's 0.2 ns after them. The tree
  builder balances a gated branch with the gate taken as a sink, so the
  gate's own delay and any buffer added below it after the tree are not
  balanced out (run record r14 showed the same on r14).
- Inside a branch the spread is still large where the branch is big: 0.396
  ns over the 3,781 ungated registers, which hang 32 to 34 buffer levels
  below the port, and 0.2 to 0.3 ns under each lane gate. The two ingress
  gates, moved up the tree by the clock-tree stage for the port budgets,
  spread 0.38 and 0.45 ns, since their subtrees were built for the old pin
  position.

So bringing the branch means together would still leave about 0.4 ns, and
the 150 ps target needs a tree that is balanced inside its largest
branches too. Nothing of this has been tried in a run yet. The clock report
stays open with its r16 figure (pending row ``clock_report``).

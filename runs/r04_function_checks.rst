r04: bench, coverage and mutants
================================

``signoff run signoff/haarlem_dfe.toml --only lock,design,bench,coverage,mutants
-j 4`` (the CI command) on the two-lane RTL passes all five checks. The bench's
ten runs take about 10 s of processor time, lines and branches are covered at
99.0% and 98.2%, and the mutant bars (26 of 30 over all modules, 14 of 20 in
control logic) are met.

The first mutant run left four survivors. One of them, a stuck bit 5 of the
picked delay of branch 3's first arrival, showed that no case had that arrival
at a delay of 32 or more while the loop ran short of samples. The starve case
now puts it at delay 52 and drains the loop, and the mutant is caught.

The run after the last lane and gain changes reports these survivors::

   survivor 20 (all): rtl/symbol_sequencer.sv:181: u_sequencer.engine_init is never reset
   survivor 21 (all): rtl/rls_lane.sv:200: bit 9 of a constant inverted in 'k_data[32*a_index +: 32]'
   survivor 99 (control): rtl/rls_lane.sv:157: '!second' stuck at 1 ... mat_read_enable
   survivor 102 (control): rtl/symbol_sequencer.sv:452: u_sequencer.push stuck at 0 in 'if (spare_valid) begin'
   survivor 109 (control): rtl/rls_gain.sv:675: u_gain.sum_valid[3] stuck at 1 ... a_sum_next

For 20, 99 and 102 a trace of the design's own logic shows no port-level
difference: the flop that loses its reset is loaded with 0 on the first edge
inside the reset, whose synchronizer holds the core for two edges; the extra
read is of the same address with no write in between; and the queue never
pushes while its second slot is full, because a tracking pass starts only
with at most one decision waiting. These three are reasoned, not proved, and
stay listed. Survivors 21 and 109 are new with the last RTL change and have
not been analysed or answered with a test yet.

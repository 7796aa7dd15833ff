Runs
====

One row a run that decided something. Setup and hold are worst slacks at the
slow corner in ns (func mode, ideal clocks before the clock tree, placement
or global-route parasitics before routing, extracted after it); TNS in ns;
DRC is the detailed router's marker count (the kit's deck has not been run);
area is standard-cell area in mm2.

===== ===================== ========= ========== ======== ========== ====== ======= ======================================
run   stage reached         WNS       TNS        hold     overflow   DRC    area    record
===== ===================== ========= ========== ======== ========== ====== ======= ======================================
r01   synthesis             n/a       n/a        n/a      n/a        n/a    1.23    r01_first_synthesis.rst (lane count)
r02   detailed placement    -5.305    -3275.4    -0.725   not run    n/a    1.53    r02_first_placement.rst
r03   detailed placement    -2.529    -910.3     -0.730   not run    n/a    1.55    r03_pipelined_placement.rst
r04   function checks       n/a       n/a        n/a      n/a        n/a    n/a     r04_function_checks.rst
r05   detailed placement    -3.334    -559.0     -0.724   not run    n/a    1.66    r05_placement_latest_rtl.rst
r06   function checks       n/a       n/a        n/a      n/a        n/a    n/a     r06_mutant_survivors.rst
r07   detailed placement    -0.240    -0.353     -0.723   0          n/a    1.81    r07_placement_timing.rst
r08a  clock tree            -0.726    -5.643     +0.034   n/a        n/a    2.02    r08_clock_tree_global_route.rst
r08b  global route (failed) -1.284    -115.1     -0.191   1 edge     n/a    2.02    r08_clock_tree_global_route.rst
r09   GDS (r05 placement)   -3.508    -887.6     -0.738   0          0      1.85    r09_backend_trial.rst
r10   GDS, sign-off run     -0.155    -1.775     -0.220   0          1      1.99    r10_first_routed_signoff.rst
r11a  repair (DRT-1010)     n/a       n/a        n/a      n/a        n/a    n/a     r11_r12_repair_stage_and_next_run.rst
r11   GDS, repair stage     -0.390    -99.67     -0.213   0          2      n/a     r11_r12_repair_stage_and_next_run.rst
eco   ECO trial on r10      n/a       n/a        n/a      n/a        1171+  n/a     r11_r12_repair_stage_and_next_run.rst
r12   global route          -0.871    -244.6     -0.422   0          n/a    n/a     r11_r12_repair_stage_and_next_run.rst
r13a  GDS, route stage only -0.065    -0.114     -0.003   0          0      n/a     r13_one_route_pass.rst
r13   GDS, sign-off run     -0.383    -0.835     +0.062   0          0      1.96    r13_one_route_pass.rst
eco1  ECO on r13, sign-off  -0.565    -0.878     +0.058   0          0      1.97    r13_one_route_pass.rst
eco2  ECO on r13, sign-off  -0.401    -0.637     met      0          0      n/a     r13_one_route_pass.rst
r14fp rtl check, floorplan  n/a       n/a        n/a      n/a        n/a    n/a     r14_flat_synthesis.rst
r14   GDS, sign-off run     -0.051    -0.365     +0.066   0          0      1.96    r14_flat_synthesis.rst
eco3  ECO on r14, sign-off  -0.049    -0.317     met      0          0      n/a     r14_flat_synthesis.rst
r15   GDS, timing sign-off  +0.007    0          +0.079   0          0      n/a     r14_flat_synthesis.rst
r16   GDS, sign-off (part)  -0.025    -0.025     +0.043   0          0      n/a     r16_clock_ports.rst
eco4  ECO on r16, sign-off  +0.012    0          +0.048   0          0      n/a     r16_clock_ports.rst
r17   make signoff, clean   -0.025    -0.025     +0.043   0          0      1.96    r17_make_signoff.rst
eco5  ECO on r17 (= eco4)   +0.012    0          +0.048   0          0      1.96    r17_make_signoff.rst
r18   make signoff, clean   -0.025    -0.025     +0.043   0          0      1.96    r18_make_signoff.rst
eco6  ECO on r18, sign-off  +0.012    0          +0.048   0          0      1.96    r18_make_signoff.rst
tr18  trunk trial, routed   -0.290    -5.327     met      0          0      1.91    r18_clock_tree_trials.rst
r19   mutant proofs         n/a       n/a        n/a      n/a        n/a    n/a     r19_mutant_survivors.rst
rep2  repair on r18 route   +0.009    0          +0.035   0          0      n/a     r20_setup_repair.rst
tf    trunk trial, CTS      -0.102    -0.264     met      n/a        n/a    2.40    r21_clock_trunk_trim.rst
tf    routed, sign-off part +0.062    0          +0.032   0          0      1.90    r21_clock_trunk_trim.rst
r22   make signoff, clean   +0.015    0          +0.024   0          0      1.96    r22_release.rst
r22e  ECO on r22, sign-off  +0.015    0          +0.062   0          0      1.96    r22_release.rst
t23   ECO trial, held wires n/a       n/a        n/a      n/a        0      1.96    r22_release.rst
r24   make signoff, clean   +0.015    0          +0.024   0          0      1.96    r24_make_signoff.rst
r24x  ECO in r24, sign-off  +0.015    0          +0.062   0          0      1.96    r24_make_signoff.rst
t24   ECO trial (as r24x)   +0.015    0          +0.062   0          0      1.96    r24_make_signoff.rst
t25   ECO trial, nets held  n/a       n/a        n/a      n/a        0      1.96    r24_make_signoff.rst
t26   ECO trial, keep-away  n/a       n/a        n/a      n/a        0      1.96    r24_make_signoff.rst
t27   ECO trial (stopped)   n/a       n/a        n/a      n/a        24034  n/a     r24_make_signoff.rst
r24e  ECO, clock wires held +0.015    0          +0.061   0          1      1.96    r24_make_signoff.rst
r24e2 ECO of record         +0.015    0          +0.061   0          0      1.96    r24_make_signoff.rst
r25   trunk trial, sign-off +0.096    0          +0.023   0          392    1.91    r25_clock_trunk_routed.rst
t30   r25's trim (stopped)  n/a       n/a        n/a      n/a        n/a    n/a     r25_clock_trunk_routed.rst
t31   trim, pads moved      n/a       n/a        n/a      n/a        n/a    n/a     r25_clock_trunk_routed.rst
r26   trunk trial, default  -0.005    -0.009     +0.077   0          0      1.90    r25_clock_trunk_routed.rst
t32   r26's trim (crashed)  n/a       n/a        n/a      n/a        n/a    n/a     r25_clock_trunk_routed.rst
r27   model and bench       n/a       n/a        n/a      n/a        n/a    n/a     r27_rls_arithmetic.rst
r28   make signoff, clean   -0.133    -2.603     +0.048   0          0      1.96    r28_make_signoff.rst
r28e  ECO in r28, sign-off  -0.132    -2.531     +0.058   0          0      1.96    r28_make_signoff.rst
t28   clock tree (stopped)  -0.252    -2.3       n/a      n/a        n/a    n/a     r28_make_signoff.rst
s29   synthesis (4 scripts) n/a       n/a        n/a      n/a        n/a    1.35    r29_make_signoff.rst
r29   make signoff, stopped -0.005    -0.005     n/a      0          0      1.86    r29_make_signoff.rst
r30   fix stage, sign-off   +0.150    0          +0.071   0          0      1.86    r29_make_signoff.rst
r30e  ECO in r30, sign-off  +0.148    0          +0.051   0          0      1.86    r29_make_signoff.rst
r31   model, bench, RTL     n/a       n/a        n/a      n/a        n/a    n/a     r31_rls_arithmetic.rst
s34   synthesis only        +1.05     0          n/a      n/a        n/a    1.38    r31_rls_arithmetic.rst
r32   make signoff, stopped -0.420    -9.3       n/a      n/a        n/a    n/a     r33_make_signoff.rst
t33   placement trial       +0.033    0          n/a      n/a        n/a    n/a     r33_make_signoff.rst
r33   make signoff, stopped +0.001    0          +0.060   3          n/a    n/a     r33_make_signoff.rst
t34   route, repair, fix    -0.109    -0.408     +0.042   0          0      n/a     r33_make_signoff.rst
r35   make signoff, stopped +0.033    0          n/a      n/a        n/a    n/a     r36_make_signoff.rst
t35   repair, fix (065ea46) -0.179    -1.149     +0.032   0          0      n/a     r36_make_signoff.rst
t36   fix (d031354)         -0.212    -0.323     +0.038   0          0      n/a     r36_make_signoff.rst
t37   fix (stopped)         n/a       n/a        n/a      n/a        n/a    n/a     r36_make_signoff.rst
t38   fix, second round     -0.040    -0.087     +0.038   0          0      n/a     r36_make_signoff.rst
t39   second round, d488b43 +0.047    0          +0.029   0          0      n/a     r36_make_signoff.rst
r36   make signoff, clean   -0.071    -0.071     +0.082   0          0      1.90    r36_make_signoff.rst
r36e  ECO in r36 (flow)     -0.177    -0.279     +0.011   0          0      1.90    r36_make_signoff.rst
r37   make signoff, clean   +0.216    0          +0.082   0          0      1.90    r37_make_signoff.rst
r37e  ECO in r37, sign-off  +0.216    0          +0.062   0          0      1.90    r37_make_signoff.rst
===== ===================== ========= ========== ======== ========== ====== ======= ======================================

The r09 hold figure was read with ideal clocks (found in r10). The r10 row
gives sign-off's figures: setup at the slow corner, hold at its worst corner
(fast), DRC as the routing check's markers. The r11 row gives the repair
stage's own extraction; the ECO trial's DRC is the router's count when it
was stopped, not converging; r12 reached global route while this was
written. From r13 on, rows marked sign-off give sign-off's figures (the ECO
rows with the ECO's 60 ps of hold uncertainty); r13a's were read with
``--only timing``, and eco2's run stopped before its figures were written,
so its hold column says only that every hold item passed.
The r16 row gives sign-off's timing figures from a run whose rtl check had
not finished when it was written (its drc check passed); the eco4
row gives its sign-off's timing figures (hold with the ECO's 60 ps of
uncertainty) from a run that had not finished either; its DRC column is the
router's count. The eco4 row's figures are its finished sign-off's (run record
r17). r17 is r16 made again by ``make signoff`` (same netlists and DEF), and
its row gives its sign-off's figures, DRC from r16's drc check on the same
DEF (r17's had not finished when this was written). eco5 is eco4 made again
(same netlist and DEF), and its row repeats eco4's sign-off figures.
r18 is ``make signoff`` run as one command on a new machine; its row gives
its own finished sign-off's figures (drc 3 of 3), equal to r17's. eco6
is the ECO revision built by r18's ECO step; its row gives its own
finished sign-off's figures, equal to eco4's. tr18 is
the own clock trunk routed in a trial build from r18's placement; its setup
and TNS are the repair stage's last report with the flow's own extraction
(which read r18 0.18 ns worse than sign-off), its hold column says only that
the flow's report met hold at both corners, and it had no sign-off run.
rep2 is the repair stage with the new slew margin on a copy of r18's routed
database; its row gives sign-off's slack figures from ``--only
slack,clocks,electrical`` (hold at the fast corner) and the router's count.
tf is the clock-tree stage of trunk trial f with placement parasitics. Its second row gives sign-off's figures from
``--only slack,clocks,electrical`` on its final database.
r22 is ``make signoff`` from a clean clone at commit d3f9972, the release
build: both sign-offs SIGNOFF PASS; its row gives its own sign-off's figures
(hold at the fast corner). r22e is the ECO revision that r22's ECO step
built, with its own sign-off's figures (hold with the ECO's 60 ps of
uncertainty).
t23 is a trial of the ECO on r22's base with the clock wires held in its
routes; it was judged by ``make eco-report`` alone (no sign-off run).
r24 is ``make signoff`` from a clean clone at commit 2484b4f; its block
equals r22's, and its row gives its sign-off's figures. r24x is the ECO
revision that r24's ECO step built, with its own sign-off's figures. t24 to
t27 are ECO trials on r22's block (equal to r24's): t24's row gives
``--only slack,clocks`` figures, t25 and t26 gave the same final DEF as
t24, and t27's DRC column is the router's marker count when it was stopped.
r24e and r24e2 are the ECO made again on r24's block with commits e248d87
and 1dbe814. r24e's row gives its sign-off's timing reports (the run was
stopped in drc) and the short that its routing check found; r24e2's row
gives its own finished sign-off's figures (hold with the ECO's 60 ps of
uncertainty).
r25 is the designed trunk routed on a copy of r24's placement (clock-tree
stage to final stage); its row gives sign-off's figures from ``--only
slack,clocks,electrical,routing,antenna,lvs,power`` (hold at the fast
corner), and its DRC column the rule faults of sign-off's routing check, which
also found 184 open trunk nets. t30 is the trim stage on r25's repaired
block, stopped by the router (DRT-0206 on 114 trunk nets); t31 is the same
with the pads among the registers, stopped once r25's sign-off showed the
opens before any trim.
r26 is r25 made again from the clock-tree stage with the trunk nets on the
default routing rule, with sign-off's figures from the same seven checks;
t32 is the trim stage on r26's repaired block, stopped by signal 11 in its
hold repair.
r27 is the RLS arithmetic changed in the model, the RTL and the bench, with
function checks only. r28 is ``make signoff`` from a clean clone at commit
6282edb, the first layout of that arithmetic; its row gives its sign-off's
figures (hold at the fast corner). r28e is the ECO revision that r28's ECO
step built, with its own sign-off's figures. t28 is the flow at commit
5c7e457 (the v path forwarded) to the clock-tree stage, stopped in its second
setup repair; its row gives the first repair's figures.
s29 is four ABC scripts synthesized side by side at commit 445a3a2; its area
is the kept script's. r29 is ``make signoff`` from a clean clone at commit
ccaee81, stopped in its block's drc check once slack had failed; its row
gives its sign-off's setup figures and the final stage's cell area. r30 is
r29's stages up to the repair with the setup fix stage, the final stage and
the sign-off steps at commit e793a48; its row gives its sign-off's figures
(hold at the fast corner), and r30e the ECO revision that it built, with its
own sign-off's figures.
r31 is the RLS arithmetic changed again in the model, the RTL and the bench
(four matrix ranges, a hold limit of 16 lambda^4 and a load of one step),
with function checks and channel sweeps. s34 is that RTL synthesized at the
present commit's inputs and timed on the netlist alone (no wires, ideal
clocks); its area is yosys's cell area.
r32 is ``make signoff`` from a clean clone at commit 61984e2, stopped in
the clock-tree stage; its row gives the placement repair's figures. t33 is
the placement of commit 61806ed alone. r33 is ``make signoff`` from a clean
clone at 61806ed, stopped by global routing; its row gives the clock-tree
stage's figures and the overflow. t34 is the clock-tree, route and repair
stages again on r33's placement with ``ROUTE_ADJUST_M3=0.40``, and the setup
fix stage up to its incremental route; its row gives the fix stage's
figures after its sizing (the flow's own estimates, hold at the fast
corner), and DRC the detailed router's violations.
r35 is ``make signoff`` from a clean clone at commit 065ea46, stopped in
its clock-tree stage; its synthesized and placed netlists were byte for byte
r33's, and its row gives the placement's figures. t35 is the repair and fix
stages of 065ea46 on r33's routed block (t34's route), t36 the fix stage of
d031354 on t35's repaired block, t37 that stage at 3254587's first form
(stopped), and t38 and t39 a second round of the fix stage on t36's block at
3254587 and d488b43; their rows give the flow's extraction after each
stage's own route (hold at the fast corner; t35's TNS counts its max_delay
path). r36 is ``make signoff`` from a clean clone at d031354; its row gives
its sign-off's figures (hold at the fast corner), and r36e the ECO revision
that it built, with the flow's figures from its final stage, since its own
sign-off was stopped unfinished.
r37 is ``make signoff`` from a clean clone at commit 83f91dc (the flow of
d488b43), both revisions signed off; its row gives its sign-off's figures
(hold at the fast corner), and r37e the ECO revision that it built, with
its own sign-off's figures (hold with the ECO's 60 ps of hold uncertainty).

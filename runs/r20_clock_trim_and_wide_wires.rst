.. =============================================================================
.. r20_clock_trim_and_wide_wires.rst  Clock trim after routing, wide clock nets
.. =============================================================================

================================================================
r20 and r21 Clock trim after routing and wide upper clock nets
================================================================

1 Cause
=======

Run r19 (record r19) left three kinds of miss that release 1.0 did not have, and the one it did:

- core_clk's insertion at SS was 299.5 to 368.5 ps, routed and extracted, against 350. On its routed database
  the wire took 23 to 32 ps of each long stage of the core tree (root buffer to trunk repeater, trunk repeater to
  a top buffer, top buffer to a level-1 node; about 100 um each on M4 and M5, whose resistance the kit gives as
  19 to 20 ohm/um).
- The inter-tree skew missed 40 ps in the macro rows at SS (61.6 ps) and from the divided trees into core_clk in
  the north and south bands at FF (41.6 and 43.6 ps). The tree stage balances on estimated parasitics at SS alone.
  Read against the extraction of the same routed database (`7_2_route.odb`, `8_eco_input.spef`), the estimate
  was within 5 ps on average for the core tree's upper levels, but 11 to 13 ps slow on the divided trees' long
  branches and up to 29 ps off at single clock pins; the divided trees also come earlier against core_clk at
  FF than at SS by an amount that differs from band to band (review case C3).
- Setup at SS missed by 27.6 ps after the ECO stage on a select of 91 loads from
  `u_control_regs.high_word_reg`, which the global route had repaired to 0 ps and the detailed route took to
  -29.7 ps.

2 Fix
=====

Commit d4c346d:

- The trees' nets above the leaf drivers (68 nets: root, trunk, branch repeaters and node outputs down to the
  leaf drivers' inputs) get a non-default rule of twice the width and twice the spacing on every layer
  (specification, section 9.2, step 3).
- The ECO stage trims the crossings' clocks before its repairs, on the routed database with the sign-off
  extraction, at both corners: a clock cell above the earlier pin of the worst pair takes the next slower
  threshold voltage of the same cell, which keeps its footprint, pins and wires (step 9).
- Setup is repaired with margins of 10 ps at the tree stage, 15 ps at the global route and 5 ps in the ECO
  stage (steps 7 to 9).

3 The trim on run r19's routed database
=======================================

The trim was first run alone on run r19's routed database with its extraction (`7_2_route.odb`,
`8_eco_input.spef`), and the clock check read the trimmed database at both corners with the same extraction,
since a threshold-voltage swap changes no wire. In a first trial, with a change at FF taken as 0.7 of that at SS
and only cells that clock at most 48 pins, the trim made 176 swaps and left the macro rows at 45.8 ps at SS, and
the check read FF up to about 5 ps above the trim's prediction. The swaps' real share was then read from the same 1,865 crossing
pairs' 592 moved pins at both corners: 0.35 (median; 0.34 for moves of 6 to 12 ps, 0.40 above 12 ps), which the
setting now holds. With it:

=========== ====================== ====================== ==========================================
Band        core to divided, SS/FF divided to core, SS/FF  r19 before the trim, SS / FF
=========== ====================== ====================== ==========================================
north       28.8 / 22.7            29.9 / 29.9            28.8 / 28.0 and 31.2 / 41.6
west        29.1 / 26.9            25.4 / 26.9            31.1 / 23.9 and 31.5 / 26.9
south       27.3 / 30.5            19.7 / 32.1            24.9 / 38.9 and 36.7 / 43.6
macro rows  38.3 / 5.7             29.2 / 11.3            61.6 / 14.9 and 42.5 / 11.3
=========== ====================== ====================== ==========================================

The trim made 259 swaps in about six minutes and left four pairs over its 30 ps aim, the worst at 38.3 ps
(`u_clock_reset.divided_hold_reg` to `half_reset_reg` in the macro rows, at SS). Every band passes at both
corners; half_clk's skew went from 56.8 to 43.6 ps at SS and quarter_clk's from 38.2 to 56.1 ps. core_clk's
insertion is untouched by the trim (299.5 to 368.5 ps), since it only slows clock pins and never past the core
tree's late end.

4 Run r20: wide wires on every layer
====================================

Run r20 is `make final THREADS=8` of commit d4c346d in a clean clone, started at 03:17 on 2026-12-24 from run
r18's placed database (the stages up to the placement are release 1.0's, unchanged in content, and `make` reran
from the clock tree stage on its content stamps), with an empty HOME.

================ ======= ==================================================================================
Stage            Time    Result, against run r19
================ ======= ==================================================================================
clock tree       453     68 nets on the wide rule; core_clk 268.0 to 318.7 ps at SS, estimated (r19: 311.1 to
                         366.2); half_clk 316.8 to 338.5, quarter_clk 290.6 to 317.6; every band within 40 ps
                         (worst 38.3 ps, north, core_clk to half_clk); setup +10.8 ps after its repair
hold             858     518 SRAM delay cells, then 1,899, 1,123, 0 and 824 hold buffers (r19: 626, 2,284,
                         1,126, 0 and 1,265)
global route     614     0 overflow, 945,252 um (r19: 951,125); setup repair at 119 endpoints under its 15 ps
                         margin; 453 hold buffers (r19: 389)
detailed route   stopped iteration 0 took 22.5 minutes at 36.8 GB (r19: 8.3 minutes at 18.1 GB) and left 26,793
                         violations (r19: 23,029); then 3,431, 2,470, 665, 492, 426, 371, 328, 313, 293, 288,
                         279, 270, 270 and 267 after iteration 14, where run r19 reached 0 after iteration 6.
                         Stopped at 05:31, in iteration 15, at 42.8 GB
================ ======= ==================================================================================

The estimate of the tree stage counted the rule's width (the placement estimate reads the clock nets as M5 wire
of the rule's width), and so the balances were made on the wide wire. The route did not converge: after the
third iteration each further one removed under 15% of what was left. The violations were not read, since the
route writes them only at its end, and the route was stopped to free memory for run r21; a run with the rule on
every layer is not tried again. The nets on the rule reach their pins through M2 to M4 among the standard cells'
own pins, where twice the width and spacing leave little room, so run r21 keeps the rule on M5 to M7, where the
nets' long runs lie (commit a6b6893).

5 Run r21: wide wires on M5 to M7
=================================

Run r21 is `make final THREADS=8` of commit a6b6893 (the rule on M5 to M7 alone) in a clean clone, from run r18's
placed database, started at 05:30 with an empty HOME.

================ ======= ==================================================================================
Stage            Time    Result, against run r19
================ ======= ==================================================================================
clock tree       494     68 nets on the wide rule; the balance report repeats run r19's to the figure (core_clk
                         355.9 to 397.9 ps at SS, late arrival, estimated; 82 branch balance cells on the half
                         tree): the placement estimate does not count the rule on M5 to M7
hold             946     626 SRAM delay cells, then 2,282, 1,126, 0 and 1,265 hold buffers (r19: 626, 2,284, 1,126,
                         0 and 1,265)
global route     687     0 overflow, 953,665 um; setup repair at 124 endpoints under its 15 ps margin; 488 hold
                         buffers (r19: 389)
detailed route   failed  51 violations after iteration 64 (07:56), where run r19 reached 0 after iteration 6;
                         the violations stopped falling after the ninth iteration and the stage stopped, as it does on any
                         violation
================ ======= ==================================================================================

Iteration 0 took about eight minutes at 18.9 GB, as in run r19, so the rule on M5 to M7 costs no memory; the
violations after it (24,530, 2,721, 1,712, 165, 126, 116, 110, 101, 100, 75, 75, 75, 75, 72, 98, 78, 78 and 78 after
iteration 17, and 51 after iteration 64) no longer fell after the ninth iteration, where run r19 reached 0 after its sixth. Its report (`7_2_route_drc.rpt`) gives all 51 as
"Rect Only" on M5, on 10 of the wide nets: the kit's M5 allows rectangles only (LEF58_RECTONLY), and the wide
wire meets its vias and narrower pieces in shapes that are not rectangles. The violations were read only after
commit 9705595 had turned the rule off.

6 Decision and open
===================

Wide upper clock nets are off (commit 9705595, `clock_tree(wide_wires)` 0), and the flow keeps them as a setting.
The trim, the setup margins and the rest of commit d4c346d stay. Run r22 is `make final THREADS=8` of commit
9705595 from run r18's placed database, started at 06:49; it had not ended when this record was written, and its
figures go to a record of their own. By 07:57 its detailed route had ended clean after iteration 6 (22,960, 2,442,
1,566, 31, 2, 2 and 0 violations, 1,820 s). Its routed database, extracted, gave core_clk 306.2 to 372.1 ps at SS
and the bands of run r19 (macro rows 55.9 ps at SS, north 47.4 ps and south 45.5 ps at FF into core_clk, every
other band within 40 ps), and its ECO stage's trim made 325 swaps and left its worst pair at 34.2 ps by its own
reckoning, with 14 pairs over its 30 ps aim; the clock check had not read the trimmed database.

Open:

- core_clk's insertion at SS: without the wide rule the trees are run r19's, whose routed late end was 368.5 ps
  against 350. The rule's gain was seen only in the tree stage's estimate, with the rule on every layer (47.5 ps
  at the late end); it was not measured on a routed database, since neither route converged.
- Why the routes stall with the rule was not found: the router writes its violations only at its end, run r20
  was stopped before that, and run r21's 51 left violations are all "Rect Only" on M5, where the kit allows rectangles
  only; the rule on M6 and M7 alone, or a rule that keeps M5's width, was not tried.
- The trim's FF share (0.35) is the median of one database's moves; the clock check reads both corners on every
  database, so a wrong share shows as a miss there and not as a silent pass.

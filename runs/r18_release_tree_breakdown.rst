.. =============================================================================
.. r18_release_tree_breakdown.rst   Release 1.0's clock trees stage by stage
.. =============================================================================

==================================================
r18 Release 1.0's clock trees, stage by stage
==================================================

1 Run
=====

Run r18 is `make final THREADS=8` from commit 35f4c17, whose flow files are those of release 1.0 (commit
9effd32), with an empty build folder and an empty HOME, started at 20:45 on 2026-12-23. From the clock tree stage
on, the tree-stage trials of run r19 ran beside it, so its stage times are no measure of the flow:

========================= ======= ==========
Stage                      r18     r17
========================= ======= ==========
synthesis                  92      93
floorplan, grid, scan      31      30
global placement           223     179
placement                  171     141
clock tree                 560     475
hold                       1,059   760
global route               574     371
detailed route             4,287   2,758
========================= ======= ==========

Where its reports were compared, they repeat run r17's: the clock balance (734 crossing buffers in the south band),
the hold rounds (3,291 SRAM delay cells, then 3,056, 1,248, 0 and 975 hold buffers, and 198 at global route), the
global route (0 overflow), the detailed route (0 DRC violations) and the ECO's first steps (place9141 split, six
drivers resized, the first route attempt stopped on DRT-1231 at two pins, retry 1). The ECO stage was stopped in
its retry route at 23:52, to free its 42 GB for run r19's detailed route, so run r18 has no final database and no
sign-off. The measurements below read its routed database, `7_2_route.odb`, with the ECO stage's extraction of it
(`8_eco_input.spef`, the sign-off's RC rules). The ECO touches no clock net, and the clock check on this database
gives core_clk 342.5 to 408.9 ps at SS, against 342.3 to 408.8 on run r17's final database.

2 Where the insertion goes
==========================

`make clock_breakdown` (scripts/clock_breakdown.tcl) at SS, extracted, for core_clk's earliest and latest sinks, in
ps:

================================== ================================ ========== ==========
Stage                              Cell                             Earliest   Latest
================================== ================================ ========== ==========
port input buffer                  BUFx6f                           17.0       17.0
root mux                           AO22x2                           24.2       24.2
root buffer                        BUFx16f                          20.4       20.4
repair repeater (wire9945)         BUFx12f                          35.7       35.7
root delay chain, four cells       BUFx4f                                      79.0
builder levels (five, six)         BUFx16f, BUFx12                  152.6      153.8
leaf balance, two cells            BUFx4f                           33.8
leaf buffer                        BUFx12, BUFx8                    23.9       75.7
clock gate                         ICGx4                            34.5
clock pin                                                           0.3        2.9
Total                                                               342.5      408.9
================================== ================================ ========== ==========

The earliest sink sits behind a gate clone on the gated subtree: five builder levels and two leaf balance cells,
which pad it to the late end less the 60 ps window. The latest is an ungated register on the builder's register
subtree, behind the root delay chain that brings that subtree to the gated one and a BUFx8 leaf that takes 75.7 ps.
At FF the same two paths give 232.6 and 289.5 ps, the root delay chain 55.1 ps and the last leaf 59.8 ps. The
divided trees start 77 ps after the core root (divider 53.3 ps, root mux 24.0 ps at SS). Each has its own repair
repeater and root delay chain (three cells on half_clk, five on quarter_clk), and the crossing balance adds up to
six cells in the south band: quarter_clk's latest sink, 400.0 ps, passes six of them (88.7 ps).

The clock check on this database (SS / FF, ps):

=========== ================ ======= ================ =======
Clock       SS               skew    FF               skew
=========== ================ ======= ================ =======
core_clk    342.5 to 408.9   66.4    232.6 to 289.5   56.9
half_clk    347.8 to 402.4   54.6    238.8 to 276.1   37.3
quarter_clk 328.6 to 400.0   71.3    210.4 to 259.2   48.8
=========== ================ ======= ================ =======

The worst inter-tree skew is 30.6 ps at SS (south, core to quarter) and 28.7 ps at FF (south, quarter to core).

3 Estimate and extraction
=========================

The tree stage's estimate (parasitics from placement) and the global route's (from its routes) were read from the
same run's tree-stage database with the same check, against the extracted figure above (core_clk, SS, ps):

============================== ================
Parasitics                     core_clk
============================== ================
placement estimate, tree stage 364.6 to 426.7
global route estimate          377.7 to 448.0
extracted, routed              342.5 to 408.9
============================== ================

Extraction comes 18 to 22 ps below the tree stage's estimate on this tree, and the global route's estimate a
further 13 to 21 ps above it. Runs r08 and r09 had read extraction 20 to 28 ps above the tree stage. Those runs
measured the divided clocks, whose source moved by 33 ps between the stages in run r08, so the two observations
are not of one quantity, and the offset has to be measured again on each tree.

4 Clock gate enables at the crossings
=====================================

The crossings that end on a clock gate's enable are listed apart by the clock check. On this database, extracted,
the enables of 80 core_clk gates launched from half_clk have at least 227.7 ps of setup slack at SS and 82.1 ps of
hold slack at FF, those of 69 core_clk gates launched from quarter_clk 148.7 and 93.6 ps, and those of 4 half_clk
gates launched from core_clk 508.2 and 55.8 ps (`find_timing_paths` by clock pair, endpoints on an ICG).

5 Not run
=========

No final database, GDS, views, sign-off or project checks: the ECO stage was stopped (section 1). The routed
picture and every release figure stay those of run r17.

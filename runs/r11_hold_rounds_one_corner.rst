.. =============================================================================
.. r11_hold_rounds_one_corner.rst   Crossing hold repaired with one corner loaded
.. =============================================================================

===================================================
r11 Crossing hold repaired with one corner loaded
===================================================

1 Run
=====

`make signoff THREADS=8` started on 2026-12-22, after run r10, in a fresh clone of commit 4e552ee with an empty
`build/` and an empty HOME. Against run r10 (commit a8b51e6) it carries the clock-tree fixes of commit fbbe7ce (the
crossing balance leaves the clock gates out on both sides, core window 15 ps, root chain one step short), the
forwarded clocks joined by commit 4e552ee, and the hold rounds that leave the crossings between core_clk and the
divided clocks to rounds with one corner loaded.

The run ended without a verdict. Its detailed route was stopped by the kernel's out-of-memory killer while run
r10's final stage ran beside it; `make signoff` was started again in the same clone and went on from the global
route's database, and that second invocation was lost with the machine it ran on before its detailed route
ended. It is therefore not a run from a clean checkout in one command, and it gave no routed figures.
What it decided is in its hold and global-route stages, below.

======================== ========== ==========================================================================
Stage                    Time (s)   Result
======================== ========== ==========================================================================
synthesis                83
floorplan, grid, scan    30
global placement         216
scan chains, placement   152
clock tree               510        as the tree-stage estimate of commit 4e552ee on run r10's placement
hold repair              2,132      about 20 minutes of it paused by a memory guard while r10 routed
global route             918        no overflow, 969,756 um, 1,318 hold buffers, 63 repair buffers
detailed route           -          stopped by the out-of-memory killer; second invocation lost
======================== ========== ==========================================================================

2 Hold rounds
=============

Delay cells and hold buffers added by each round (flow/hold.tcl), against run r10 on the same design:

=========================== ========= ========= ==============================================================
Round                       r10       r11       Note
=========================== ========= ========= ==============================================================
macro (SRAM inputs, FF)     4,128     3,291     HB1xp67 at the pins, on r11's tree (see below)
func, SS and FF             5,706     3,056     r11 leaves the crossings out (hold -5.9 ps after)
func, FF alone              19        1,249     the crossings, as the fast corner alone sees them
func, SS alone              -         0         hold +13.5 ps before repair
shift, SS and FF            661       975
global route, SS and FF     252       1,318
In all                      10,766    9,889
=========================== ========= ========= ==============================================================

The macro round's count is that of run r12 (commit fbfb2c8), which repeated every other figure of this table
to the cell from the same stages; r11's own log was lost with its machine. The trees of commit fbbe7ce bring the
SRAM clock pins 837 delay cells nearer their registers' hold than r10's.

Leaving the crossings to rounds with one corner loaded saved 1,106 cells in the hold stage (5,280 against 6,386
after the SRAM inputs), but the global route's repair, which loads both corners and repaired the crossings again,
added 1,066 more buffers than in r10. In r10 the two-corner round had already padded the crossings past the
misjudged latency, so the global route found little there; in r11 it met the crossings that the one-corner rounds
had left at a 10 ps margin, and judged them with the slow corner's latency up to the divider at FF, as the hold
round did in r10 (103.3 ps at the half_clk divider's output at FF against 61.1 with FF alone).

Fix, commit fbfb2c8: the global route's repair leaves the crossings' hold out (route(crossings) 0), and the ECO
stage repairs hold at FF and at SS alone with extracted parasitics, where sign-off's view of a crossing is exact.

3 Clock trees
=============

The tree stage's balance and forwarded-clock reports equalled the estimate taken on run r10's placement with the
same scripts (commit 4e552ee), at SS:

================ ================= ========== ==============================
Tree             Insertion (ps)    Skew (ps)  Limit of insertion (ps)
================ ================= ========== ==============================
core_clk         364.6 to 426.7    62.1       350
half_clk         372.7 to 426.1    53.4       420
quarter_clk      349.5 to 423.5    74.0       420
================ ================= ========== ==============================

At FF every tree met its insertion limits (core_clk 246.1 to 303.5 ps). Inter-tree skew at the crossing registers,
estimated, was at most 25.2 ps at SS and 32.4 ps at FF (south band, quarter_clk to core_clk). The forwarded clocks
stood within 16 ps of their ports' registers at both corners (ant_clk +15.9 ps at SS, against -39.9 before commit
4e552ee). Extraction added 20 to 28 ps of insertion in runs r07 and r08, so the insertion limits of core_clk and
half_clk stay missed; section 9.2 of the specification and signoff/pending give the cause.

4 What was not done
===================

No detailed route, ECO, final stage, sign-off command or project check finished on this run.

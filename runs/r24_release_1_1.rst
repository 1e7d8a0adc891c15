.. =============================================================================
.. r24_release_1_1.rst     Runs r23 and r24: the ECO route from the guides, and release 1.1
.. =============================================================================

======================================================================
r24 Release 1.1: clean run of commit bb9a8a9 and the release run
======================================================================

1 Runs
======

Run r24 is `make signoff THREADS=8` from a clean checkout of commit bb9a8a9 with an empty build folder and an
empty HOME, 10:27 to 13:32 on 2026-12-24 (3 h 5 min, sign-off command 1.6d). Commit bb9a8a9 changes the ECO
route alone against commit 55231ab (run r22's record, sections 4 and 5): a touched net keeps its guides from the
global-route stage where they cover each of its pins, and every ECO route releases every signal wire and routes
the block from its guides (`eco(route_all)`).

Run r23 is `make signoff THREADS=8` from a clean checkout of commit 55231ab, started at 08:20. Its stages up to
the ECO route repeated run r22 line for line (the same trim, repairs and stop on DRT-1231). Its first ECO route
retry, with the old route, was stopped, and the checkout was moved to commit bb9a8a9 first, so that its
second retry ran the new route. It ended at 13:21 with the same sign-off figures as run r24, to the last digit.
Run r23 is the first test of the fix; run r24 is the run of record.

Stage times of run r24 (`make` log, s), against release 1.0's run r17:

========================= ======= ==========
Stage                      r24     r17
========================= ======= ==========
clock tree                 419     475
hold                       809     760
global route               527     371
detailed route             1,874   2,758
ECO                        3,262   3,890
final                      502     431
views                      283     222
========================= ======= ==========

Run r23 ran beside run r24 for most of its length, so both ran on about 16 threads of 15 cores.

2 ECO stage
===========

The ECO's trim and repairs are those of run r22 (325 swaps, worst pair 55.9 to 34.2 ps by the trim's own
reckoning; slew, hold at FF in func and shift, setup at SS to +13.9 ps; 350 cells new, resized or moved). The
route (`build/flow/8_eco.rpt`):

::

    3134 nets keep their guides, 418 routed globally again
    every wire released: 88818 more nets
    rerouted 3552 nets, 0 DRC violations, 0 antenna violations
    after     func   ss     setup        12.2          0             0
    after     func   ff     hold          2.7          0            11

The route stopped on no DRT-1231 and converged in eight iterations (13,108, 1,679, 1,173, 20, 2, 1, 1, 0
violations). Setup at SS lost 1.7 ps to the route, against 91.4 ps in run r22; the net of run r22's failing paths,
`net8514`, keeps its guides and its upper layers. The ECO stage took 3,262 s against run r22's 3,675 s with a stop
and a retry.

3 Sign-off
==========

`make signoff` (`build/flow/signoff.log`): SIGNOFF PASS, 27 passed; not applicable: lock (the checkout has no
lock folder beside it), frozen, antenna, rebuilt, levels, faults, record (17 figures written to
`runs/signoff.csv`, committed as dce06e9). Slack with extracted parasitics and propagated clocks (ps):

============ ============ ============ ============
Mode          Corner       Setup WNS    Hold WNS
============ ============ ============ ============
func          SS           +12.2        +16.4
func          TT           +202.5       +14.0
func          FF           +306.6       +2.7
shift         SS           +1,563.9     +32.0
shift         TT           +1,790.4     +17.8
shift         FF           +1,894.9     +2.7
============ ============ ============ ============

TNS 0 in every mode and corner. Slew at most 309.7 ps at SS, 295.0 at TT, 308.6 at FF (320); capacitance at most
16.4 fF (23.0); clock slew at most 28.7 ps at TT (60). Static drop at TT: 1.68% on VDD and 1.51% on VSS at 139.5 mW
(2%), worst at the core tree's upper buffers (`core_clock_node_0_1`, `core_clock_node_0_3`). DRC 0, LVS 7 of 7,
routing 0 shorts and 0 opens, 765,339 um of wire.

4 Project checks
================

::

    PASS  check_final        (SLVT 3,774 of 90,213 standard cells, 4.18%)
    PASS  scan_shift
    PASS  reset_xcheck
    PASS  divider_phase
    FAIL  clock_targets      (core_clk insertion at SS only)
    PASS  clock_targets_fault
    PASS  forwarded_clocks
    PASS  abstract_check
    PASS  mutant_equivalence

Clock targets (`build/flow/clock_targets_ss.rpt`, `_ff.rpt`):

::

    clock             min     mean      max   limit           skew   limit       (SS)
    core_clk        306.9    341.4    372.8   350.0 FAIL      65.8    80.0 PASS
    half_clk        346.5    365.7    387.5   420.0 PASS      41.1    80.0 PASS
    quarter_clk     297.3    338.2    361.2   420.0 PASS      63.9    80.0 PASS
    clock             min     mean      max   limit           skew   limit       (FF)
    core_clk        219.9    249.8    282.4   350.0 PASS      62.4    80.0 PASS
    half_clk        228.2    243.0    260.7   420.0 PASS      32.6    80.0 PASS
    quarter_clk     204.0    226.7    232.6   420.0 PASS      28.6    80.0 PASS

Inter-tree skew, worst per band and direction, SS / FF against 40 ps: north core to half 27.9 / 25.1, half to core
30.5 / 31.0; west 28.4 / 28.5 and 29.1 / 31.3; south core to quarter 23.9 / 30.6, quarter to core 21.3 / 35.8;
macro rows 31.0 / 9.2 and 27.7 / 18.3. Every band passes at both corners. The crossings that end on a clock gate's
enable, which specification section 9.2 leaves out of the figure, span -67.0 to -7.2 ps at SS and -37.8 to +25.8 ps
at FF; the sign-off's setup and hold checks of the gates' latches pass. Forwarded clocks, pin less the mean of the
port registers: fh_clk +5.1 / +2.9, axi_aclk +8.7 / +2.0, ant_clk -13.1 / -6.7 ps (30).

core_clk's insertion at SS misses 350 ps by 22.8 ps. This is the fourth attempt at the target (runs r08, r09,
r11 and r12 before; the trees of the flow's own buffers since run r19). The limiting segment is the leaf: the
latest sinks sit behind slow gate clones at the leaves (run r19's breakdown: 63.1 ps in the latest sink's gate
clone), and the ECO trim only slows pins. `make clock_breakdown` was not run on run r24's database.

5 Release run
=============

With SIGNOFF PASS from the clean run, the sign-off command was run with its release bars on a checkout of commit
dce06e9 (commit bb9a8a9 with run r24's `runs/signoff.csv`; `git diff bb9a8a9 dce06e9` touches that file alone) and
run r24's database: `signoff run signoff/fhc.toml --release -j 12 --out` a folder of its own, with an empty HOME,
14:13 to 14:40 on 2026-12-24. Its verdict, with the release flag set in its report:

::

    PASS  slack        42 of 42 items passed, 374 s
    PASS  drc          3 of 3 items passed, 1052 s
    PASS  clocks       13 of 13 items passed, 1457 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fhc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compares this run's figures with `runs/signoff.csv` as run r24 wrote it. The lock is not
applicable in a checkout outside the project's working folder; `signoff lock` in the project's working copy at the
same commit gave LOCK PASS (0 of 15 locked files missing or changed, no pending row off the locked list). This
release run makes commit dce06e9 release 1.1 of the block (tag v1.1). The release bars judge the sign-off
command's own items; the two pending rows are the project's own keys, which the command does not judge.

6 Release 1.0 and release 1.1
=============================

==================================== ===================================== =====================================
Figure                               Release 1.0 (commit 9effd32, run r17)  Release 1.1 (commit bb9a8a9, run r24)
==================================== ===================================== =====================================
core_clk insertion, SS               342.3 to 408.8 ps (350: missed)       306.9 to 372.8 ps (350: missed)
core_clk insertion, FF               232.2 to 289.4 ps                     219.9 to 282.4 ps
half_clk insertion, SS / FF          343.0 to 396.9 / 234.1 to 271.4 ps    346.5 to 387.5 / 228.2 to 260.7 ps
quarter_clk insertion, SS / FF       328.2 to 399.4 / 210.0 to 258.7 ps    297.3 to 361.2 / 204.0 to 232.6 ps
Skew, SS (core, half, quarter)       66.5, 53.9, 71.2 ps                   65.8, 41.1, 63.9 ps
Skew, FF                             57.2, 37.3, 48.7 ps                   62.4, 32.6, 28.6 ps
Inter-tree, north (SS / FF)          11.2 / 11.5 and 18.6 / 11.0 ps        27.9 / 25.1 and 30.5 / 31.0 ps
Inter-tree, west                     12.0 / 5.9 and 10.9 / 11.0 ps         28.4 / 28.5 and 29.1 / 31.3 ps
Inter-tree, south                    30.5 / 18.4 and 21.7 / 28.9 ps        23.9 / 30.6 and 21.3 / 35.8 ps
Inter-tree, macro rows               12.2 / 29.6 and 15.8 / 13.1 ps        31.0 / 9.2 and 27.7 / 18.3 ps
Forwarded clocks, SS                 -0.9, +7.2, -0.1 ps                   +5.1, +8.7, -13.1 ps
Forwarded clocks, FF                 -4.6, +1.0, -3.2 ps                   +2.9, +2.0, -6.7 ps
Hold cells: SRAM inputs              3,291                                 626
Hold cells: later hold rounds        3,056, 1,248, 975                     2,282, 1,126, 0, 1,265
Hold cells: global route and ECO     198 (the remainder, not split)        417, 202 and 139
Hold cells, total                    8,768                                 6,057
Cells, synthesized / placed          74,087 / 94,046                       74,087 / 90,213
Standard-cell area                   16,055.3 um2                          15,763.9 um2
SLVT share                           5.18%                                 4.18%
Power, workload at TT                140.0 mW                              139.5 mW
Static drop VDD / VSS                1.02% / 1.10%                         1.68% / 1.51%
Setup, SS func                       +2.5 ps                               +12.2 ps
Hold, FF func / FF shift             +3.0 / +0.7 ps                        +2.7 / +2.7 ps
Wire                                 776,168 um                            765,339 um
==================================== ===================================== =====================================

Release 1.0's hold cells by round were read from a clean rerun of its flow (commit 35f4c17, its hold stage's
reports); the remainder to 8,768 is given as one figure. Forwarded clocks are fh_clk,
axi_aclk and ant_clk. Release 1.1 is better on core_clk's insertion (36.0 ps at the late end at SS) and on the hold
cells (2,711 fewer, 2,665 fewer at the SRAM inputs), and every signed-off figure still passes. It is worse on the
inter-tree skew in three bands (within 40 ps), on the static drop (within 2%), on FF func hold (by 0.3 ps) and on
the ant_clk forwarding offset at SS (within 30 ps).

7 Open
======

- core_clk insertion at SS, 306.9 to 372.8 ps against 350 (pending row `clock_tree_targets`, four attempts
  recorded); the done-when of the tree work is not met.
- The cause of DRT-1231 inside the router (run r22's record, section 5); the flow no longer keeps wires in the
  ECO route, and run r24's route did not meet it.
- The timing abstract's missing arcs for the clock, reset, mode and scan ports (pending row `timing_views`).

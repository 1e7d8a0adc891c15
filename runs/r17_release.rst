.. =============================================================================
.. r17_release.rst        Clean run of commit 9effd32 and the release run of the sign-off command
.. =============================================================================

==================================================================
r17 Release 1.0: clean run of commit 9effd32 and the release run
==================================================================

1 Run
=====

Run r17 is `make signoff THREADS=8` from a clean checkout of commit 9effd32 with an empty build folder and an
empty HOME, 07:53 to 11:15 on 2026-12-23 (3 h 22 min, sign-off command 1.6d). Its flow files differ from those of
run r16 (commit 2f0ae2b) in the ECO route alone (commit 6094c60: attempts that keep most wires stop at 16
iterations, the last attempt routes every net from its guide, antennas are checked after the ECO route), and the
pending list no longer holds the slew row that ended run r16 in SIGNOFF FAIL.

Stage times (`make` log, s):

========================= ======= ==========
Stage                      r17     r16
========================= ======= ==========
synthesis                  93      84
floorplan, grid, scan      30      -
global placement           179     193
placement                  138     154
clock tree                 475     495
hold                       760     804
global route               371     414
detailed route             2,758   3,052
ECO                        3,890   4,445
final                      431     491
GDS                        13      15
views                      222     246
========================= ======= ==========

The sign-off command ran from 10:29 to 11:01 and the project checks from 11:01 to 11:15. The peak memory was 42.4
GB, in the ECO route's first iteration.

2 Same layout as run r16
========================

Every stage report up to the routed database is byte for byte that of run r16 (`5_place_timing.rpt`,
`6_1_clock_balance.rpt`, the hold reports, `7_1_overflow.rpt`, `7_2_route.rpt`, `7_2_route_drc.rpt`,
`7_2_antennas.rpt`), since the thread count is pinned. The ECO report differs from run r16's in one line, which now
counts antenna violations:

::

    slew     pass 1: place9141 split, place9141_split drives 40 of 79 loads, for _079172_/A2 (122.7 ps at the driver, 310.2 ps at the pin)
    slew     6 drivers resized, 1 nets split, 0 pins still over 310.0 ps
    route stopped on DRT-1231 at 2 pins
    route retry 1
    10 more nets released for 2 cells named by DRT-1231
    rerouted 552 nets, 0 DRC violations, 0 antenna violations

The first ECO route attempt stopped on DRT-1231 at the same two scan-enable pins as in runs r14 to r16, and the
retry converged in six iterations (1,893, 86, 84, 1, 1, 0 violations, `build/flow/8_eco.log`), within the cap
of 16, so the last attempt that routes every net was not needed. The picture `runs/images/routed_r17.png`,
written by `flow/picture.py` from this run's final DEF, is identical to run r16's.

3 Sign-off
==========

The sign-off command's verdict in `make signoff` (`build/flow/signoff.log`):

::

    PASS  electrical   13 of 13 items passed, 580 s
    PASS  slack        42 of 42 items passed, 583 s
    PASS  clocks       13 of 13 items passed, 1721 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fhc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 17 figures written to `runs/signoff.csv` equal those recorded from run r16, so the file did not change
(`git status` clean in the checkout after the run).

Figures (sign-off, extracted parasitics, propagated clocks; ps):

============ ============ ============ ============ ============
Mode          Corner       Setup WNS    TNS          Hold WNS
============ ============ ============ ============ ============
func          SS           +2.5         0            +11.6
func          TT           +217.8       0            +9.3
func          FF           +337.3       0            +3.0
shift         SS           +764.7       0            +34.1
shift         TT           +802.0       0            +12.3
shift         FF           +822.1       0            +0.7
============ ============ ============ ============ ============

Slew at most 303.9 ps at SS, 253.5 at TT and 267.4 at FF (limit 320); capacitance at most 10.5 fF (23.0). Clock
slew at most 28.6 ps at TT (60). Drop (static, TT, 140.02 mW) 1.02% on VDD and 1.10% on VSS. DRC 0, LVS 7 of 7,
router violations 0, 776,168 um of wire, 999,160 vias. Cells: 74,087 synthesized, 94,046 placed; standard-cell
area 16,055.3 um2; die 57,923.8 um2. Every figure of the sign-off report (`build/signoff/fhc/report.json`)
equals that of run r16's second sign-off run but the bench's simulation time.

4 Project checks
================

`make signoff` ran every project check on the final database (`build/flow/project_checks.rpt`) and ended with
make's error for the one that failed:

::

    PASS  check_final
    PASS  scan_shift
    PASS  reset_xcheck
    PASS  divider_phase
    FAIL  clock_targets, see build/flow/clock_targets.log
    PASS  clock_targets_fault
    PASS  forwarded_clocks
    PASS  abstract_check
    PASS  mutant_equivalence

`clock_targets.log`, `forwarded_clocks.log` and `check_final.log` are byte for byte run r16's; the logs of the
abstract check and the divider phase differ only in run times and the build path. The clock targets fail on
core_clk's insertion at SS alone, the pending row with three recorded attempts (runs r08, r09, r11 and r12):

::

    clock             min     mean      max   limit           skew   limit                       (SS)
    core_clk        342.3    367.4    408.8   350.0 FAIL      66.5    80.0 PASS
    half_clk        343.0    385.3    396.9   420.0 PASS      53.9    80.0 PASS
    quarter_clk     328.2    389.1    399.4   420.0 PASS      71.2    80.0 PASS

At FF every clock target passes (core_clk 232.2 to 289.4 ps, half_clk 234.1 to 271.4, quarter_clk 210.0 to
258.7; skew 57.2, 37.3 and 48.7 ps). Inter-tree skew at the crossing registers, capture less launch, worst of each
band and direction, SS / FF against 40 ps: north core to half 11.2 / 11.5, half to core 18.6 / 11.0; west 12.0 /
5.9 and 10.9 / 11.0; south core to quarter 30.5 / 18.4, quarter to core 21.7 / 28.9; macro rows 12.2 / 29.6 and
15.8 / 13.1. Forwarded clocks, pin less mean of the port registers: fh_clk -0.9 / -4.6, axi_aclk +7.2 / +1.0,
ant_clk -0.1 / -3.2 ps (30). The divider phase holds on the final netlist for deposits 0 to 3, after power-up and
each reset alone. The timing abstract's worst difference from flat timing is 4.3 ps at SS and 3.4 ps at FF against
6 ps, and its planted wrong arc fails.

5 Release run
=============

With SIGNOFF PASS from the clean run, the sign-off command was run with its release bars on the same checkout and
database, `signoff run signoff/fhc.toml --release -j 12` with an empty HOME, 12:00 to 12:25 (its own output
folder, outside the build). Its verdict, with the release flag set in its report:

::

    PASS  slack        42 of 42 items passed, 526 s
    PASS  drc          3 of 3 items passed, 882 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fhc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compares this run's figures with `runs/signoff.csv`, which the clean run wrote. This release run
makes commit 9effd32 release 1.0 of the block. The release bars judge the sign-off command's own items; the two
rows of the pending list are the project's own keys, which the command does not judge: the project's clock targets
still fail on core_clk's insertion at SS (section 4), and the Liberty views still lack interface arcs.

6 Open
======

- core_clk insertion at SS, 342.3 to 408.8 ps against 350 (pending, three attempts recorded).
- Liberty views from `write_timing_model` without interface arcs (pending `timing_views`); the timing abstract
  stands in and passed its check in this run.
- The first ECO route attempt stops on DRT-1231 at two untouched scan-enable pins; the retry mends it, and its
  cause in the router was not found.

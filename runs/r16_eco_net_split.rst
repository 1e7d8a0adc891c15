.. =============================================================================
.. r16_eco_net_split.rst  Clean run with the ECO's net split and route retry
.. =============================================================================

==========================================================
r16 Clean run with the ECO's net split and its route retry
==========================================================

1 Run
=====

Run r16 is `make signoff THREADS=8` from a clean checkout of commit 2f0ae2b with an empty build folder and an
empty HOME, 02:12 to 06:01 on 2026-12-23 (3 h 49 min, sign-off command 1.6d). Up to the routed database it repeats
run r14 to the figure (23,618 violations after the first iteration of detailed routing and 0 after the last, 3,052
s), since only the ECO stage changed.

2 Fan-out limit, tried and dropped
==================================

Run r15 traced 22 of the 25 slew misses at FF to net9140, whose driver `place9141` (BUFx10) has 79 loads. A
fan-out limit in the flow's design repairs (`set_max_fanout` before each `repair_design`, a working change that was
not committed) was tried from run r14's scan-chain database through the placement stage:

====================== ============ ============ ============
Placement, SS, ideal    no limit     limit 48     limit 32
====================== ============ ============ ============
fan-out violations      -            163          449
buffers inserted        41           387          745
core_clk WNS (ps)       +2.0         -192.2       -232.6
core_clk TNS (ps)       0.0          -8,451.7     -35,300.0
====================== ============ ============ ============

The repair strings weak buffers in series, one per group of loads (`fanout9652` and `fanout9651`, both BUFx2,
47 and 48 loads, 264 and 277 ps of slew) on the control registers' read path. Timing repair would have to win back
about 200 ps, so the limit was dropped before the clock tree was built.

3 Net split in the ECO's slew step
==================================

Read on run r14's routed database with its extracted parasitics, `place9141` switches in 122.7 ps at SS and 33.8
ps at FF, while its loads see up to 318.4 and 337.7 ps: the slew is made in the routed wire and its 80 to 106 fF
of pins, and a larger driver does not mend it. The loads lie in about 13 by 10 um. The ECO's slew step (commit
2f0ae2b) now splits such a net: a driver whose own slew is under half of its slow load's, with at least eight
loads, gets a copy, fed from the same input, that takes the half of the loads away from the driver. The other
drivers are sized as before. From this run's ECO report (`build/flow/8_eco.rpt`):

::

    before    func   ss     slew        -63.2         10            36
    slew     pass 1: place9141 split, place9141_split drives 40 of 79 loads, for _079172_/A2 (122.7 ps at the driver, 310.2 ps at the pin)
    slew     6 drivers resized, 1 nets split, 0 pins still over 310.0 ps
    before    func   ff     slew         -9.3          8             8
    slew     0 drivers resized, 0 nets split, 8 pins still over 310.0 ps

The 8 pins at FF are loads left on net9140, read with its whole extracted network before the split; the step
does not split a net twice for that reason. After the ECO route, with new extraction, no pin is over 310 ps at SS
or FF:

::

    after     func   ss     slew            -          0             0
    after     func   ff     slew            -          0             0

4 ECO route
===========

The route stopped on DRT-1231 at the same two scan-enable pins as in runs r14 and r15
(`u_reorder.entry_symbol\[8\]\[9\]_reg/SE`, `fh_tx_data\[78\]_reg/SE`), of registers that the ECO did not touch.
The retry from the placed database, with their 10 nets released, converged:

::

    29 cells new, resized or moved
    route stopped on DRT-1231 at 2 pins
    10 more nets released for 2 cells named by DRT-1231
    iterations 0 to 5: 1,893, 86, 84, 1, 1, 0 violations (about 30 minutes)
    rerouted 552 nets, 0 DRC violations

Run r15's retry of the same kind was stopped by hand at 484 violations late in its second iteration; this run
shows it would have ended. Because a retry in place stayed at 546 violations from its fifth iteration to its 64th
in run r15, commit 6094c60 (after this run's checkout) caps the attempts that keep most wires at 16 iterations
and makes the last attempt route every net again from its guide. That path was tried after the run, with commit
6094c60's route session on this run's placed database (`ECO_ROUTE_ALL=1`, 8 threads, from 06:34): it released
95,467 more nets, and its violations went 23,864, 2,791 and 1,575 after the first three iterations (the first
route of run r14: 23,618, 2,750 and 1,497), then 25, 1, 1 and 0, ending at 07:35 with no DRC or antenna
violation. Its own timing at SS with new extraction was setup +2.3 ps, hold +11.4 ps and no pin over 320 ps
(against +2.5, +11.6 and none after the retry in place); hold at FF was not read.

Timing after the ECO route, from the ECO report (ps):

=================== ========= =========
Check                before    after
=================== ========= =========
func SS setup        +2.3      +2.5
func SS hold         +11.4     +11.6
func FF hold         -0.3      +3.0
shift FF hold        -9.4      +0.7
=================== ========= =========

The repairs took both FF hold checks to +5.1 ps before routing; the rerouted nets took 2.1 and 4.4 ps of it back.

5 Sign-off
==========

The sign-off command's verdict (`build/flow/signoff.log`, 05:07 to 05:42):

::

    SIGNOFF FAIL fhc (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  electrical   13 of 14 items passed, 625 s
            fail pending/*: nothing fails under the pending row fhc:electrical: remove the row
    PASS  slack        42 of 42 items passed, 630 s

Every check passed, slack and electrical included; the one failed item is the rule that a pending row under which
nothing fails must go. Commit 3eec6d6 removes the row and records the run's figures. The sign-off command was then
run again, unchanged, on this run's database from a clone of that commit (`signoff run signoff/fhc.toml -j 6`,
05:44 to 06:34), with the verdict:

::

    SIGNOFF PASS fhc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  electrical   13 of 13 items passed, 1821 s
    PASS  slack        42 of 42 items passed, 1826 s
    PASS  record       19 of 19 items passed, 0 s

That is a second run of the command on the same layout, not a clean `make signoff` of commit 3eec6d6. The flow
files of 3eec6d6 differ from 2f0ae2b in the ECO route's last attempt (commit 6094c60), which this database did not
need; a clean run of the closing commit must still repeat the verdict.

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
slew at most 28.6 ps at TT (60). Drop (static, TT, 140.0 mW) 1.02% on VDD and 1.10% on VSS. DRC 0, LVS 7 of 7,
router violations 0, 776,168 um of wire, 999,160 vias. Cells: 74,087 synthesized, 94,046 placed; standard-cell area
16,055.3 um2; die 57,923.8 um2.

6 Project checks
================

`make signoff` ran every project check on the final database (`build/flow/project_checks.rpt`):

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

The clock targets fail on core_clk's insertion at SS alone, the pending row with three recorded attempts:

::

    clock             min     mean      max   limit           skew   limit                       (SS)
    core_clk        342.3    367.4    408.8   350.0 FAIL      66.5    80.0 PASS
    half_clk        343.0    385.3    396.9   420.0 PASS      53.9    80.0 PASS
    quarter_clk     328.2    389.1    399.4   420.0 PASS      71.2    80.0 PASS

At FF every clock target passes (core_clk 232.2 to 289.4 ps; skew 57.2, 37.3 and 48.7 ps). Inter-tree skew,
worst of each band and direction, SS / FF against 40 ps: north core to half 11.2 / 11.5, half to core 18.6 / 11.0;
west 12.0 / 5.9 and 10.9 / 11.0; south core to quarter 30.5 / 18.4, quarter to core 21.7 / 28.9; macro rows 12.2 /
29.6 and 15.8 / 13.1. Forwarded clocks, pin less mean of the port registers: fh_clk -0.9 / -4.6, axi_aclk +7.2 /
+1.0, ant_clk -0.1 / -3.2 ps (30). The divider phase holds on the final netlist for deposits 0 to 3, after power-up
and each reset alone; the four-state reset check passes in 4 runs; scan shift passes through 16 chains of 23,268
flops in 1,611 cycles. The timing abstract's worst difference from flat timing is 4.3 ps at SS (`fh_tx_ready`) and
3.4 ps at FF (`ant_ul_data[24]`), against 6 ps, and its planted wrong arc fails.

7 Open
======

- core_clk insertion at SS (pending, three attempts recorded).
- The ECO route's last attempt, which routes every net again, ended clean when tried after the run, but its FF hold was not read (section 4).
- A clean `make signoff` of the closing commit, to repeat SIGNOFF PASS without the stale row.

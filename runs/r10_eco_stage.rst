.. =============================================================================
.. r10_eco_stage.rst      Whole flow with the ECO stage on
.. =============================================================================

=================================
r10 Whole flow with the ECO stage
=================================

1 Run
=====

`make signoff THREADS=8` started at 05:25 on 2026-12-22 in a fresh clone of commit a8b51e6 with an empty `build/`
and an empty HOME. Against run r09 (commit e530501) it changes two things: the ECO stage is on, with its route
retry reading the DRT-1231 pins from the log and the signal nets of every cell within 0.5 um of a new or moved
cell rerouted with the touched ones; and each hold round reports its misses by launch and capture clock before it
repairs. The run was stopped by hand in its final stage, after the ECO, to free the machine's memory for run r11,
which carries the fixes that this run's reports led to. **It has no sign-off verdict.**

Every stage before the ECO repeated run r09's figures exactly (same placement, trees, hold cells, route and
final-stage slack), as the pinned thread count should give.

======================== ========== ==========================================================================
Stage                    Time (s)   Result
======================== ========== ==========================================================================
synthesis                98
floorplan, grid, scan    33
global placement         212
scan chains, placement   146
clock tree               389        as r09
hold repair              787        4,128 HB1xp67 at the SRAM inputs, then 5,706, 19 and 661 hold buffers
global route             439        no overflow, 252 hold buffers, 973,821 um
detailed route           3,274      0 DRC violations
ECO                      2,944      76 cells new, resized or moved; 1,173 nets rerouted; 0 DRC violations
final                    544        stopped by hand in the following GDS and views stages' place
======================== ========== ==========================================================================

2 Hold rounds by clock pair
===========================

The second round (func, SS and FF loaded) found 4,626 endpoints below the 10 ps margin and added 5,706 hold
buffers. By launch and capture clock:

============================= ===========
Pair                          Endpoints
============================= ===========
core_clk to core_clk          2,224
half_clk to half_clk          418
quarter_clk to quarter_clk    518
quarter_clk to core_clk       416
core_clk to quarter_clk       441
core_clk to half_clk          334
half_clk to core_clk          275
============================= ===========

The worst crossing, `response_read_data[6]` into `axi_rdata[6]` (core_clk to half_clk) at -93.2 ps, shows the
cause: at FF the capture path carries the SS delays up to and through the divider (port buffer 15.3 ps, root mux
27.0, divider 56.8, so 103.3 ps at the divider's output), while the launch path has the FF delays (port buffer 8.0,
mux 13.6). With both corners loaded the timer gives a divided clock the slow corner's latency up to its divider,
which the sign-off command, one corner a session, does not. The round repaired 1,466 crossing endpoints of which
part were not real misses, and left others unseen. The worst core_clk misses are the divider outputs into the next
chain flop's scan input (-257.2 ps at SS), real in shift, where the divider sits at the root and the next flop at a
leaf.

On this run's tree stage, with the crossings left out of that round and repaired by rounds with one corner loaded
(commit fbbe7ce), the rounds took 3,279, 1,346 and 0 buffers, and shift 983: 5,608 against 6,386.

3 ECO stage
===========

The stage's own report (`build/flow/8_eco.rpt`), with extracted parasitics, in ps:

::

    step      mode   corner check    WNS (ps)    under 0  under margin
    before    func   ff     hold         -4.5          5            24
    repaired  func   ff     hold          5.1          0             0
    before    shift  ff     hold        -16.1          5            56
    repaired  shift  ff     hold          5.1          0             0
    before    func   ss     setup       -11.7          2             2
    repaired  func   ss     setup         3.7          0             0
    1021 nets of neighbouring cells released with the touched ones
    76 cells new, resized or moved, 0 global-route overflow
    rerouted 1173 nets, 0 DRC violations
    after     func   ss     setup         3.7          0             0
    after     func   ss     hold         33.3          0             0
    after     func   ff     hold          3.4          0             4
    after     shift  ff     hold          3.4          0            18

The route stopped on no DRT-1231, so the retry was not exercised. Its detailed route took about 45 minutes at up
to 43 GB: its first iteration walks the whole die, as a full route does. Every slack that the stage repairs was
positive after it, with the hold misses of r09 closed and setup at SS met. Hold at FF ends 3.4 ps above zero,
inside the stage's 5 ps margin at 4 and 18 endpoints; the margin covers the rest of the estimate.

4 What was not done
===================

The final stage was stopped after about 9 minutes; no GDS, views, sign-off command or project check ran on this
run, so its electrical and clock figures after the ECO are not known.

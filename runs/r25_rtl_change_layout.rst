.. =============================================================================
.. r25_rtl_change_layout.rst  Run r25: layout of the second RTL change
.. =============================================================================

==================================================================
r25 Layout of the downlink enable, cut frame and reset edge change
==================================================================

1 Change
========

Commit 3dd3cb6 changes five RTL units after the freeze (specification, section 11.1). Before it, three bench runs
fail on rules of the interface specification that the frozen RTL breaks under legal input. The bench's tests came
from the interface specification alone, and each was seen to fail on the RTL of commit ae8bbb5 with the bench of
commit 641cb74 (`signoff run signoff/fhc.toml --only design,bench`, RTL files of ae8bbb5 checked out over it):

::

    FAIL  bench        13 of 16 items passed
      fail run/test=reorder: BENCH FAIL 153 errors, after: BENCH ERROR 1 at core cycle 64928: ant_dl: unexpected
           packet of eAxC 24 delivered from PRB 37 (symbol 721680), against interface 4.2: a frame received while
           dl_enable is 0 at any time is dropped as bad, ...
      fail run/test=reset_half: BENCH FAIL 20 errors, after: BENCH ERROR 1 at core cycle 8466: uplink: no
           terminator within 40 fh_clk cycles of the release of the half reset 5 fh_clk cycles after the release, ...
      fail run/test=reset_quarter: BENCH FAIL 3 errors, after: BENCH ERROR 1 at core cycle 5824: quarter reset
           after a PRB: DL_PRB_DROPPED is 1, 2 expected by interface 7.1 ...

The three causes and their mends:

- dl_enable was read only at a frame's header check, so a frame that passed it committed after CONTROL was written
  to 0. With the downlink disabled, the reorder unit forgot the window of every eAxC with nothing stored, and held
  off only for an operation already in its pipeline. A late frame, or a copy of a stored packet, was then stored as
  the first packet of a new window and delivered (38 of 46 timings of the late frame, 12 of 15 of the copy). The
  parser now drops a frame that sees dl_enable at 0 at any time from its header check to its last beat, and the
  reorder unit keeps the window of an eAxC whose commit has been issued or waits for the pipeline, so such a packet
  is classified late or duplicate first.
- The receive port queues a half reset's cut marker behind the frame's beats, and a frame that waits for space at
  its header pops none of them, so the parser saw the cut only after a grant. Until then the frame counted as
  waiting, and the lost-gap rule declared a gap lost with no frame waiting. The port now looks ahead for a cut of
  the frame at its head, queued or pending, and the parser withdraws its request on it. A grant in the cycle after
  the withdrawal is kept and aborted at the cut.
- The transmit and beamformer downlink ports recorded the acceptance of a beat by sampling the gated valid on the
  edge at which the neighbour samples the pin. A reset that falls between the two sampling points is seen as an
  acceptance by the block and not by the neighbour. A last beat or terminator accepted on the half_clk edge at which
  the reset is first seen, or on the edge before, now leaves the frame open, so the terminator follows the release.
  A PRB accepted on those quarter_clk edges is counted in DL_PRB_DROPPED, and a PRB loaded into the port on the
  first of them stays in the launch register for the release.

The receive ports (MAC receive and beamformer uplink) were left as they are. There the block is the sink, and a
beat that it records and the neighbour does not is offered again after the release, which the interface rules for
the receive side already cover (a frame cut or dropped as bad).

2 Run
=====

Run r25 is `make gds views THREADS=8` from a clean checkout of commit 3dd3cb6 with an empty build folder and an
empty HOME, 23:14 on 2026-12-24 to 01:33 on 2026-12-25, followed in the same checkout by `make signoff THREADS=8`
at commit dae1567 from 01:34. Between the two commits only the bench, the documents and the mutant proof script
changed, so the sign-off step reused every flow stage by its content stamps. It ran alone on the machine but for a
CI rehearsal during its ECO stage and a sign-off run with the release bars during its project checks.

A dry run (`make -n signoff`) ahead of the real one executed the target's recipe, since the recipe calls make:
its sign-off command ran for real (01:34 to 02:12) and its project checks only printed their commands. The real
`make signoff` then ran the sign-off command again (02:13 to 03:02) and the project checks. The second run is the
one of record. Both wrote the same 17 figures to `runs/signoff.csv`; the first one's verdict was overwritten.

Stage times (`make` log, s), against release 1.1's run r24:

========================= ======= =======
Stage                      r25     r24
========================= ======= =======
synthesis                  77      -
global placement           177     -
placement                  113     -
clock tree                 362     419
hold                       640     809
global route               473     527
detailed route             2,039   1,874
ECO                        3,694   3,262
final                      485     502
views                      257     283
========================= ======= =======

Synthesis gave 74,173 cells (the sign-off command's count) against release 1.1's 74,087. Timing at each stage, func at SS:

::

    placement        core_clk WNS +3.0 ps, TNS 0
    clock tree       worst slack +8.14 ps
    global route     0 overflow, 946,834 um; repair from -42.3 to +14.6 ps (104 buffers, 34 resized)
    detailed route   23,622, 2,525, 1,364, 32, 4, 3, 3 and 0 violations in eight iterations, 0 antenna
    ECO              trim, slew (7 drivers resized, net place9150 split), hold at FF in func and shift
                     and setup at SS repaired to +6.5 ps; 149 cells new, resized or moved
    ECO route        2,216 nets keep their guides, 173 routed globally again, every wire released;
                     23,590, 2,579, 1,487, 51, 7, 7 and 0 violations in seven iterations, no DRT-1231;
                     setup SS +8.7 ps, hold FF +2.6 ps

Hold cells: 652 delay cells at SRAM inputs, then 2,387, 1,252, 0 and 970 in the hold rounds, 355 at global route,
87 and 52 in the ECO, 5,755 in all (run r24: 6,057).

3 Sign-off
==========

`make signoff` (`build/flow/signoff.log`): SIGNOFF PASS, 27 passed; not applicable: lock (the checkout has no
lock folder beside it), frozen, antenna, rebuilt, levels, faults, record (17 figures written to
`runs/signoff.csv`, committed as 899de35). The bench passed with its new tests (16 of 16 items), coverage 100% of
lines and branches, mutants 27 of 30 and 20 of 20 in control logic (survivors 5, 14 and 24), gate-level benches 24
of 24. Slack with extracted parasitics and propagated clocks (ps):

============ ============ ============ ============
Mode          Corner       Setup WNS    Hold WNS
============ ============ ============ ============
func          SS           +8.7         +11.3
func          TT           +228.1       +7.7
func          FF           +346.2       +2.6
shift         SS           +742.9       +31.6
shift         TT           +786.0       +14.7
shift         FF           +808.0       +2.6
============ ============ ============ ============

TNS 0 in every mode and corner. Slew at most 317.9 ps at SS, 271.7 at TT, 283.1 at FF (320); capacitance at most
12.5 fF (23.0); clock slew at most 30.4 ps at TT (60). Static drop at TT: 1.21% on VDD and 1.14% on VSS at 139.4 mW
(2%), worst at core tree buffers `core_clock_node_3_48` and `core_clock_node_3_50`. DRC 0, LVS 7 of 7, routing 0
shorts and 0 opens, 760,012 um of wire.

Project checks (`build/flow/project_checks.rpt`):

::

    PASS  check_final        (SLVT 3,854 of 90,058 standard cells, 4.28%)
    PASS  scan_shift
    PASS  reset_xcheck
    PASS  divider_phase
    FAIL  clock_targets      (core_clk insertion at SS; west band, half_clk to core_clk, at SS)
    PASS  clock_targets_fault
    PASS  forwarded_clocks
    FAIL  abstract_check     (SS, fh_tx_ready alone)
    PASS  mutant_equivalence

The timing abstract's check (`build/flow/abstract_check/abstract_check.rpt`) fails at SS on one port:

::

    MISS  fh_tx_ready setup rise: flat 594.9 ps, abstract 586.6 ps, difference -8.3 ps
    MISS  fh_tx_ready setup fall: flat 596.0 ps, abstract 588.4 ps, difference -7.7 ps
    MISS  fh_tx_ready hold rise: flat 60.5 ps, abstract 68.7 ps, difference +8.2 ps
    MISS  fh_tx_ready hold fall: flat 47.5 ps, abstract 55.1 ps, difference +7.6 ps
    FAIL  abstract_check/ss: 4 of 6232 slacks outside 6.0 ps
    PASS  abstract_check/ff: 0 of 6232 slacks outside 6.0 ps

The abstract gives `fh_tx_ready` a pin of 15.1 fF (run r12: 10.8 fF), the whole port net lumped, while flat timing
sees the wire's resistance shield part of it. At this size the driving cell's edge differs by more than the 6 ps
that the check allows, on the port whose difference was already the largest in runs r08 and r12 (5.5 and 4.6 ps).
Why the port net grew was not analysed. The integration datasheet (section 8.3) asks the chip top for 9 ps of hold
margin at this port, and the pending row `timing_views` carries the miss.

Clock targets (`build/flow/clock_targets_ss.rpt`, `_ff.rpt`):

::

    clock             min     mean      max   limit           skew   limit       (SS)
    core_clk        296.6    330.3    362.8   350.0 FAIL      66.2    80.0 PASS
    half_clk        342.1    364.1    392.6   420.0 PASS      50.5    80.0 PASS
    quarter_clk     297.1    327.9    343.3   420.0 PASS      46.2    80.0 PASS
    band        launch       capture        pairs  min (ps)  max (ps)     worst   limit
    west        half_clk     core_clk          52     -44.1     -16.6      44.1    40.0 FAIL
    clock             min     mean      max   limit           skew   limit       (FF)
    core_clk        212.8    240.6    271.7   350.0 PASS      59.0    80.0 PASS
    half_clk        230.4    245.0    264.6   420.0 PASS      34.3    80.0 PASS
    quarter_clk     203.1    222.2    229.7   420.0 PASS      26.5    80.0 PASS

Inter-tree skew, worst per band and direction, SS / FF against 40 ps: north core to half 30.5 / 18.6, half to core
39.2 / 23.0; west 27.6 / 19.6 and 44.1 / 17.4; south core to quarter 29.4 / 30.4, quarter to core 20.3 / 30.4; macro
rows 24.0 / 0.1 and 29.6 / 9.5. The west band from half_clk to core_clk fails at SS, where release 1.1 had 29.1 ps.
The ECO's clock trim (`build/flow/8_eco.rpt`) reports 1,867 crossing pairs, 146 swaps and 49 pairs left that no
swap mends, the worst the AXI front end's write data into the control registers
(`request_write_data[9]_reg` to `u_control_regs.access_data[9]_reg`, -44.6 ps at SS, -1.9 at FF). The trim only
slows clock cells, and a swap stands only within its setup margin and the clock's late end, so which bound stopped
these pairs was not read out. Forwarded clocks, pin less the mean of the port registers: fh_clk +7.6 / +1.8,
axi_aclk +6.6 / +2.0, ant_clk +11.1 / +2.6 ps (30).

core_clk's insertion at SS misses 350 ps by 12.8 ps (release 1.1: 22.8 ps). `make clock_breakdown` was not run on
run r25's database.

The sign-off command was also run with its release bars, on a checkout of commit 899de35 (commit dae1567 with run
r25's `runs/signoff.csv` and two document corrections) and run r25's database: `signoff run signoff/fhc.toml
--release -j 12 --out` a folder of its own, with an empty HOME, 03:04 to 03:38 on 2026-12-25:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fhc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

No release tag was set on it, since two of the project's own checks fail on this database (above).

4 Release 1.1 and run r25
=========================

==================================== ===================================== =====================================
Figure                               Release 1.1 (commit bb9a8a9, run r24)  Run r25 (RTL of commit 3dd3cb6)
==================================== ===================================== =====================================
Synthesized cells                    74,087                                74,173
Placed cells                         90,213                                90,058
Hold cells, total                    6,057                                 5,755
Standard-cell area                   15,763.9 um2                          15,747.6 um2
Power, workload at TT                139.5 mW                              139.4 mW
Setup, SS func                       +12.2 ps                              +8.7 ps
Hold, FF func / FF shift             +2.7 / +2.7 ps                        +2.6 / +2.6 ps
core_clk insertion, SS               306.9 to 372.8 ps                     296.6 to 362.8 ps
Worst inter-tree skew, SS            31.0 ps (macro rows)                  44.1 ps (west, half to core)
Static drop VDD / VSS                1.68% / 1.51%                         1.21% / 1.14%
Wire                                 765,339 um                            760,012 um
==================================== ===================================== =====================================

The layout is a new run of the same flow on a netlist 86 cells larger, so the clock figures move by some ps either
way. Setup at SS lost 3.5 ps and hold at FF 0.1 ps, and every signed-off figure still passes.

5 Open
======

- core_clk insertion at SS, 296.6 to 362.8 ps against 350, and the west band's inter-tree skew at SS, 44.1 ps
  against 40 (pending row `clock_tree_targets`).
- The timing abstract's missing arcs for the clock, reset, mode and scan ports, and its 8.3 ps difference from flat
  timing on `fh_tx_ready` at SS (pending row `timing_views`).
- The receive ports' record of a beat accepted on the edge of a reset assertion (section 1) was reasoned about and
  not tested.
- The Murphi reorder models do not model `dl_enable` or a cut frame waiting for space; they were not rerun.

.. =============================================================================
.. r27_inter_tree_and_abstract.rst  Runs r26 and r27: layout of the UL_CUT change
.. =============================================================================

=================================================================
r26 and r27 Layout of the UL_CUT change, inter-tree skew, abstract
=================================================================

1 Change
========

RTL, commit 2399155 (specification, section 11.1). A half reset in the fh_clk cycle after the MAC took a packet's
last beat, with the next frame's first beat already offered, cuts two packets (interface specification, section
7.1), but the transmit port's one cut event stood for both, so UL_CUT rose by 1. The port now gives a second
`tx_cut` pulse in the next core cycle when the cut finds a frame open at the MAC and a recent last beat of the frame
before it; the packer's cut backlog adds it. The other events were read for the same fault: the beamformer downlink
port already pulses twice, the packer sums its cut sources through the backlog, the parser closes one frame a
cycle, and the reorder unit counts lost packets in a counter. The test (commit fc17d4b, run `reset_half`) was
written from the interface specification on the RTL before the change and fails there:

::

    BENCH ERROR 1 at core cycle 19590: reset 0.37 ns after a packet's last beat with the next frame's first beat
    offered: UL_CUT rose by 1, 2 expected by interface 7.1: ...
    BENCH ERROR 2 at core cycle 19970: reset 0.95 ns after ... UL_CUT rose by 1, 2 expected by interface 7.1: ...
    BENCH ERROR 3 at core cycle 20350: reset 1.60 ns after ... UL_CUT rose by 1, 2 expected by interface 7.1: ...
    BENCH FAIL 3 errors

With commit 2399155 all twelve runs pass. The same case with no beat of the next frame offered raises UL_CUT by 1
on both RTLs. A probe of the receive ports (commit 8d0abb0, runs `reset_half` and `reset_quarter`) asserts the reset
at nine offsets in the fh_clk cycle after a downlink frame's last beat and at ten in the ant_clk cycle after an
uplink packet's last PRB; the frame is delivered and the packet sent whole at every offset, with DL_RX_CUT and
UL_CUT unchanged, as interface 7.1 states.

Flow:

- Commit 5b7afb2: global placement holds each input port's buffer at its pin and lets it go for legalization. In run
  r25 the placer had put `fh_tx_ready`'s buffer 102 um from its pin, a port net of 15.1 fF, which the timing
  abstract lumps into one pin capacitance; that failed the abstract check at SS.
- Commits 7b7f986, 79da15e and 67a65f1: the ECO's clock trim (below, section 3).
- Commit c5a205f: a second ECO pass on the first pass's routed database (section 3).
- Commits ef393b3 and 28ae35b: the threshold-voltage pass (section 3).
- Commit 68c6cd3, after these runs' placement: any cell that rests inside the PLL keep-out after global placement
  moves to its nearer edge. CI's placement, without the timing-driven passes, had left a half-divider inverter there
  and the floorplan check failed. On run r26's global placement the step has one cell to move,
  `scan_enable_leaf_110`, a scan-enable buffer that the scan-chain stage removes and rebuilds, and the floorplan
  check passes on run r26's scan-chain and placed databases; the flow at HEAD rebuilds every stage, since the
  script changed.

2 Runs
======

Run r26 is `make gds views THREADS=8` from a clean checkout of commit 5b7afb2 with an empty build folder and an
empty HOME, from 04:53 on 2026-12-25. During its hold stage the checkout moved to commit 7b7f986, which changes only
the ECO stage's files and documents. Its first ECO attempt stopped by hand after the clock trim, which left the
worst crossing pair at 51.0 ps. With commit 79da15e the stage ran again (06:51 to 07:58), and the final stage read
setup at SS -22.0 ps on 17 endpoints (TNS -92.6 ps); its `make signoff` was stopped after 20 minutes.

Run r27 takes run r26's stages up to the detailed route, copied with their content stamps into a checkout of
commit 67a65f1, and ran `make gds views` from the ECO stage (08:02 to 08:58). Its final stage read setup at SS -6.4
ps on one endpoint, hold at FF -2.6 ps on one and 14 pins up to 5.9 ps over the slew limit at FF. The same
checkout at commit c5a205f ran the second ECO pass (08:59 to 09:57), and at commit ef393b3 the threshold-voltage
pass, the final stage and the views (to 10:25). The sign-off command then failed its GDS check on 26 database
shapes: the threshold-voltage pass had written its database after extracting, which drops the router's patches
(commit 28ae35b mends it), so that run was stopped. At commit 28ae35b `make gds views` ran the threshold-voltage
pass, the final stage and the views again (10:50 to 11:20). The sign-off command (`signoff run signoff/fhc.toml
--record -j 8`, 11:20 to 11:54) and the project's checks, each with the final database and SPEF as `make signoff`
gives them, then ran in the same checkout side by side, with an empty HOME. A first start of the project's checks
from the command line took the placement-stage database by default and was stopped; its reports are not used.

Stage times (`make` logs, s), against run r25:

========================= ======= ======= =======
Stage                      r26     r27     r25
========================= ======= ======= =======
synthesis                  97      -       77
global placement           209     -       177
placement                  140     -       113
clock tree                 466     -       362
hold                       686     -       640
global route               422     -       473
detailed route             2,386   -       2,039
ECO                        3,180   2,817   3,694
second ECO pass            -       3,497   -
threshold-voltage pass     -       1,048   -
final                      412     403     485
views                      208     204     257
========================= ======= ======= =======

Figures at each stage, func at SS (runs r26 and r27 share every stage up to the detailed route):

::

    placement        core_clk WNS -9.5 ps, TNS -9.7 ps (ideal clocks; r25: +3.0)
    clock tree       worst slack +8.09 ps
    global route     0 overflow, 944,938 um; repair from -42.4 to +14.4 ps (95 buffers, 26 resized)
    detailed route   23,846, 2,659, 1,456, 31, 4, 4 and 0 violations in seven iterations, 0 antenna

Input port nets after placement (run r26, distance from pin to buffer): 739 of the 812 buffered and unbuffered
input ports within 5 um, the longest held one 24.2 um (`fh_rx_data[0]`, beside the section tables), `fh_tx_ready`
2.2 um (run r25: 102.1 um).

3 ECO stage
===========

The clock trim of release 1.1 left the west band at 44.6 ps in run r25. Read again with each swap's refusal named,
the six AXI write-data pairs stopped on the launch bound: their gate clone also clocks `high_word`, whose path had
10.9 ps of setup slack before the repair and 47.0 after it, and the first swap would have left it 3.2 ps.

On run r26's routed database the trim of release 1.1 stopped at 51.0 ps, on different pairs and bounds:

- AXI read data (`response_read_data` to `axi_rdata`, 51.0 ps at SS): the only cell above the early pins is their
  gate, whose eight pins spread by 17 ps; the latest of them stood 1 ps ahead of core_clk's late end, which no
  trimmed pin may pass.
- AXI address (`request_address` to `access_address`, 43.3 ps): the address decode launched there had +1.7 ps.
- fronthaul receive data (`port_data` to `capture_data`, 42.0 ps): gates whose late pins reach the late end.

Commit 79da15e let a pair over 36 ps take a launched path down to -10 ps, for the setup repair after the trim to
win back, and move pins past the late end up to 75 ps after the clock's early end, 5 ps inside the skew limit. The
trim then ended at 34.8 ps, and the setup repair saw +6.3 ps, but the ECO's route releases every wire, and on the
extracted result the address decode stood at -22.0 ps at SS (run r26). Commit 67a65f1 keeps the 15 ps launch
margin for every pair and repairs setup by sizing and pin swaps ahead of the trim, with 30 ps of margin at SS: 15
endpoints, 9 cells resized and 5 pin swaps, from -5.0 to +30.3 ps. The trim then made 130 swaps over 1,867
pairs, from 56.1 to 34.8 ps (67 pairs left between 30 and 34.8 ps). The first pass went on: slew (3 drivers resized,
one net split), hold at FF (50 and 4 buffers), setup at SS +16.9 ps before the route; 66 cells new, resized or
moved; every wire released and routed again, 0 violations after seven iterations.

On the extracted result the route had moved paths past the repairs' 5 ps margins: setup at SS -6.4 ps (the
address decode into a clock gate's enable, `access_address[6]` to `_113015_/ENA`, behind a BUFx2 that the route
left with 173 ps of slew), hold at FF -2.6 ps (a scan path, `entry_symbol[10][14]` to `entry_symbol[9][16]/SI`,
in func and shift) and 14 pins of one net up to 325.9 ps of slew at FF. Commit c5a205f runs the stage a second time
on its own routed database, with parasitics extracted from its final wires, no trim, and the untouched nets'
wires kept. It split the slow net (`place6668`, 38 of 76 loads to a copy), added 12 hold buffers at FF and sized
one cell for setup (+8.2 ps); 13 cells new, resized or moved. Its route stopped twice on DRT-1231, at
`u_packer.frame_symbol[20]_reg/SE` and then at two more cells that the ECO had not touched, and the third attempt
released every wire (0 violations after seven iterations). On the extracted result setup at SS stood at -0.1 ps on
one endpoint, the same address decode.

Commit ef393b3 adds the threshold-voltage pass (flow/eco_vt.tcl), whose report (`build/flow/8_eco3.rpt`) is:

::

    check  func  ss setup     -0.1  hold      5.8  slew pins 0
    check  func  ff setup    361.2  hold      4.8  slew pins 0
    check  shift ff setup    827.3  hold      4.8  slew pins 0
    setup  u_control_regs.access_address[6]_reg SDFHx2_ASAP7_75t_R -> SDFHx2_ASAP7_75t_L
    check  func  ss setup     26.5  hold      5.8  slew pins 0
    check  func  ff setup    361.3  hold      4.8  slew pins 0
    check  shift ff setup    827.3  hold      4.8  slew pins 0

One swap of the launch register mends the address decode. On run r27's first-pass database the same pass, run by
hand while it was written, took the same path from -6.4 to +18.4 ps with the same swap and hold at FF from -2.6 to
+1.5 ps with one inverter made slower, and its swap of the slow net's driver to SLVT left 12 of the 14 pins over
the slew limit, which the second ECO pass mends by splitting the net.

Hold cells: 687 delay cells at SRAM inputs, then 2,220, 1,150, 0 and 1,127 in the hold rounds, 271 at global route,
54 in the first ECO pass and 12 in the second, 5,521 in all (run r25: 5,755).

4 Sign-off
==========

The sign-off command (`build/flow/signoff.log`): SIGNOFF PASS, 27 passed; not applicable: lock (the checkout has
no lock folder beside it), frozen, antenna, rebuilt, levels, faults, record (17 figures written to
`runs/signoff.csv`). The bench passed with its new tests (16 of 16 items), coverage 100% of lines and branches,
mutants 27 of 30 and 20 of 20 in control logic (survivors 5, 14 and 24), gate-level benches 24 of 24. Slack with
extracted parasitics and propagated clocks (ps):

============ ============ ============ ============
Mode          Corner       Setup WNS    Hold WNS
============ ============ ============ ============
func          SS           +26.5        +5.8
func          TT           +247.8       +5.7
func          FF           +361.3       +4.8
shift         SS           +760.6       +30.0
shift         TT           +803.8       +15.8
shift         FF           +827.3       +4.8
============ ============ ============ ============

TNS 0 in every mode and corner. Slew at most 307.4 ps at SS, 263.2 at TT, 274.1 at FF (320); capacitance at most
11.7 fF (23.0); clock slew at most 28.9 ps at TT (60). Static drop at TT: 1.10% on VDD and 1.14% on VSS at 139.4 mW
(2%), worst at core tree buffers `core_clock_node_3_50` and `core_clock_node_3_48`. DRC 0, LVS 7 of 7, routing 0
shorts and 0 opens, 759,010 um of wire, 15,724 um2 of standard cells, 74,241 synthesized cells.

Project checks (`build/flow/project_checks.rpt`):

::

    PASS  check_final        (SLVT 3,813 of 89,810 standard cells, 4.25%)
    PASS  scan_shift
    PASS  reset_xcheck
    PASS  divider_phase
    FAIL  clock_targets      (core_clk insertion at SS alone)
    PASS  clock_targets_fault
    PASS  forwarded_clocks
    PASS  abstract_check
    PASS  mutant_equivalence

Clock targets (`build/flow/clock_targets_ss.rpt`, `_ff.rpt`):

::

    clock             min     mean      max   limit           skew   limit       (SS)
    core_clk        288.2    324.1    358.7   350.0 FAIL      70.5    80.0 PASS
    half_clk        341.5    362.6    384.8   420.0 PASS      43.3    80.0 PASS
    quarter_clk     308.1    323.3    333.1   420.0 PASS      25.0    80.0 PASS
    clock             min     mean      max   limit           skew   limit       (FF)
    core_clk        203.8    233.2    256.6   350.0 PASS      52.8    80.0 PASS
    half_clk        231.2    243.6    259.6   420.0 PASS      28.4    80.0 PASS
    quarter_clk     211.0    219.0    227.0   420.0 PASS      16.1    80.0 PASS

Inter-tree skew, worst per band and direction, SS / FF against 40 ps: north core to half 31.4 / 23.0, half to core
34.5 / 16.1; west 32.6 / 9.9 and 34.0 / 8.0; south core to quarter 18.2 / 29.0, quarter to core 13.8 / 29.5; macro
rows 28.0 / 5.1 and 28.8 / 10.2. Every band and direction passes at both corners (run r25: west, half to core,
44.1 ps at SS). Forwarded clocks, pin less the mean of the port registers: fh_clk +14.1 / +11.0, axi_aclk +5.8 /
-1.1, ant_clk +0.5 / -1.3 ps (30); duty cycle at SS 51.49%, 51.44% and 50.52%.

The timing abstract's check (`build/flow/abstract_check.log`) passes at both corners, 0 of 6,232 slacks outside
6 ps; the worst differences are +1.71 ps (setup, `ant_dl_ready`) and +1.65 ps (hold, `fh_rx_data[4]`) at SS, and
+0.64 and +1.06 ps at FF (run r25: 8.3 ps on `fh_tx_ready` at SS). The check rejected its planted wrong arc of
`ant_ul_valid` and the planted SDC, as it must.

5 Run r25 and run r27
=====================

==================================== ===================================== =====================================
Figure                               Run r25 (RTL of commit 3dd3cb6)        Run r27 (RTL of commit 2399155)
==================================== ===================================== =====================================
Synthesized cells                    74,173                                74,241
Placed cells                         90,058                                89,810
Hold cells, total                    5,755                                 5,521
Standard-cell area                   15,747.6 um2                          15,724 um2
Power, workload at TT                139.4 mW                              139.4 mW
Setup, SS func                       +8.7 ps                               +26.5 ps
Hold, FF func / FF shift             +2.6 / +2.6 ps                        +4.8 / +4.8 ps
core_clk insertion, SS               296.6 to 362.8 ps                     288.2 to 358.7 ps
Worst inter-tree skew, SS            44.1 ps (west, half to core)          34.5 ps (north, half to core)
Abstract against flat, worst         8.3 ps (SS)                           1.7 ps (SS)
Static drop VDD / VSS                1.21% / 1.14%                         1.10% / 1.14%
Wire                                 760,012 um                            759,010 um
==================================== ===================================== =====================================

6 Open
======

- core_clk insertion at SS, 288.2 to 358.7 ps against 350 (pending row `clock_tree_targets`); the trim's late-end
  rule now trades it for the inter-tree skew.
- The timing abstract's missing arcs for the clock, reset, mode and scan ports and its missing shift, TT and power
  views (pending row `timing_views`).
- The ECO route's DRT-1231 at pins of untouched registers (`u_packer.frame_symbol[20]_reg/SE` and two more in the
  second pass) is not understood; the stage falls back to a full reroute, which moves paths by up to 23 ps.
- The threshold-voltage pass's slew step swaps only the driver's flavour; on the first pass's database that left 12
  of 14 pins over the limit, which the second ECO pass mends by splitting the net.
- The section heading of the second ECO pass in flow/settings.tcl lacked the blank line that the settings stamps
  expect, so its settings were stamped without their body in runs r26 and r27; the commit of this record adds it, after the runs.
- The Murphi reorder models do not model `dl_enable` or a cut frame waiting for space; they were not rerun.

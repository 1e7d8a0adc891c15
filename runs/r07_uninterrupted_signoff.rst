.. =============================================================================
.. r07_uninterrupted_signoff.rst  Uninterrupted make signoff from a clean checkout
.. =============================================================================

=====================================================
r07 Uninterrupted make signoff from a clean checkout
=====================================================

1 Run
=====

`make signoff THREADS=8` ran once, without a stop, in a fresh clone of commit a556463 with an empty `build/` and an
empty HOME (`env -i` with PATH, FLOW_HOME, PDK_ROOT, PDK and PYTHON_EXE only), from 13:08 to 16:17 on
2026-12-21 (3 h 9 min). It rebuilt the block from the RTL to GDS and views, ran the whole sign-off command with `--record`, and
then every project check. Its flow and RTL are those of run r06 after the ECO stage was switched off (commit
6155aef), with the shift SDC's forwarded-clock minimum output delay back at 0 (commit 7368e56). The make target
ended with an error (make status 2), because the project's clock-tree check fails its targets (section 2).

Every stage gave the same result as in r06: the same cell count, the same 959,901 signal vias, the same timing to
the tenth of a ps and the same sign-off figures, so `runs/signoff.csv` is unchanged by the run's `--record`, and
the layout picture of r06 (`images/routed_r06.png`) shows this run's layout too.

================================ ========== ===============================================================
Stage                            Time (s)   Result
================================ ========== ===============================================================
synthesis                        130        74,016 cells
floorplan, grid, scan swap       46         die 284.904 x 203.310 um, 1,568 port buffers
global placement                 289
scan chains                      6          14 core chains of 1,544 or 1,545, half 748, quarter 866
detailed placement               197
clock tree and setup repair      537
hold repair at FF, func          186        2,501 hold buffers
hold repair at FF, shift         95
global route                     65         no overflow, 942,587 um of wire
detailed route                   4,563      0 DRC violations, 0 antenna violations, peak 39.7 GB
ECO                              0          off in the settings, database passed on
final                            751        fill, SPEF, timing per mode and corner
GDS                              24
views                            339        LEF, Liberty at SS and FF, netlist, SPEF, SDC
sign-off command                 about 2,845
project checks                   about 1,240
================================ ========== ===============================================================

2 Clock trees
=============

The project's clock script on the final database with its SPEF, one corner a session, in ps (the same as r06):

============ ===================== =========== ===================== =========== ================
Clock        SS insertion          SS skew     FF insertion          FF skew     Limit
============ ===================== =========== ===================== =========== ================
core_clk     341.8 to 430.7        88.9        229.0 to 291.3        62.3        350 ps, 80 ps
half_clk     342.0 to 407.1        65.1        226.3 to 275.1        48.8        420 ps, 80 ps
quarter_clk  344.6 to 365.5        20.9        215.2 to 234.7        19.5        420 ps, 80 ps
============ ===================== =========== ===================== =========== ================

Inter-tree skew at crossing registers, worst per band against 40 ps: north 52.3 SS / 39.3 FF (core_clk to
half_clk), west 35.7 / 28.1, south 52.5 SS / 61.7 FF (quarter_clk to core_clk). The planted case of the clock
check (one quarter_clk leaf cluster delayed) was rejected on quarter_clk skew, as it must be: the check's
`clock_targets_fault` passed for the first time in a `make signoff`.

3 Timing
========

The final stage's timing, extracted parasitics, one mode and corner a session, in ps:

======= ====== ============ ============ ============ ============ ================
Mode    Corner Clock        Setup WNS    Setup TNS    Hold WNS     Failing (s / h)
======= ====== ============ ============ ============ ============ ================
func    SS     core_clk     -232.9       -8,038.0     +16.7        109 / 0
func    SS     half_clk     +184.7       0            +0.4         0 / 0
func    SS     quarter_clk  +445.5       0            +17.8        0 / 0
func    FF     core_clk     +184.2       0            -20.1        0 / 87
func    FF     half_clk     +437.9       0            -8.8         0 / 2
func    FF     quarter_clk  +596.5       0            +5.0         0 / 0
shift   SS     scan_clk     +374.2       0            -87.8        0 / 3
shift   FF     scan_clk     +362.3       0            -58.6        0 / 3
======= ====== ============ ============ ============ ============ ================

The three shift misses of the final stage are the forwarded clock outputs, timed as data in shift against the mean
scan_clk arrival with a minimum output delay of 0 (commit 7368e56; in r06 it was a tenth of the scan period). The
final stage's shift timing holds `scan_en` at 1 and so leaves the registers behind clock gates untimed; sign-off
times them (section 4).

4 Sign-off
==========

The whole sign-off command (`signoff run signoff/fhc.toml --record -j 8`, about 47 minutes) ended as follows.

::

    SIGNOFF OPEN fhc (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Both open checks fail only on items of `signoff/pending`. Their failing items:

::

    slack       setup/func/SS      -232.9 ps  spill_read[0] to u_ul_staging.u_low.u_macro/wd_in[44]; 109 endpoints, 8.038 ns
    slack       hold/func/TT       -6.1 ps    fh_rx_keep[10] to u_fh_rx_port.port_keep[10]_reg/D; 4 endpoints
    slack       hold/func/FF       -20.1 ps   u_fh_rx_port.port_data[26] to capture_data[26]/D; 89 endpoints, 0.663 ns
    slack       hold/shift/SS      -96.2 ps   scan_in[14] to u_ul_staging.spill[2][232]_reg/SI; 194 endpoints
    slack       hold/shift/TT      -74.7 ps   scan_in[14], 390 endpoints
    slack       hold/shift/FF      -69.2 ps   scan_in[0] to capture_data[381]_reg/SI; 791 endpoints, 21.84 ns
    slack       output_hold/shift  -94.0 ps SS, -76.5 TT, -63.3 FF: scan_clk to axi_aclk (3 ports at SS and TT,
                                   38 outputs at FF)
    electrical  slew/func/SS and slew/shift/SS: 33 pins up to 365.9 ps against 320 (_104394_/A2)
    electrical  port_buffers: the 16 scan_in ports meet their first flop with no buffer

The shift hold misses at FF include the functional D paths of registers behind clock gates, such as
u_fh_rx_port.port_data[26] to capture_data[26], which the flow's shift sessions never timed (`scan_en` held at 1
passes no clock edge through a gate in the timer). Drop: ir passed, 136.2 mW. DRC: routing left 0; drc passed.
LVS: 7 of 7 items passed. Antenna: not applicable (no rules in the kit). rtl, equiv, gatesim, crossings, clocks,
sdc, constrained and exceptions passed every item.

The project's checks:

======================= ======== =====================================================================
Check                   Result   Figures
======================= ======== =====================================================================
floorplan and scan      passed   SLVT 3.22% of cells, 16 chains
scan shift              passed   16 chains, 23,236 flops
four-state reset        passed
clock targets           failed   core_clk insertion and skew at SS, north and south bands (section 2)
clock check fault       passed   the delayed quarter_clk branch is rejected
forwarded clocks        passed   pin less mean: fh_clk +14.7, axi_aclk -14.9, ant_clk +28.1 at SS; +14.4, -7.0, +18.0 at FF
mutant proofs           passed   three survivors equivalent, every planted case rejected
======================= ======== =====================================================================

5 What followed
===============

The sign-off reports of this run gave the causes that commits cda2522 to d0088d9 address, judged at placement and
global route and not yet through a whole run: the staging buffer's select registers get a copy for each 16-bit
slice, hold is repaired in rounds with delay cells at the SRAM inputs first and with SS loaded so that setup at
SS is kept, `scan_en` is left free in the flow's shift sessions, the `scan_in` ports get buffers, and the
forwarded clocks are clocks in shift as in func.

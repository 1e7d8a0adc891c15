.. =============================================================================
.. r06_clean_checkout_pass.rst  Second full pass, from a clean checkout
.. =============================================================================

==============================================
r06 Second full pass, from a clean checkout
==============================================

1 Run
=====

`make signoff THREADS=8` ran in a fresh clone of commit 9c5b56d with an empty `build/` and an empty HOME. It
stopped in the ECO stage (section 4). Commit 6155aef then switched the ECO stage off, and `make signoff` was started
again in the same clone after `git pull`. Its content stamps kept every stage up to detailed routing, and it went on
from the ECO stage through final, GDS, views, the whole sign-off command and the project's checks. The run differs
from r05 in the port buffers, the scan-enable tree built by location, hold repair in both modes, register names
kept by synthesis and the rebuilt clock trees.

The stages took the times below on 8 threads.

================================ ========== ===============================================================
Stage                            Time (s)   Result
================================ ========== ===============================================================
synthesis                        114        74,016 cells, 11,851 um2 of standard cells, 8 SLVT
floorplan, grid, scan swap       45         die 284.904 x 203.310 um (fixed), 47.8%, 1,568 port buffers
global placement                 242        timing-driven
scan chains                      4          14 core chains of 1,544 or 1,545, half 748, quarter 866;
                                            1,092 scan-enable buffers in three levels
detailed placement               154
clock tree and setup repair      477        1,533 gate clones, leaf and crossing balance, SS WNS -11.7 ps
                                            (estimated)
hold repair at FF, func          165        2,501 hold buffers, -206.4 to -1.5 ps (estimated)
hold repair at FF, shift         97         10 hold buffers, -39.8 to +10.0 ps (estimated)
global route                     82         no overflow, 942,587 um of wire
detailed route                   4,403      0 DRC violations, 0 antenna violations, about 41 GB
ECO                              -          repairs done, route stopped with DRT-1231 (section 4)
final                            786        136,858 fill and decap cells, SPEF, timing per mode and corner
GDS                              27         959,901 signal vias, all in the stream
views                            374        LEF, Liberty at SS and FF, netlist, SPEF, SDC
================================ ========== ===============================================================

2 Clock trees
=============

The project's clock script measured the final database with its extracted SPEF, one corner a session. Insertion
is from the core_clk edge at its port, in ps.

============ ===================== =========== ===================== =========== ================
Clock        SS insertion          SS skew     FF insertion          FF skew     Limit
============ ===================== =========== ===================== =========== ================
core_clk     341.8 to 430.7        88.9        229.0 to 291.3        62.3        350 ps, 80 ps
half_clk     342.0 to 407.1        65.1        226.3 to 275.1        48.8        420 ps, 80 ps
quarter_clk  344.6 to 365.5        20.9        215.2 to 234.7        19.5        420 ps, 80 ps
============ ===================== =========== ===================== =========== ================

Between the trees, the worst difference of capture and launch arrival at the crossing registers is given below, in
ps, against 40 ps. The west band, 177.6 ps at SS in r05, is within the target at both corners.

============ ============= ============= ======== ========
Band         Launch        Capture       SS       FF
============ ============= ============= ======== ========
north        core_clk      half_clk      52.3     39.3
north        half_clk      core_clk      33.0     30.3
west         core_clk      half_clk      35.7     28.1
west         half_clk      core_clk      32.1     25.5
south        core_clk      quarter_clk   46.7     55.3
south        quarter_clk   core_clk      52.5     61.7
============ ============= ============= ======== ========

The forwarded clocks met their 30 ps bound: fh_clk +14.7, axi_aclk -14.9 and ant_clk +28.1 ps at SS, and +14.4, -7.0
and +18.0 ps at FF. The sign-off clocks check passed every item, clock pin slew at TT included (266.5 ps on 1,918
pins in r05).

3 Timing
========

The final stage timed each mode and corner in a session of its own with the extracted parasitics, in ps.

======= ====== ============ ============ ============ ============ ================
Mode    Corner Clock        Setup WNS    Setup TNS    Hold WNS     Failing (s / h)
======= ====== ============ ============ ============ ============ ================
func    SS     core_clk     -232.9       -8,038.0     +16.7        109 / 0
func    SS     half_clk     +184.7       0            +0.4         0 / 0
func    SS     quarter_clk  +445.5       0            +17.8        0 / 0
func    FF     core_clk     +184.2       0            -20.1        0 / 87
func    FF     half_clk     +437.9       0            -8.8         0 / 2
func    FF     quarter_clk  +596.5       0            +5.0         0 / 0
shift   SS     scan_clk     +374.2       0            +38.3        0 / 0
shift   FF     scan_clk     +362.3       0            +3.2         0 / 0
======= ====== ============ ============ ============ ============ ================

The worst setup path starts at u_ul_staging.spill_read[0]_reg, whose output selects the staging spill queue's read
mux through 28, 50 and 77 loads, and ends at u_ul_staging.u_low.u_macro/wd_in[44] after three HB4xp67 hold buffers
(about 370 ps at SS) that the FF hold repair put there for the SRAM's input hold. Since commit 02bafef synthesis
keeps the read mux behind the address flops, as the RTL writes it. The final stage's shift timing (hold +38.3 ps at SS)
does not show the hold misses from scan_in that the sign-off command finds (section 6); the difference is not yet
explained.

4 ECO
=====

The ECO stage repaired at its corners with the SPEF of the routed database, each step in a session of its own, and
printed the following (estimated for the repaired rows).

::

    step      mode   corner check    WNS (ps)    under 0  under margin
    before    func   ff     setup       184.2          0             0
    before    func   ff     hold        -20.1         89           207
    repaired  func   ff     hold          1.1          0             1
    before    shift  ff     setup       362.3          0             0
    before    shift  ff     hold          3.2          0             1
    repaired  shift  ff     hold          9.0          0             0
    before    func   ss     setup      -232.9        109           109
    before    func   ss     hold         17.8          0             0
    repaired  func   ss     setup       -28.1          3             3

Its detailed route walked the whole die, as the first route did, peaked at 41.3 GB, and after about 50 minutes
stopped with `[ERROR DRT-1231] Pin u_reorder.window_expected\[5\]\[6\]_reg/D does not have access point`, a register
that the ECO did not touch. No database was written. The stage is switched off until it handles that case
(eco_stage in signoff/pending).

5 Layout
========

The routed block is shown below, M4 in blue and M5 in orange over the filled rows.

.. image:: images/routed_r06.png
   :width: 700

6 Sign-off
==========

The whole sign-off command (`signoff run signoff/fhc.toml --record -j 8`, 48 minutes) ended as follows.

::

    SIGNOFF FAIL fhc (not signed off): 23 passed; failed: rtl, clocks, sdc; open: slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

rtl and clocks failed only because their pending rows from r05 had nothing left to cover ("nothing fails under the
pending row ... remove the row"): every other item of both passed, so the rows are removed. sdc failed on the shift
mode's minimum output delay of the forwarded clocks (500 ps, where the check allows at most 0), which commit 0386226
had set; commit 7368e56 puts it back to 0. The failures by class follow.

=============== ================================================================ =====================================
Class           Finding                                                          Now
=============== ================================================================ =====================================
setup           -232.9 ps at SS in func, 109 endpoints, 8.04 ns in all            open (fhc:slack)
hold            -20.1 ps at FF in func (89 endpoints), -6.1 ps at TT (4); in      open (fhc:slack)
                shift -96.2 ps at SS (194), -69.2 ps at FF (791), from scan_in
                into each chain's first SI; output hold in shift -2.7 ps at FF
electrical      slew up to 366 ps against 320 ps on 33 pins at SS; the 16          open (fhc:electrical)
                scan_in ports meet their first flop with no buffer
sdc             shift minimum output delay of the forwarded clocks above 0        fixed in 7368e56
rtl             passed every item (289 unmatched registers in r05)                row removed
clocks          passed every item (clock pin slew 266.5 ps in r05)                row removed
drop            passed (ir), 136.2 mW                                            passed
DRC             0 after detailed routing; sign-off drc passed                    passed
LVS             metal and vias traced to the cells' pins, 7 of 7 items             passed
antenna         the kit has no antenna rules                                       not applicable
=============== ================================================================ =====================================

The project's own checks on the final database and netlist gave the following.

======================= ======== =====================================================================
Check                   Result   Figures
======================= ======== =====================================================================
floorplan and scan      passed   SLVT 2,910 of 90,368 cells (3.22%), 16 chains, 23,236 scan flops
scan shift              passed   16 chains, 23,236 flops, 1,609 cycles
four-state reset        passed
clock targets SS        failed   core_clk insertion and skew, north and south bands (section 2)
clock targets FF        failed   south band (section 2)
clock check fault       failed   the planted case could not legalize its buffers on the filled database
forwarded clocks        passed   28.1 ps worst at SS, 18.0 ps at FF
mutant proofs           passed   three survivors equivalent, every planted case rejected
======================= ======== =====================================================================

The planted case of the clock check now removes the fill before it legalizes; the fix was not yet run through
`make signoff`.

7 Next
======

The ECO stage has to recover from DRT-1231 (destroy the wires of the nets on the named instance and route again)
or repair ahead of detailed routing, since each ECO route takes as long as the first. The spill queue's read select
needs a copy per load group, and hold repair at the SRAM inputs must not cost the slow corner's setup. The scan_in
ports need buffers and hold repair at SS in shift. The south band and the core tree's insertion are the clock items
left.

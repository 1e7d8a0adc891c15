.. =============================================================================
.. r22_eco_route_from_guides.rst   Run r22: clock trim on a whole run, and the ECO route's setup loss
.. =============================================================================

====================================================================================
r22 Clock trim on a whole run; the ECO route put a long net on M2 and lost setup
====================================================================================

1 Run
=====

Run r22 is `make final THREADS=8` of commit 9705595 (the trees of run r19, the ECO clock trim, setup margins of
10, 15 and 5 ps at the tree stage, global route and ECO, wide clock wires off) from run r18's placed database,
which is release 1.0's placement. It started at 06:49 on 2026-12-24. Its first ECO stage was cut off at 07:55, when the
machine's jobs were stopped; `make final` went on from the routed database at 08:18 and ended at 09:55.

========================= ======= ==========
Stage                      r22     r19
========================= ======= ==========
clock tree                 531     -
hold                       803     -
global route               525     -
detailed route             1,820   -
ECO (second start)         3,675   -
final                      606     -
========================= ======= ==========

Times in seconds from the `make` log. Run r19's column is empty, since its record gives no stage times.

2 Tree, hold and route
======================

The tree stage repeats run r19's trees. The hold rounds put in 626 HB1xp67 at the SRAM inputs, 2,282 cells in the
macro round, 1,126 in the round at both corners, none in the FF round and 1,265 in the shift round; the global
route's repair put in 417 more (and 30 and 67 buffers for slew and setup), 5,716 hold cells up to the route
against 8,768 in release 1.0 (run r17). Global route: 0 overflow, 953,174 um. Detailed route: 22,960, 2,442,
1,566, 31, 2, 2 and 0 violations, clean after iteration 6.

Routed and extracted, before the ECO stage (`make clock_targets` on the routed database with the ECO stage's
extraction): core_clk 306.2 to 372.1 ps at SS; the macro rows at 55.9 ps at SS, north 47.4 ps and south 45.5 ps at
FF into core_clk, every other band within 40 ps.

3 ECO stage
===========

Clock trim (`build/flow/8_eco.rpt`):

::

    trim     1865 crossing pairs, 325 swaps, 14 pairs left that no swap mends; worst of SS and FF 55.9 -> 34.2 ps

The repairs, each on the sign-off extraction of the routed database: slew at SS (12 pins over 320 ps, 7 drivers
resized, none left), hold at FF in func (-16.9 ps, 97 endpoints; 202 hold buffers), hold at FF in shift (-7.7 ps,
14 endpoints; 139 hold buffers), setup at SS (1.0 to 13.9 ps). 350 cells were new, resized or moved, and the nets
of 2,834 neighbouring cells were released with the touched ones. The first route attempt stopped on DRT-1231:

::

    [ERROR DRT-1231] Pin u_control_regs.prb_counts\[3\]\[2\]_reg/SE does not have access point
    route stopped on DRT-1231 at 1 pins
    route retry 1
    5 more nets released for 1 cells named by DRT-1231
    0 global-route overflow
    rerouted 3557 nets, 0 DRC violations, 0 antenna violations
    after     func   ss     setup       -77.5         40            43
    after     func   ss     slew       -140.5         14            16
    after     func   ff     hold          4.2          0           414
    after     shift  ff     hold          2.8          0            30

The retry routed clean, but setup at SS fell from +13.9 to -77.5 ps and 14 pins were at up to 460.5 ps of slew,
at both corners. The final stage's own timing (`final_timing_*.rpt`, extracted, one mode and corner a session):

======= ====== ===================================== ============
Mode    Corner Setup WNS (TNS, endpoints)            Hold WNS
======= ====== ===================================== ============
func    SS     -77.5 ps (-895.4 ps, 40), core_clk    +15.9
func    FF     +214.7                                +4.2
shift   SS     +1,558.9                              +31.5
shift   FF     +1,894.3                              +2.8
======= ====== ===================================== ============

4 Cause of the setup loss
=========================

Every failing path runs through one net, `net8514`, from the buffer `place8515` (BUFx5) at x = 8.5 um to 14
loads at x = 139 to 172 um. The worst path (`u_control_regs.access_address[6]_reg` to `response_read_data[24]_reg`)
spends 147.4 ps in that net's wire, and the load pins see 443 to 460 ps of slew. One of its loads, `_072531_`, was
resized by the setup repair (NAND2x1 to NAND2x1p5), so the net was among the touched nets, and the ECO route
routed it globally again and then in detail (`report_wire_length -detailed_route`, um):

============= ====== ====== ====== ====== ====== ========
Database       M2     M3     M4     M5     M6     Total
============= ====== ====== ====== ====== ====== ========
routed         8.0    11.6   142.1  12.8   19.2   193.6
after the ECO  116.9  27.0   49.9   3.4    4.6    201.7
============= ====== ====== ====== ====== ====== ========

Its guides tell the same: 21 on M2 and 24 on M4 from the global-route stage, 35 on M2 and 2 on M4 from the
ECO's global route. With the rest of the block already wired, the ECO's global route of 3,557 nets finds the
lower layers free enough and puts long runs there. Three variants of that global route were tried on run r22's
placed ECO database, each judged by the net's guides and by the slew estimated from the guides: as in the flow
(35 guides on M2; 561.7 ps estimated at `_109409_/A`), with the global-route stage's layer adjustments (the same
guides), and with the adjustments and `-resistance_aware` (32 on M2). None moves the net up.

The net's guides from the global-route stage are still in the placed ECO database and still cover its pins.
Commit bb9a8a9 therefore keeps a touched net's guides wherever they cover each of its pins (3,139 of run r22's
3,557 nets), and routes only the others globally again (418 nets: new nets and nets with a moved pin).

5 DRT-1231
==========

Since run r14, every ECO route that kept the untouched nets' wires stopped on DRT-1231 at a pin of a register
that the ECO had not touched (two scan-enable pins in runs r14 to r18, `slot_data[0][379]_reg/D` in run r19,
`prb_counts[3][2]_reg/SE` here). What was read on this run and run r19:

- In every case the error comes in the router's second optimization iteration, a search-and-repair pass over
  its violations (run r19's log: line 2365, at 80% of iteration 2; run r22's: line 2697), and not in the pin
  access that opens the route.
- `pin_access` alone on run r19's placed ECO database and on its routed database, two threads each, gave the
  named pin one access point, and its summary counts no standard-cell pin without one (`#stdCellPinNoAp = 0`).
- On run r22's placed ECO database, a new pin access left the named pin's preferred access point where it was
  (M1, the same point in the cell), while it moved that of 707 of the 340,766 signal pins.
- With the guides kept (section 4) and the retry's nets released, the route of run r22's placed database stopped
  again in iteration 2, at another untouched pin, `u_fh_rx_port.port_data[250]_reg/SI`.

So the pin has an access point, and the router loses it in a repair pass over wires that it did not lay itself in
that session; why was not found (the router's source is not on this machine). A route that releases every wire has
never stopped on it (the first route of every run; the last ECO attempt tried on run r16's placed database, which
ended with 0 violations). Commit bb9a8a9 sets `eco(route_all)`: every ECO route releases every signal wire and
routes the whole block from its guides, which with section 4 are the global-route stage's guides for all but the
nets that the ECO changed. An attempt then costs about one detailed route (about 30 minutes here), against about
ten minutes to the stop plus a retry before.

6 Clock targets on the final database
=====================================

`make clock_targets` on run r22's final database and SPEF (`/var/cache` build, not committed):

::

    clock             min     mean      max   limit           skew   limit       (SS)
    core_clk        304.9    340.9    370.8   350.0 FAIL      65.9    80.0 PASS
    half_clk        346.7    365.5    389.5   420.0 PASS      42.7    80.0 PASS
    quarter_clk     297.0    338.1    360.8   420.0 PASS      63.8    80.0 PASS

At FF: core_clk 218.3 to 280.7 ps, half_clk 228.0 to 260.6, quarter_clk 203.9 to 232.3; skew 62.4, 32.5 and
28.4 ps; all pass. Inter-tree skew, worst per band and direction, SS / FF against 40 ps: north core to half 28.8 /
26.1, half to core 28.9 / 34.9; west 28.2 / 27.5 and 28.1 / 30.5; south core to quarter 22.9 / 30.0, quarter to
core 23.2 / 33.1; macro rows 34.0 / 8.2 and 28.5 / 17.6. The trim thus brings every band within 40 ps at both
corners on a whole run, as it did on run r19's database alone. The crossings that end on a clock gate's enable
(not judged) span -69.0 to -7.7 ps at SS.

7 Decision and open
===================

- Commit bb9a8a9: guides kept where they cover the pins, and every ECO route from the guides
  (`eco(route_all)` 1). Its first test is the ECO stage of run r23 (see its record).
- core_clk's insertion at SS: 370.8 ps against 350 on this run's final database; the late end is the same leaf
  structure as in run r19 (slow gate clones at the leaves).
- The cause of DRT-1231 inside the router stays unknown; the flow no longer keeps wires, so it no longer meets it.

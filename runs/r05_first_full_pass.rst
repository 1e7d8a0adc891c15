.. =============================================================================
.. r05_first_full_pass.rst  First pass to GDS and the whole sign-off run
.. =============================================================================

=================================================
r05 First pass to GDS and the whole sign-off run
=================================================

1 Run
=====

The frozen RTL (commit 1f1b5f0) was taken from synthesis to GDS with the flow of commit 3515e87
(`make gds`, 8 threads) and then through the whole sign-off command and the project's checks. Three things
departed from a plain `make signoff`:

- The ECO stage failed in its first round (section 4), so the final stage read the routed database as it was
  (`8_eco.odb` is a copy of `7_2_route.odb`), and the final, GDS and view stages were started by hand with the
  flow's own scripts.
- Two reasons in the functional SDC were rewritten after the run had passed placement (comments only, commit
  3515e87), so `make signoff` was given the built databases as up to date (`-o`) instead of rebuilding them.
- The sign-off configuration gained two [[allow]] entries and one [[crossing]] entry (section 6) while the run went
  on. The structure and crossings checks were run again with them (`--only structure,crossings`) and both passed.

The stages took the times below on 8 threads.

================================ ========== ===============================================================
Stage                            Time (s)   Result
================================ ========== ===============================================================
synthesis                        65         76,082 cells, 11,967 um2 of standard cells, 8 SLVT
floorplan, grid, scan swap       41         die 284.904 x 203.310 um, 48.0%
global placement                 255        timing-driven
scan chains                      5          14 core chains of 1,545 or 1,546, half 747, quarter 866
detailed placement               175        core_clk WNS -24.7 ps (one endpoint), ideal clocks
clock tree and setup repair      330        1,472 gate clones, three trees, crossing balance
hold repair at FF                180        2,606 hold buffers
global route                     69         no overflow, 1,002,570 um of wire
detailed route                   4,304      0 DRC violations, 0 antenna violations, 40.6 GB peak
ECO, hold round                  -          failed, GRT-0116 (section 4)
final                            580        138,401 fill and decap cells, SPEF, timing per mode and corner
GDS                              15         987,643 signal vias, all in the stream
================================ ========== ===============================================================

2 Clock trees
=============

The tree stage read its own placement through to the trees with SS views only. The crossing balance printed the
following (bands here are named by a rule that took the section tables for the top of the macro rows, so the
fronthaul band reads "west" and the AXI band "north").

::

    band     divided      core divided (ps)    core (ps)      steps
    west         634       397        457.4        437.8          1
    north         43        43        440.6        429.8          2
    south        866       867        410.7        410.1          0

The project's clock script measured the database after hold repair with parasitics estimated from placement, and
the final database with its extracted SPEF (finding R9). Insertion is from the core_clk edge at its port.

============ ======================== ============= ======================== ============= =================
Clock        SS insertion, final      SS skew       FF insertion, final      FF skew       Limit
============ ======================== ============= ======================== ============= =================
core_clk     264.7 to 489.7 ps        225.0 ps      186.7 to 307.4 ps        120.7 ps      350 ps, 80 ps
half_clk     279.7 to 430.4 ps        150.7 ps      190.1 to 304.4 ps        114.4 ps      420 ps, 80 ps
quarter_clk  235.1 to 329.6 ps        94.5 ps       152.7 to 212.0 ps        59.3 ps       420 ps, 80 ps
============ ======================== ============= ======================== ============= =================

After hold repair, with estimated parasitics, core_clk read 285.6 to 499.0 ps and 213.4 ps of skew at SS. Between
the trees, the worst difference of capture and launch arrival over the crossing register pairs of the final
database was 177.6 ps at SS and 101.3 ps at FF (half_clk to core_clk at the AXI front end), against 40 ps, and every
band was over at SS. The forwarded clocks met their 30 ps bound: fh_clk -11.5, axi_aclk +22.2 and ant_clk +7.8 ps at
SS, and -8.0, +19.5 and +0.6 ps at FF.

The means of each band agree, but single pairs do not. The delay step is one HB1xp67 cell per leaf net, which
drives up to 16 clock pins and adds about 130 ps at SS, far more than the 20 ps tolerance, and the core partners
that get it launch late into core logic: the worst setup path after the tree starts at such a register
(u_control_regs.access_address, delayed 131 ps) and misses by 28 ps. The core tree's maximum also comes from these
cells. The trunk from the clock entry to the middle of the die takes about 95 ps (a root buffer and one long-wire
buffer), and the leaf buffers that drive gate clones 30 um apart take 55 to 75 ps.

3 Timing
========

The final stage timed each mode and corner in a session of its own with the extracted parasitics.

======= ====== ============ ============ ============ ============ ================
Mode    Corner Clock        Setup WNS    Setup TNS    Hold WNS     Failing (s / h)
======= ====== ============ ============ ============ ============ ================
func    SS     core_clk     -118.9       -5,233.3     -25.9        187 / 1
func    SS     half_clk     +189.6       0            +21.4        0 / 0
func    SS     quarter_clk  +350.2       0            +31.3        0 / 0
func    FF     core_clk     +334.7       0            -34.8        0 / 35
func    FF     half_clk     +520.0       0            -30.2        0 / 51
func    FF     quarter_clk  +530.0       0            +1.4         0 / 0
shift   SS     scan_clk     +256.9       0            -58.5        0 / 2
shift   FF     scan_clk     +265.3       0            -54.3        0 / 25
======= ====== ============ ============ ============ ============ ================

Figures are in ps. The sign-off command's own timing is in section 6.

4 ECO
=====

The hold round at FF found 1,090 endpoints under its 5 ps margin and repaired none of them (the tool printed
"Unable to repair all hold checks within margin"). Its incremental global route then could not restore the
routed nets from guides (GRT-0304 on many nets, for example "Fail to restore routing segments from guides for net
_024616_") and stopped with GRT-0116. The routed database keeps no global-route guides, so the ECO stage must
write the guides at routing and read them back, or rebuild them before its incremental route. This is open.

5 Layout
========

The routed block is shown below, M4 in blue and M5 in orange over the filled rows. The M5 wiring runs north and
south through the channels between the banks, where the write and read buses cross the macro rows.

.. image:: images/routed.png
   :width: 700

6 Sign-off
==========

The whole sign-off command (`signoff run signoff/fhc.toml --record -j 8`, 37 minutes) ended as follows.

::

    SIGNOFF FAIL fhc (not signed off): 21 passed; failed: rtl, structure, crossings, slack, clocks, electrical,
    constrained; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its failures are listed below by class, with what followed.

=============== ================================================================ =====================================
Class           Finding                                                          Now
=============== ================================================================ =====================================
setup           -118.9 ps at SS in func, 187 endpoints, 5.23 ns in all            open (fhc:slack)
hold            -34.8 ps at FF in func (86 endpoints), -112.4 ps in shift          open (fhc:slack)
                (810 at FF), output hold in shift -98.5 ps to ant_clk
clocks          clock pin slew 266.5 ps at TT against 60 ps on 1,918 pins          open (fhc:clocks)
electrical      137 SE pins of the scan-enable tree up to 443 ps against 320,       open (fhc:electrical)
                one delay cell 1.3 fF over its capacitance limit
constrained     scan_in to the first SI of each chain had no bound in func          SDC bounds them; section 7
crossings       the last flop of each chain to scan_out, unlisted in func          listed as static; rerun passed
structure       axi_bresp[0] and axi_rresp[0] constant, axi_*addr[1:0] unread      listed with reasons; rerun passed
rtl             289 RTL registers without a named partner in the netlist          open (fhc:rtl)
drop            1.02% on VDD and 1.18% on VSS at 135.3 mW (workload, TT)           passed
DRC             no violation outside the rules that stock blocks break             passed (122 of 609 windows)
LVS             metal and vias traced to the cells' pins, 7 of 7 items             passed
antenna         the kit has no antenna rules                                       not applicable
=============== ================================================================ =====================================

The rtl check matches registers by name before it proves their next states. The registers that lost their names
are the ones it could not prove, and the proof of the final netlist against the synthesized one (equiv) and the
twelve bench runs on the final netlist (gatesim) both passed. Why synthesis leaves those registers with generated
names is the next item for synthesis.

The project's own checks on the final database and netlist gave the following.

======================= ======== =====================================================================
Check                   Result   Figures
======================= ======== =====================================================================
floorplan and scan      passed   33 of 33 items, SLVT 2,526 of 89,701 cells (2.82%)
scan shift              passed   16 chains, 23,244 flops, 1,610 cycles
four-state reset        passed   each of the four divider phases deposited
clock targets SS        failed   section 2
clock targets FF        failed   section 2
forwarded clocks        passed   22.2 ps worst at SS, 19.5 ps at FF
======================= ======== =====================================================================

The scan shift and the floorplan check first failed on the final netlist and database: the shift bench named the
scan ports bit by bit, which no longer matched the netlist's bus ports, and the check read wire shapes with a
method that a routed database's wires do not have. Both were fixed and run again. The planted fault of the clock
check was not run on this tree, whose quarter_clk skew it needs to pass first.

7 Changes that followed
=======================

The functional SDC now bounds scan_in and scan_out by one scan_clk period (set_max_delay -ignore_clock_latency, with
no hold check) instead of a false path, which the constrained check asks of a crossing. The checks constrained,
exceptions and sdc were run again on it (section 8). The sign-off configuration lists the two constant AXI response
bits, the unread byte address bits and the scan outputs in functional mode.

The next pass needs, in this order: a smaller delay step at the crossing bands (the HB1xp67 steps add 130 ps each
and drive whole leaf clusters), fewer registers a gate clone or a leaf buffer under each clone for the clock slew,
guides kept for the ECO stage's incremental route, a scan-enable tree with lower fanout, and register names that
survive synthesis.

8 Rerun of the constraint checks
================================

With the bounded scan ports, the three constraint checks were run again on the same final database
(`signoff run signoff/fhc.toml --only constrained,exceptions,sdc`).

::

    PASS  exceptions   3 of 3 items passed, 3039 s
    PASS  constrained  19 of 19 items passed, 3039 s
    PASS  sdc          21 of 21 items passed, 3040 s

The structure and crossings checks passed on their own rerun with the new configuration entries. Together with
the 21 checks that passed in the whole run, the checks that stay failed are rtl, slack, clocks and electrical, each
a row of signoff/pending.

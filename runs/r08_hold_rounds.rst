.. =============================================================================
.. r08_hold_rounds.rst    Whole run with the select copies and hold rounds
.. =============================================================================

=====================================================
r08 Whole run with the select copies and hold rounds
=====================================================

1 Run
=====

`make signoff THREADS=8` ran once, without a stop, in a fresh clone of commit d0088d9 with an empty `build/` and an
empty HOME, from 15:57 to 19:11 on 2026-12-21 (3 h 14 min). The
make target ended with an error (make status 2): the sign-off command failed on clocks, and the project's clock-tree
check fails its targets. Against run r07 it has the staging buffer's select copies
(commit cda2522, the one RTL change since the freeze), hold repair in four rounds with delay cells at the SRAM inputs
first, `scan_en` left free in the flow's shift sessions, buffers on the `scan_in` ports (commit ff41a26) and the
forwarded clocks as generated clocks in shift (commit d0088d9). The commits after d0088d9 up to the record change a
test case and documents only.

================================ ========== ===============================================================
Stage                            Time (s)   Result
================================ ========== ===============================================================
synthesis                        148        74,109 cells
floorplan, grid, scan swap       53
global placement                 319
scan chains                      6          14 core chains of 1,546 or 1,547, half 748, quarter 866; 16
                                            scan_in port buffers
detailed placement               234        core_clk +2.0 ps at SS (estimated, ideal clocks)
clock tree and setup repair      526
hold repair, four rounds         905        6,162 HB1xp67 at 1,489 SRAM inputs, then 86, 22 and 1,408
                                            hold buffers (func SS and FF, func FF, shift)
global route                     51         no overflow, 980,552 um of wire
detailed route                   4,397      0 DRC violations, 0 antenna violations, peak 40.9 GB
ECO                              1          off in the settings, database passed on
final                            684
GDS                              23
views                            330
sign-off command                 2,841
project checks                   1,121
================================ ========== ===============================================================

The routed block has 99,086 cells (r07: 90,390) and 16,234 um2 of standard cells without fill (r07: 15,582).

2 Timing
========

The final stage's timing, extracted parasitics, one mode and corner a session, in ps. The shift rows now time the
registers behind clock gates (`scan_en` left free), so they compare with sign-off's, not with r07's rows.

======= ====== ============ ============ ============ ============ ================
Mode    Corner Clock        Setup WNS    Setup TNS    Hold WNS     Failing (s / h)
======= ====== ============ ============ ============ ============ ================
func    SS     core_clk     -55.6        -827.6       +9.5         30 / 0
func    SS     half_clk     +73.9        0            -4.9         0 / 2
func    SS     quarter_clk  +210.3       0            +39.9        0 / 0
func    FF     core_clk     +293.7       0            -4.6         0 / 20
func    FF     half_clk     +411.5       0            -12.8        0 / 2
func    FF     quarter_clk  +486.3       0            +6.2         0 / 0
shift   SS     scan_clk     +1,648.2     0            -2.3         0 / 1
shift   FF     scan_clk     +1,899.8     0            -7.2         0 / 23
======= ====== ============ ============ ============ ============ ================

Against r07, setup at SS went from -232.9 ps (109 endpoints, 8.04 ns) to -55.6 ps (30 endpoints, 0.83 ns), and
hold at FF in func from -20.1 ps (89 endpoints) to -12.8 ps (22). No staging SRAM input is among the worst paths
that the final stage and sign-off report (a few per clock; all 30 failing endpoints were not listed). The worst
now end on clock-gate enables: `group_valid_reg` into the enable pins of the
cloned gates `_112844__clone_*`, whose clock arrives ahead of their registers'. The worst hold misses at SS are
two fronthaul inputs (`fh_rx_keep[13]`, `fh_rx_last`) into the receive port's first registers.

3 Sign-off
==========

The whole sign-off command (`signoff run signoff/fhc.toml --record -j 8`, about 48 minutes) ended as follows.

::

    SIGNOFF FAIL fhc (not signed off): 25 passed; failed: clocks; open: slack, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

`clocks` failed on an item that r07 passed and that had no pending row: clock pin slew at TT of 61.3 ps against 60
on 7 of 23,274 pins (`u_packet_buffer.channel_read_data[0][103]_reg/CLK`), in both modes. It now has a row. The
failing items of the open checks:

::

    slack       setup/func/SS     -55.6 ps   group_valid_reg to _112844__clone_1053/ENA; 30 endpoints, 0.828 ns
    slack       hold/func/SS      -4.9 ps    fh_rx_keep[13] to u_fh_rx_port.port_keep[13]_reg/D; 2 endpoints
    slack       hold/func/TT      -10.5 ps   the same; 2 endpoints
    slack       hold/func/FF      -12.8 ps   the same; 22 endpoints, 0.061 ns
    slack       hold/shift/SS     -7.4 ps    scan_in[5] to u_unpack_funnel.u_line_reader.line_store[3][70]_reg/SI; 1
    slack       hold/shift/TT     -3.9 ps    the same; 1 endpoint
    slack       hold/shift/FF     -7.2 ps    u_fh_rx_port.port_data[71] to capture_data[71]/D; 23 endpoints
    electrical  slew/*/SS         92 pins up to 412.5 ps against 320 (_104187_/A2)
    electrical  slew/*/TT and FF  63 and 89 pins up to 402.2 ps (_082559_/B, a load of place7178, BUFx24 with
                                  113 loads)

Against r07 (SIGNOFF OPEN with 26 passed): setup at SS -232.9 to -55.6 ps and 109 to 30 endpoints; hold in func at
FF -20.1 to -12.8 ps and 89 to 22 endpoints; hold in shift -96.2 to -7.4 ps at SS and 791 to 23 endpoints at FF;
shift output hold on the forwarded clocks (-94.0 ps) and the scan_in port buffers pass. Slew got worse (33 pins at
SS to 92, and now at TT and FF too): no slew repair runs after the hold stage, which added about 7,700 cells. The
sdc, constrained and exceptions checks passed with the forwarded clocks as generated clocks in shift. Drop: ir
passed, 138.2 mW. DRC: routing left 0; drc passed. LVS: 7 of 7 items passed. rtl, equiv, gatesim, crossings,
bench, coverage and mutants passed every item. `runs/signoff.csv` carries this run's figures.

The project's checks:

======================= ======== =====================================================================
Check                   Result   Figures
======================= ======== =====================================================================
floorplan and scan      passed   SLVT 3,510 of 99,064 cells (3.54%), 16 chains
scan shift              passed   16 chains through the new scan_in port buffers
four-state reset        passed
clock targets           failed   see below
clock check fault       passed   the delayed quarter_clk branch is rejected
forwarded clocks        passed   pin less mean: fh_clk +18.2, axi_aclk +8.4, ant_clk -15.5 at SS; +9.5, +6.3, -9.6 at FF
mutant proofs           passed   three survivors equivalent, every planted case rejected
======================= ======== =====================================================================

The clock trees came out worse than in r07 (same tree script, new placement and about 7,700 more cells), in ps:

============ ===================== =========== ===================== =========== ================
Clock        SS insertion          SS skew     FF insertion          FF skew     Limit
============ ===================== =========== ===================== =========== ================
core_clk     368.8 to 450.5        81.7        245.7 to 316.1        70.4        350 ps, 80 ps
half_clk     364.9 to 433.6        68.7        245.2 to 287.2        42.0        420 ps, 80 ps
quarter_clk  357.1 to 408.7        51.7        224.2 to 256.7        32.5        420 ps, 80 ps
============ ===================== =========== ===================== =========== ================

Inter-tree skew at crossing registers against 40 ps: at SS south 52.1 (core_clk to quarter_clk), north 44.8 (half_clk
to core_clk), west 40.5; at FF south 71.7, north and west within 40.

4 Layout
========

The routed block is shown below, M4 in blue and M5 in orange over the filled rows.

.. image:: images/routed_r08.png
   :width: 700

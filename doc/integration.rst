.. =============================================================================
.. integration.rst        Igualada-FHC data for chip integration
.. =============================================================================

==================================
Igualada-FHC integration datasheet
==================================

1 Design
========

Igualada-FHC is the O-RAN fronthaul compression engine of the radio-unit chip. It sits between the 100GbE MAC on its
north edge and the beamformer on its south edge, and is configured over AXI4-Lite on its west edge. It is one flat
hard block, `fhc`, in ASAP7, with 22 SRAM macros inside. It takes one clock from the chip PLL, `core_clk` at
1.125 GHz, divides it by 2 and by 4 on the block, and forwards the divided clocks to the MAC, the AXI4-Lite master
and the beamformer, so every interface is clocked from the block. The functions, frame formats and registers are
given in the Igualada-FHC interface specification, and the implementation in the Igualada-FHC specification.

This datasheet describes the block laid out in run r27, the RTL of commit 2399155 with the flow of commit 28ae35b.
Run r27 took run r26's placement, clock trees and routing (a clean checkout of commit 5b7afb2), ran the ECO passes,
the final stage and the views at commit 28ae35b, and gave SIGNOFF PASS at every mode and corner. Run r28, one `make
signoff` from a clean checkout (commit 101ee05 to the GDS, commit f7ff8b6 for the views, the sign-off command and
the checks), made the same layout byte for byte and gave SIGNOFF PASS with the same figures. The timing abstract was
rewritten from run r27's database by the views stage of commit e6cfc96 (run r27v, section 8); run r28's views stage
wrote the same files. The core_clk
insertion at SS remains open as the project's own item (section 10). The figures in this datasheet come from run r27 unless another run is named; the
die, the pins and the placement rules are release 1.0's (run r17), so the pin tables of section 2, written from run
r17's final database, hold. Run r27 differs from run r25 in the RTL change of the interface specification's section
7.1 (UL_CUT) and in the layout that the changed flow made of it; the two are compared below.

==================================== ====================================== ======================================
Figure                               Run r25 (RTL of commit 3dd3cb6)         Run r27 (RTL of commit 2399155)
==================================== ====================================== ======================================
core_clk insertion, SS / FF          296.6 to 362.8 / 212.8 to 271.7 ps      288.2 to 358.7 / 203.8 to 256.6 ps
half_clk insertion, SS / FF          342.1 to 392.6 / 230.4 to 264.6 ps      341.5 to 384.8 / 231.2 to 259.6 ps
quarter_clk insertion, SS / FF       297.1 to 343.3 / 203.1 to 229.7 ps      308.1 to 333.1 / 211.0 to 227.0 ps
Skew, SS (core, half, quarter)       66.2, 50.5, 46.2 ps                     70.5, 43.3, 25.0 ps
Skew, FF                             59.0, 34.3, 26.5 ps                     52.8, 28.4, 16.1 ps
Inter-tree, north, SS / FF           30.5 / 18.6 and 39.2 / 23.0 ps          31.4 / 23.0 and 34.5 / 16.1 ps
Inter-tree, west                     27.6 / 19.6 and 44.1 / 17.4 ps          32.6 / 9.9 and 34.0 / 8.0 ps
Inter-tree, south                    29.4 / 30.4 and 20.3 / 30.4 ps          18.2 / 29.0 and 13.8 / 29.5 ps
Inter-tree, macro rows               24.0 / 0.1 and 29.6 / 9.5 ps            28.0 / 5.1 and 28.8 / 10.2 ps
Hold cells at SRAM inputs            652                                     687
Hold cells, later rounds             2,387, 1,252, 0, 970, 355, 87, 52       2,220, 1,150, 0, 1,127, 271, 54, 12
Hold cells, total                    5,755                                   5,521
Cells, synthesized / placed          74,173 / 90,058                         74,241 / 89,810
Standard-cell area                   15,747.6 um2                            15,724 um2
Power, workload at TT                139.4 mW                                139.4 mW
Setup SS func; hold FF func, shift   +8.7; +2.6, +2.6 ps                     +26.5; +4.8, +4.8 ps
Static drop VDD / VSS                1.21% / 1.14%                           1.10% / 1.14%
==================================== ====================================== ======================================

Inter-tree skew is the worst per band in each direction (core to divided, then divided to core), against 40 ps; run
r27 meets it in every band at both corners. The hold rounds are the SRAM-input round, the macro, both-corner, FF and
shift rounds, the global route and the two ECO passes.

========================== ===================================================================
Item                       Value
========================== ===================================================================
Die                        284.904 x 203.310 um (57,924 um2), origin at the southwest corner
Core                       280.584 x 198.990 um, 2.16 um inside the die on every side
PLL keep-out               35 x 35 um at the southwest corner of the die
Signal and clock routing   M1 to M7
Power grid                 M1 and M2 rails, M5 and M6 straps, M7 to M9 mesh
Supply                     VDD 0.70 V at TT (drop analysis), 0.63 V at SS, 0.77 V at FF
Signal pins                1,606 on four edges
SRAM macros                20 x fakeram_256x64 and 2 x fakeram7_256x34, 20 of them in two rows
                           across the middle, the section tables at the northwest corner
Cells, routed              89,810 standard cells (run r27; run r25: 90,058)
Power, workload at TT      139.4 mW (sign-off power check, run r27)
========================== ===================================================================

2 Pins
======

2.1 Placement
-------------

The pins are grouped by interface on the edge that faces the interface's neighbour. The fronthaul pins are on the
north edge, the receive stream on the west half and the transmit stream with `fh_clk` on the east half. The
beamformer pins are on the south edge east of the PLL keep-out, the downlink with `ant_clk` on the west part and the
uplink on the east part. The clock, reset and test control pins and then the AXI4-Lite pins run north from the
keep-out on the west edge, and the scan data pins are on the east edge. No pin lies along the keep-out.

Every pin is a rectangle of 0.024 x 0.192 um on a routing track (pitch 0.048 um), M5 on the north and south edges
and M4 on the west and east edges. The bits of a bus run in index order, bit 0 at the west or south end. Every
switching input and output meets a buffer of its own (BUFx2, and BUFx6f in SLVT for `core_clk` and `scan_clk`),
except `scan_en`, which drives its own buffer tree, and `scan_out`, which is driven by a buffer beside the last
flip-flop of its chain. The forwarded clocks leave
through a BUFx8 (SLVT) at their pins.

2.2 North edge
--------------

.. begin pin table north

The north edge carries 585 pins on M5, listed below from west to east. The span gives the x of the first and the
last pin centre in um from the die's west edge, and the pitch is the mean step between the bits of a bus. The table
is generated by scripts/pin_table.tcl from the final database of run r17 and is not edited by hand.

================= === ===== ===== ================== =====
Pins              Dir Width Layer Span               Pitch
================= === ===== ===== ================== =====
fh_rx_data[255:0] in  256   M5    2.412 to 124.908   0.480
fh_rx_error       in  1     M5    125.388
fh_rx_keep[31:0]  in  32    M5    125.868 to 140.748 0.480
fh_rx_last        in  1     M5    141.228
fh_rx_ready       out 1     M5    141.708
fh_rx_valid       in  1     M5    142.188
fh_clk            out 1     M5    142.668
fh_tx_data[255:0] out 256   M5    143.148 to 265.260 0.479
fh_tx_error       out 1     M5    265.740
fh_tx_keep[31:0]  out 32    M5    266.220 to 281.052 0.478
fh_tx_last        out 1     M5    281.532
fh_tx_ready       in  1     M5    282.012
fh_tx_valid       out 1     M5    282.492
================= === ===== ===== ================== =====

.. end pin table north

2.3 South edge
--------------

.. begin pin table south

The south edge carries 866 pins on M5, listed below from west to east. The span gives the x of the first and the
last pin centre in um from the die's west edge, and the pitch is the mean step between the bits of a bus. The table
is generated by scripts/pin_table.tcl from the final database of run r17 and is not edited by hand.

=================== === ===== ===== ================== =====
Pins                Dir Width Layer Span               Pitch
=================== === ===== ===== ================== =====
ant_dl_beam[14:0]   out 15    M5    36.156 to 40.044   0.278
ant_dl_data[383:0]  out 384   M5    40.332 to 147.468  0.280
ant_dl_last         out 1     M5    147.756
ant_dl_layer[4:0]   out 5     M5    148.044 to 149.148 0.276
ant_dl_prb[8:0]     out 9     M5    149.436 to 151.692 0.282
ant_dl_ready        in  1     M5    151.980
ant_dl_symbol[23:0] out 24    M5    152.220 to 158.652 0.280
ant_dl_valid        out 1     M5    158.940
ant_clk             out 1     M5    159.228
ant_ul_data[383:0]  in  384   M5    159.516 to 270.684 0.290
ant_ul_last         in  1     M5    270.972
ant_ul_layer[4:0]   in  5     M5    271.260 to 272.460 0.300
ant_ul_prb[8:0]     in  9     M5    272.748 to 275.052 0.288
ant_ul_ready        out 1     M5    275.340
ant_ul_symbol[23:0] in  24    M5    275.628 to 282.300 0.290
ant_ul_valid        in  1     M5    282.588
=================== === ===== ===== ================== =====

.. end pin table south

2.4 West edge
-------------

.. begin pin table west

The west edge carries 123 pins on M4, listed below from south to north. The span gives the y of the first and the
last pin centre in um from the die's south edge, and the pitch is the mean step between the bits of a bus. The table
is generated by scripts/pin_table.tcl from the final database of run r17 and is not edited by hand.

================ === ===== ===== ================== =====
Pins             Dir Width Layer Span               Pitch
================ === ===== ===== ================== =====
core_clk         in  1     M4    36.492
scan_clk         in  1     M4    37.452
core_rst_n       in  1     M4    38.412
half_rst_n       in  1     M4    39.372
quarter_rst_n    in  1     M4    40.332
scan_mode        in  1     M4    41.292
scan_en          in  1     M4    42.252
axi_aclk         out 1     M4    44.220
axi_araddr[15:0] in  16    M4    45.180 to 59.628   0.963
axi_arready      out 1     M4    60.588
axi_arvalid      in  1     M4    61.596
axi_awaddr[15:0] in  16    M4    62.556 to 77.004   0.963
axi_awready      out 1     M4    77.964
axi_awvalid      in  1     M4    78.972
axi_bready       in  1     M4    79.932
axi_bresp[1:0]   out 2     M4    80.892 to 81.852   0.960
axi_bvalid       out 1     M4    82.812
axi_irq          out 1     M4    83.772
axi_rdata[31:0]  out 32    M4    84.732 to 114.684  0.966
axi_rready       in  1     M4    115.644
axi_rresp[1:0]   out 2     M4    116.604 to 117.564 0.960
axi_rvalid       out 1     M4    118.524
axi_wdata[31:0]  in  32    M4    119.484 to 149.388 0.965
axi_wready       out 1     M4    150.348
axi_wstrb[3:0]   in  4     M4    151.356 to 154.236 0.960
axi_wvalid       in  1     M4    155.196
================ === ===== ===== ================== =====

.. end pin table west

2.5 East edge
-------------

.. begin pin table east

The east edge carries 32 pins on M4, listed below from south to north. The span gives the y of the first and the
last pin centre in um from the die's south edge, and the pitch is the mean step between the bits of a bus. The table
is generated by scripts/pin_table.tcl from the final database of run r17 and is not edited by hand.

============== === ===== ===== ================== =====
Pins           Dir Width Layer Span               Pitch
============== === ===== ===== ================== =====
scan_in[15:0]  in  16    M4    57.564 to 99.516   2.797
scan_out[15:0] out 16    M4    102.300 to 144.300 2.800
============== === ===== ===== ================== =====

.. end pin table east

3 Clocks
========

3.1 Input clocks
----------------

The block takes the two clocks below. Every flip-flop and both dividers act on the rising edge. The sign-off takes
each clock with a 50% waveform, a setup uncertainty of 3% of its period and a hold uncertainty of 8 ps, and measures
every insertion delay from the clock's pin.

=========== ======= ============ =============================================================================
Clock       Pin     Period (ps)  Use
=========== ======= ============ =============================================================================
core_clk    west    888.889      every register in functional mode, directly or through the dividers
scan_clk    west    5,000        every register in scan shift, through the root muxes, asynchronous to core_clk
=========== ======= ============ =============================================================================

The chip's clock tree ends at the `core_clk` pin. No port of the block is timed against `core_clk` itself, so the
chip need not balance `core_clk` against the neighbours. Those take the forwarded clocks instead. The insertion
delay from the pin to the registers was 288.2 to 358.7 ps at SS and 203.8 to 256.6 ps at FF in run r27 (run r25:
296.6 to 362.8 and 212.8 to 271.7 ps), over the limit of 350 ps at SS (section 10).

The root muxes are plain AND-OR muxes, not glitch-free switches. `scan_mode` is therefore changed only while
`core_rst_n` is asserted or both clocks are stopped, since the switch can cut a clock pulse short.

3.2 Divided and forwarded clocks
--------------------------------

A 2-bit counter on the core root, with no reset, drives two retiming flip-flops that make half_clk and quarter_clk.
Both edges of each divided clock follow rising edges of `core_clk`. half_clk is high for one core period and low for
one, and quarter_clk is high for two and low for two, so both have a 50% duty cycle whatever the duty cycle of
`core_clk`. Both rise together on every fourth core edge. The duty cycle at the pins also carries the difference
between the rise and fall delays of the trees, which the project's forwarded clock check measures at the pins
(figures below). The counter keeps its phase through every reset, so the divided clocks run without a break from the first edges of `core_clk` and no reset
shortens one of their periods. After power-up the counter starts at any value, and every value is a valid phase.

Each divided clock leaves the block as the forwarded clocks below.

=========== =========== ============ ================== ======================================================
Port        Copy of     Period (ps)  Pin                Clocks
=========== =========== ============ ================== ======================================================
fh_clk      half_clk    1,777.78     north, M5          MAC receive and transmit streams (`fh_rx_`, `fh_tx_`)
axi_aclk    half_clk    1,777.78     west, M4           AXI4-Lite slave and `axi_irq` (`axi_`)
ant_clk     quarter_clk 3,555.56     south, M5          beamformer downlink and uplink buses (`ant_dl_`, `ant_ul_`)
=========== =========== ============ ================== ======================================================

Each forwarded clock is taken from the leaf of its divided tree nearest its pin. Its rising edge at the pin must lie
within 30 ps of the mean clock arrival at the port registers of its interface, at SS and at FF, because the port
budgets of section 4 count from that mean. The offsets measured on the routed block of run r27, with extracted
parasitics, are listed below in ps. A positive
offset means that the pin's edge is later than the mean.

=========== ================ ============== ============== ==========
Port        Port registers   Offset at SS   Offset at FF   Limit
=========== ================ ============== ============== ==========
fh_clk      588              +14.1          +11.0          30
axi_aclk    108              +5.8           -1.1           30
ant_clk     866              +0.5           -1.3           30
=========== ================ ============== ============== ==========

Each forwarded clock is taken above every clock gate, with balance cells where its pin would be early (commit
61cde30; in run r12 `ant_clk` hung below the downlink port's load gate and toggled only while that gate was open).
The duty cycle at the pins in run r27 was 51.49% (fh_clk), 51.44% (axi_aclk) and 50.52% (ant_clk) at SS and
50.72%, 50.09% and 50.23% at FF; the requirements set no limit on it.

Seen from the forwarded clock at the pin, the windows of section 4 move by the offset. An input is then due at the
pin at most the budget less the offset after the forwarded edge, and an output is valid the budget plus the offset
ahead of the next forwarded edge. The earliest change of either moves by the same offset.

In scan shift (`scan_mode` at 1) all three roots carry `scan_clk`, so the forwarded clocks toggle at the scan clock
and the MAC, the AXI4-Lite master and the beamformer see it. The neighbours must tolerate this during test, for
example by being held in reset.

4 Port budgets
==============

The port budgets are those of the specification, section 9.1. Each budget is the share of the interface clock's
period that the neighbour may use on its side of the pin, in both directions, counted from the mean clock arrival at
the block's port registers. An input may arrive at the pin up to the budget after that mean, and an output is valid
at the pin the budget ahead of the next one. The minimum delays are 0, so an input must not change before the edge
and an output does not change before it. The budgets, drivers and loads of the functional mode are listed below.

============================ ============ ============ ============ ===================== ==========
Ports                        Clock        Budget       Budget (ps)  Input driver          Load (fF)
============================ ============ ============ ============ ===================== ==========
`fh_rx_`, `fh_tx_`           half_clk     40%          711          BUFx4_ASAP7_75t_R     4
`ant_dl_`, `ant_ul_`         quarter_clk  50%          1,778        BUFx4_ASAP7_75t_R     20
`axi_`                       half_clk     55%          978          BUFx4_ASAP7_75t_R     6
============================ ============ ============ ============ ===================== ==========

The output loads are the MAC's abutting input (4 fF), the first repeater of a route across the die to the beamformer
(20 fF) and the AXI4-Lite master (6 fF). The forwarded clocks carry the load of their interface.

The other ports are bounded as follows. The reset inputs are asynchronous. They are held to 888.9 ps, one core
period, from the pin to the clear pins of the reset synchronizers and have no hold check. `scan_mode` and `scan_en`
are constants in both signed-off modes and are not timed, so they must settle before the first clock edge that
follows a change. In functional mode `scan_in` and `scan_out` keep only a bound of one `scan_clk` period. In scan
shift every data port, the interfaces' included, is timed against `scan_clk` with 40% of its period (2,000 ps) each
way and minimum delays of 0.

Every input meets its minimum delay of 0 in run r27, with hold met at SS, TT and FF in both modes (worst +4.8 ps,
func and shift at FF; run r25: +2.6 ps). Run r08 missed hold on the receive inputs by up to 12.8 ps at FF.

5 Resets
========

5.1 Reset inputs
----------------

Each reset input is active low, asserted asynchronously and released through a two-flop synchronizer in its own
domain. `half_rst_n` and `quarter_rst_n` clear only their own synchronizers, and `core_rst_n` clears all three, so a
core reset holds both divided domains. The ready and valid outputs of each interface are ANDed with its domain's
synchronizer output. They fall at the assertion, without a clock edge, and stay at 0 until the domain leaves reset.
An assertion close to a clock edge can still meet a transfer on that edge, which the neighbour sees or not. The
block counts a transfer that it sends and records on the edge at which it first samples the reset, or on the edge
before, as not taken: a last beat or terminator on `fh_tx_` is followed by a terminator after the release, and a
PRB on `ant_dl_` is counted in DL_PRB_DROPPED. At `fh_rx_` and `ant_ul_` a beat or PRB taken on those edges counts
as taken. `axi_irq` is a register output and falls on the second
`axi_aclk` edge after a half or core reset is asserted. The other outputs are meaningful only with a valid.

What each reset does alone at the ports is given below. The interface specification, section 7, gives the same
outcomes with the counters.

=============== ============================= ===============================================================
Reset           Handshakes held at 0          Effect at the ports
=============== ============================= ===============================================================
`core_rst_n`    every interface               Resets the whole block, configuration and counters included,
                                              and holds both divided domains in reset. The forwarded clocks
                                              keep running. After the release the section tables are cleared
                                              in 256 core cycles, and the first beat on `fh_tx_` is the
                                              terminator beat of section 5.2.
`half_rst_n`    `fh_rx_`, `fh_tx_`, `axi_`    A frame being received is dropped. Once a beat of an uplink
                                              frame has been offered to the MAC, and until its last beat is
                                              accepted, the terminator beat is sent after the release, ahead
                                              of any other beat, and the rest of that packet is dropped.
                                              An AXI4-Lite transaction in progress is abandoned. Configuration
                                              and the section tables are kept.
`quarter_rst_n` `ant_dl_`, `ant_ul_`          A downlink PRB held in the port is dropped, and the rest of its
                                              packet follows after the release. An uplink packet in progress is
                                              ended at the MAC with a beat that carries `fh_tx_error`.
=============== ============================= ===============================================================

5.2 Terminator beat after a core reset
--------------------------------------

After every release of `core_rst_n`, power-up included, the transmit port first sends one beat with `fh_tx_last` and
`fh_tx_error` at 1, `fh_tx_keep` at 0x00000001 and `fh_tx_data` at 0. The block cannot know whether the MAC still
holds a frame open from before the reset, so the beat ends any such frame with an error. When no frame is open, the
MAC sees a one-byte frame marked bad and must discard it. The beat waits, like any other, for `fh_tx_ready`, and for
the fronthaul domain's own reset when `half_rst_n` is released later than `core_rst_n`. A half reset alone sends the
same beat once a beat of an uplink frame has been offered to the MAC and its last beat has not been accepted
(section 5.1).

5.3 Release order and first access
----------------------------------

The three resets may be asserted and released in any order. Whatever the order, the core leaves reset first, on a
core edge on which both divided clocks rise, and each divided domain follows on a later edge of its own clock once
its own reset is released. `core_clk` must run for the synchronous resets to act, and the project's testbench holds
the resets for at least 20 core cycles at power-up, `half_rst_n` for at least four `fh_clk` cycles and
`quarter_rst_n` for five `ant_clk` cycles. Shorter pulses are not verified.

After a release, a port accepts a transfer from the first edge of its clock on which its ready is 1. In the
testbench runs of the sign-off of run r08, `axi_awready`, `fh_rx_ready` and `ant_ul_ready` rose on the fifth or
sixth edge of their clock after the release. After a divided reset alone the interface specification, section 7.2,
bounds this at eight cycles of the port's clock. After a core reset the control register holds `dl_enable` and
`ul_enable` at 0, so software writes the MAC addresses, the uplink layouts and the section tables and then enables
the paths. Section-table accesses wait while the tables are cleared.

6 Scan
======

6.1 Test modes
--------------

Every flip-flop but the six reset synchronizer flip-flops is a scan flip-flop, 23,268 in all, on 16 chains. The
divider flip-flops and the phase counter shift with the core chains. The settings of the two signed-off modes are
listed below.

======= =========== ========= =========================================== ===========================================
Mode    scan_mode   scan_en   Clocks                                      Resets
======= =========== ========= =========================================== ===========================================
func    0           0         `core_clk` only                             released for operation
shift   1           1         `scan_clk` at every root, 200 MHz at most   held asserted, as in the shift simulation
======= =========== ========= =========================================== ===========================================

In shift, `scan_mode` selects `scan_clk` at the core root and at both divided roots, and `scan_en` selects the scan
input of every scan flip-flop and opens every clock gate through its test enable. `scan_en` reaches its loads
through a buffer tree of 1,092 buffers in three levels. No scan flip-flop has an asynchronous input, so the chains
shift with the resets asserted, and the port handshakes then stay at 0. A capture mode (`scan_mode` at 1 and
`scan_en` at 0) is not constrained or signed off, and the project writes no test patterns.

6.2 Chains
----------

The chains keep to their clock trees. Fourteen chains are on the core tree, chain 1 holds every flip-flop of the
quarter tree and chain 15 every flip-flop of the half tree. Chain i runs from `scan_in[i]` to `scan_out[i]`. The
ASAP7 scan flip-flop has only an inverted output, so each stage inverts, and a chain of odd length delivers its data
inverted at `scan_out`. The chains of run r12 are listed below, from the chain list of the scan chain stage (the
same lengths as in run r08).

====== ============ ======== ==========
Chain  Clock tree   Length   Inverts
====== ============ ======== ==========
0      core         1,546    no
1      quarter      866      no
2      core         1,547    yes
3      core         1,547    yes
4      core         1,546    no
5      core         1,547    yes
6      core         1,547    yes
7      core         1,547    yes
8      core         1,546    no
9      core         1,547    yes
10     core         1,547    yes
11     core         1,546    no
12     core         1,547    yes
13     core         1,547    yes
14     core         1,547    yes
15     half         748      no
====== ============ ======== ==========

The core chains hold 21,654 flip-flops, the quarter chain 866 and the half chain 748. The two divided chains are
shorter than the plan's rule of lengths within 10% would make them, for the reason and at the cost given in the
specification, section 10. The chain list (`5_2_scan_chains.txt` of the flow build) names every flip-flop in shift
order with its inversion count and changes with each placement, so a tester's chain description is taken from the
build that is handed off.

6.3 Shift procedure
-------------------

A chain load and unload proceeds as follows, and the project's scan shift simulation of the routed netlist runs it
through all 16 chains (passed in runs r08 and r12).

1. Assert `core_rst_n`, `half_rst_n` and `quarter_rst_n`. Set `scan_mode` and `scan_en` to 1 with the clocks
   stopped.
2. Apply each chain's next bit to `scan_in[i]` and pulse `scan_clk`, at most 200 MHz. An input may arrive up to
   2,000 ps after the mean `scan_clk` arrival at the registers and must not change before it. That mean lies one
   insertion delay after the edge at the `scan_clk` pin, which no report of the project gives for shift.
3. A bit applied before edge c leaves `scan_out[i]` after edge c + L - 1, where L is the chain's length, inverted
   when L is odd. It is valid there from 3,000 ps after that edge's mean arrival until the next edge.
4. A full load takes 1,547 edges, the length of the longest chains. The shorter chains take filler bits first, so
   that every chain is full on the last edge.
5. Set `scan_en` and `scan_mode` back to 0 with the clocks stopped, start `core_clk` and release the resets in
   functional mode.

The shift mode misses hold by 7.4 ps at SS from `scan_in[5]` into its chain's first flip-flop and by 7.2 ps at FF in
the receive port (section 10).

7 Power
=======

7.1 Grid
--------

The grid runs from M1 and M2 rails under the cells to an M7 to M9 mesh. The layers are listed below, with widths in
um and the pitch between two straps of one net. The SRAMs' M4 rails join the M5 straps that cross them.

========== =========== ======= ======= =====================================================
Layer      Direction   Width   Pitch   Use
========== =========== ======= ======= =====================================================
M1, M2     horizontal  0.018   0.54    rails on the row boundaries, stacked, V1 between them
M5         vertical    0.12    3.36    straps, with V2 to V4 stacks down to the rails
M6         horizontal  0.16    5.4     straps
M7         vertical    0.544   10.8    mesh
M8         horizontal  1.6     5.0     mesh
M9         vertical    1.6     5.0     mesh, where the chip's bumps connect
========== =========== ======= ======= =====================================================

No strap below M8 enters the PLL keep-out, and only the M8 and M9 mesh crosses it. In the abstract the supply pins
VDD and VSS are the grid's own shapes, and the chip connects to the M9 straps.

7.2 Supply pins and bumps assumed
---------------------------------

The drop analysis feeds the grid where the chip's bumps are assumed to land. VDD and VSS bumps each lie on a 50 um
lattice, in rows at y 26.655, 76.655, 126.655 and 176.655 um, with the two nets alternating every 25 um along each
row. VDD bumps sit at x 17.452 + 50k um (6 columns, 24 bumps) and VSS bumps at x 42.452 + 50k um (5 columns, 20
bumps). Each bump is a 16 um pad that feeds the three M9 straps of its net under it at points 2 um apart, 576 points
on VDD and 480 on VSS. The flow writes these points into the sign-off configuration from the grid, and the analysis
holds only for bumps at these places. A chip with other bump places needs the analysis run again with its own feed
points.

7.3 Static drop
---------------

The sign-off drop analysis of run r27 is static, at TT and 0.70 V, with ideal supplies at the feed points and the
power of the bench's sustained workload, 139.4 mW (run r08: 138.2 mW, of which 102.6 mW in the 22 SRAMs). Its
results are listed below.

======== ============ =========== ============================================= ==========================
Rail     Drop (mV)    Drop        Worst place                                   Left of 2% (14 mV)
======== ============ =========== ============================================= ==========================
VDD      7.73         1.10%       core tree buffer core_clock_node_3_50,         6.27 mV (0.90%)
                                  x 85.4, y 137.4 um
VSS      7.96         1.14%       core tree buffer core_clock_node_3_48,         6.04 mV (0.86%)
                                  x 85.4, y 106.9 um
======== ============ =========== ============================================= ==========================

The drops of the levels add. The specification gives the block the whole 2% of each rail, as the only level below
the chip's bumps, and the block uses 1.10% of VDD and 1.14% of VSS of it (run r25: 1.21% and 1.14%; release 1.1,
run r24: 1.68% and 1.51%; release 1.0, run r17: 1.02% and 1.10%). Any drop that the chip adds above the feed points,
in its bumps, package or redistribution, must fit in the rest, 6.27 mV on VDD and 6.04 mV on VSS, for the sum to
stay within 2%. The worst drop of release 1.1 and of runs r25 and r27 sits under core tree buffers near the die's
centre; why it moves by up to 0.58 points between layouts of the same flow was not analysed. The block's split of its share between mesh, straps and rails (3, 5 and 6 mV) is derived in
the specification, section 8, and is not measured part by part.

8 Timing abstract and hand-off views
====================================

8.1 Views
---------

`make views` writes the hand-off views into the folder `views` of the build. The views below are those of run r27's
routed database: the GDS, LEF, netlist, SPEF and SDC files as run r27 wrote them, and the timing abstract as the
views stage of commit e6cfc96 rewrote it (run r27v, section 8.3).

======================= =============================================================== ==============
File                    Content                                                         Size (bytes)
======================= =============================================================== ==============
fhc.gds                 final layout with fill, a copy of the final stage's GDS          134,688,436
fhc.lef                 abstract LEF, pins and the blockage of every occupied layer     9,860,927
fhc.v                   final netlist, without filler and tap cells                     12,499,946
fhc.spef                extracted parasitics, one set for every corner (see below)      148,707,517
fhc_func.sdc            constraints of the functional mode, every value resolved        683,367
fhc_shift.sdc           constraints of scan shift, every value resolved                 690,207
fhc_func_ss_late.lib    timing abstract, functional mode, SS, late view                 1,016,494
fhc_func_ss_early.lib   timing abstract, functional mode, SS, early view                1,016,414
fhc_func_tt_late.lib    timing abstract, functional mode, TT, late view                 1,006,762
fhc_func_tt_early.lib   timing abstract, functional mode, TT, early view                1,006,240
fhc_func_ff_late.lib    timing abstract, functional mode, FF, late view                 994,737
fhc_func_ff_early.lib   timing abstract, functional mode, FF, early view                993,728
fhc_shift_ss_late.lib   timing abstract, scan shift, SS, late view                      2,225,836
fhc_shift_ss_early.lib  timing abstract, scan shift, SS, early view                     2,225,837
fhc_shift_tt_late.lib   timing abstract, scan shift, TT, late view                      2,207,421
fhc_shift_tt_early.lib  timing abstract, scan shift, TT, early view                     2,207,422
fhc_shift_ff_late.lib   timing abstract, scan shift, FF, late view                      2,206,599
fhc_shift_ff_early.lib  timing abstract, scan shift, FF, early view                     2,206,600
======================= =============================================================== ==============

The kit's extraction rules hold one process corner, and sign-off extracts once with them for every corner. The one
SPEF therefore stands for the maximum RC of the slow corner, the typical corner and the minimum RC of the fast corner
alike. It is the same extraction that sign-off times.

Each SDC is the project's constraint file of its mode, read on the routed database with the clock trees built and
written back by the timer. Port delays name the clock and the reference register whose clock arrival they count
from, the register nearest the mean arrival of the port registers at SS. Each exception keeps its written reason as
a comment. Both files read without a warning in a fresh sta session with the kit's Liberty and `fhc.v` alone.

8.2 Timing abstract
-------------------

The abstract has a view for each mode at SS, TT and FF, each written in a session of its own with one corner loaded.
The late view holds the late delays and the early view the early ones, and both carry the same check arcs, with the
block's derates in every arc and no clock uncertainty. Each view gives the block's area and its leakage at the corner
(run r27v: 4.36 mW at SS, 3.04 at TT and 2.96 at FF, the SRAMs' part from their typical-only views). It carries no
switching power: the block's power on the sign-off workload is 139.4 mW at TT (section 1).

In the functional mode every interface port has setup and hold arcs, or clock-to-output arcs, against the forwarded
clock of its interface, and each forwarded clock has an arc from `core_clk`. The chip top reads and declares the
following, with the block instance named `u_fhc` here.

.. code-block:: tcl

   read_liberty -corner ss -max fhc_func_ss_late.lib
   read_liberty -corner ss -min fhc_func_ss_early.lib
   read_liberty -corner ff -max fhc_func_ff_late.lib
   read_liberty -corner ff -min fhc_func_ff_early.lib
   create_generated_clock -name fh_clk   -source [get_pins u_fhc/core_clk] -divide_by 2 [get_pins u_fhc/fh_clk]
   create_generated_clock -name axi_aclk -source [get_pins u_fhc/core_clk] -divide_by 2 [get_pins u_fhc/axi_aclk]
   create_generated_clock -name ant_clk  -source [get_pins u_fhc/core_clk] -divide_by 4 [get_pins u_fhc/ant_clk]
   set_propagated_clock [get_clocks {fh_clk axi_aclk ant_clk}]
   set_timing_derate -cell_delay -early 1.0 [get_cells u_fhc]
   set_timing_derate -cell_delay -late 1.0 [get_cells u_fhc]

`core_clk` reaches the block's pin as the chip's own clock at 1.125 GHz. The MAC, the AXI4-Lite master and the
beamformer are clocked from the forwarded clocks and timed against them in one cycle, with no multicycle path or
false path. The chip top sets its own uncertainty on every clock. The derates of 1.0 on the instance keep the top's
OCV out of arcs that already carry the block's.

In scan shift every register runs on `scan_clk`. Every interface port and every `scan_in` and `scan_out` port has its
arcs against `scan_clk`, and each forwarded clock carries `scan_clk` through the root muxes as a combinational arc
from it. The chip top reads the shift views in its shift mode and declares `scan_clk` at the block's pin:

.. code-block:: tcl

   read_liberty -corner ss -max fhc_shift_ss_late.lib
   read_liberty -corner ss -min fhc_shift_ss_early.lib
   create_clock -name scan_clk -period 5000 [get_ports scan_clk]
   set_propagated_clock [get_clocks scan_clk]

In the functional mode the arcs count from the forwarded clock at the loads of section 4 (4, 6 and 20 fF); the
forwarded clock arcs are tables of `core_clk` transition and load, and the check arcs tables of the input's
transition. In scan shift every table has the transition at `scan_clk` as its first variable and the port's
transition or load as its second. An input pin carries the whole capacitance of its port net, wire included, up to
23.2 fF. The abstract gives no credit for the clock path that the block's port registers share with the forwarded
clock, so in the functional mode it is pessimistic by up to 20.6 ps at SS, 14.8 ps at TT and 11.6 ps at FF against
flat timing with that credit (run r27v).

Ports without arcs carry a comment in each view that says why. Six have none in either mode, because the block never
reads `axi_araddr[1:0]` and `axi_awaddr[1:0]` and holds `axi_bresp[0]` and `axi_rresp[0]` at 0. The resets
`core_rst_n`, `half_rst_n` and `quarter_rst_n` are asynchronous: their assertion must reach every reset
synchronizer within one `core_clk` period, which the block's constraints bound from the pin, and their release is
synchronized inside the block, so they have no arc to a clock. `scan_mode` and `scan_en` are held in both modes.
The scan ports have no arcs in the functional mode, `core_clk` none in scan shift and `scan_clk` none in the
functional mode.

The timer passes no clock edge through a clock gate whose test enable is held at 1, so the shift views, and the flat
timing that checks them, are measured with `scan_en` free. Every register is then timed, through its scan input and
its data input alike, so the data ports' shift arcs come from the data inputs of the port registers: a bound that is
safe, since in shift those registers take their scan inputs.

8.3 Validation
--------------

`make abstract_check` times each mode at each corner twice. The block is timed flat from `fhc.v`, `fhc.spef` and the
mode's SDC, and the abstract is timed in a top that holds the port budgets of section 4 (in scan shift, the same
shares of the `scan_clk` period) from the same mean arrivals, with the same drivers and loads. Common path credit is
off in both. In scan shift the check also compares each forwarded clock's arrival at its pin, late and early, rise
and fall. The check also reads both SDC files alone. Every slack and arrival of the abstract must lie within 6 ps of
flat timing. The abstract lumps each port net into one pin capacitance, while flat timing sees the wire's resistance
shield part of it, so the driving cell's edge at the pin differs. On the port nets of 10 to 11 fF this moves a check
by up to 6 ps, and the interpolation between table points adds under 0.5 ps. The chip top therefore keeps 6 ps of
hold margin at the block's inputs.

Run r27v wrote the views of run r27's routed database with commit e6cfc96 and ran the check: all 37,812 slacks and
arrivals lie within 6 ps. Run r28's `make signoff` wrote the same views and its check gave the same figures. The worst differences, abstract less flat, are listed below in ps.

======== ========= ================ ================ ================ =====================
Mode     Corner    Compared         Setup            Hold             Forwarded clock
======== ========= ================ ================ ================ =====================
func     SS        6,232            +1.71            +1.65
func     TT        6,232            +0.89            +1.29
func     FF        6,232            +0.64            +1.06
shift    SS        6,372            +1.69            +1.68             +0.77 (fh_clk)
shift    TT        6,372            +0.88            +1.30             +0.48 (fh_clk)
shift    FF        6,372            +0.63            +1.08             +0.34 (ant_clk)
======== ========= ================ ================ ================ =====================

The worst setup difference is at `ant_dl_ready` and the worst hold difference at `fh_rx_data[4]` in every case. The
check failed, as it must, on a copy of the views in which the functional SS early view's hold arc of `ant_ul_valid`
was made 30 ps too lenient and the shift TT late view's setup arc of `scan_in[3]` 30 ps too strict, on those two
slacks alone (+30.4 and -29.7 ps), and the SDC check failed on a planted file that sources the sign-off helper,
keeps a variable, lacks two reasons and names a missing port. The views stage's script took 687 s on 3 threads,
each abstract session about 1 min 40 s of it, and the check about 4 min on 6 threads.

In run r25 the check, then at SS and FF in the functional mode alone, failed at SS on `fh_tx_ready`, whose buffer
the placer had put 102 um from the pin (15.1 fF of port net). Since then every input's buffer is held at its pin in
placement (specification, section 7.2).

9 Estimates
===========

The figures and checks below rest on incomplete models, so the figures are estimates and the checks are partial.

============================================ ==================================================================
Figure or check                              What it rests on
============================================ ==================================================================
Timing of every path to or from an SRAM      typical-only SRAM timing views, used at every corner with a 10%
                                             derate (early 0.90, late 1.10) against 5% on cells and nets
Power and static drop                        SRAM power from the typical-only views (102.6 of 138.2 mW in r08), and
                                             activity from a simulation without cell delays, so glitch power is
                                             left out
DRC and LVS around the SRAMs                 the SRAMs have no layout in the kit, stay empty cells in the GDS and
                                             are checked as their LEF pins
LVS                                          ASAP7 has no LVS deck, so metal and vias were traced to the cells'
                                             pins and no device was extracted
Parasitics at SS and FF                      one set of RC extraction rules for both corners
============================================ ==================================================================

10 Items not signed off
=======================

The items below stand open in the block's list of pending sign-off items, each with its key, its worst figure and
the run that gave it. Run r12 also failed the sign-off's equivalence, RTL and gate-level checks and the project's
two reset checks on the gated `ant_clk` (section 3); with the fix, all five pass since run r15. Setup, hold, slew,
clock slew and the inter-tree skew, open in run r08, were all met in runs r16, r17, r24 and r27; run r25 missed the
inter-tree skew in one band and direction.

================== ====================================================================================== ========
Key                Figure                                                                                 Run
================== ====================================================================================== ========
clock_tree_targets core_clk insertion 288.2 to 358.7 ps at SS against 350 (every other target met, every   r27
                   inter-tree band within 40 ps at SS and FF)
================== ====================================================================================== ========

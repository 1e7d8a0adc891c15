.. =============================================================================
.. specification.rst      Igualada-FHC block specification
.. =============================================================================

==========================
Igualada-FHC specification
==========================

1 Design
========

Igualada-FHC is the O-RAN fronthaul compression engine of the radio-unit chip. It serves a 64T64R radio with two
100 MHz carriers of 16 layers each. On the downlink it parses eCPRI U-plane packets from the 100GbE MAC, buffers and
reorders their sections, unpacks the mantissas and rebuilds 16-bit IQ for the beamformer. On the uplink it
compresses each PRB from the beamformer with block floating point and packs the result into eCPRI packets for the
MAC. The ports, frame formats, registers and the outcome of every transfer are given in the Igualada-FHC interface
specification. This document gives the implementation: clocks, units, memories, floorplan, power and timing.

The block is one flat level, `fhc`, in ASAP7. No partition is hardened, so the sign-off timing of the level is
flat timing of the whole block. The process corners are SS (0.63 V, 100 C) for setup and SS and FF (0.77 V, 25 C)
for hold.

2 Sizing
========

2.1 Lanes and throughput
------------------------

The datapath width is the parameter `LANES`, the resource elements (RE) handled per core cycle on each direction.
A PRB of 12 RE takes 12 / LANES core cycles. The load of two carriers of 16 layers is
2 x 16 x 273 PRB x 28,000 symbols/s = 244.6 M PRB/s each way. The capacity at each lane count is listed below.

====== ===================== =================== ===========================
LANES  Capacity (M PRB/s)    Margin over load    Layers served at 2 carriers
====== ===================== =================== ===========================
2      187.5                 -23%                24 (183.5 M PRB/s)
3      281.25                15%                 32
4      375.0 (281.25 down)   15% down, 53% up    32
====== ===================== =================== ===========================

At four lanes the downlink is held to one PRB per `ant_clk` cycle by the beamformer bus.

`LANES` is 3, a design decision that departs from the plan. The plan chooses the lane count whose synthesized cell
count comes nearest 50,000. The first synthesis (run r01) gave 69,742 cells at two lanes, 74,550 at three and 78,741
at four, because most of the block does not scale with the lanes, so the rule picks two lanes. At two lanes a PRB
takes six core cycles in the compressor and the packer, and the uplink latency exceeds 26 core cycles at every width
below W = 12 (run r01), which excludes the 9-bit width of ordinary traffic. The block keeps three lanes, which hold
the latency at every width from 6 to 16 and serve 32 layers. The cost is size. Three lanes took 4,808 cells more
than two in run r01, and the plan's size estimate of about 50,000 cells is corrected to about 74,000 synthesized
cells (74,109 since commit cda2522, run r08), within the ceiling of 100,000.

2.2 Fronthaul rates
-------------------

At 9-bit block floating point a PRB is 3 x 9 + 1 = 28 bytes, so the downlink load is 244.6 M x 28 B = 6.85 GB/s
(54.8 Gb/s). The MAC ports move 32 bytes per half_clk cycle, 18.0 GB/s, and the unpack funnel consumes at most
6 x 16 + 8 = 104 bits a core cycle at three lanes. One packet-buffer line write every second core cycle and one line
read every second to third cycle use under a quarter of the buffer's access slots.

2.3 Packet buffer
-----------------

The buffer holds 1,024 lines of 256 bits (32 KiB). A 273-PRB packet at 9 bits is 18 + 12 + 273 x 28 = 7,674 bytes
with its headers, 240 lines, so four such packets fit. The reorder window of four sequence IDs per eAxC and the
packet ring of 32 entries limit what may wait for a missing packet, and the lost-gap rule of the interface
specification, section 4.2, keeps the buffer from filling for good.

3 Clocks, modes and resets
==========================

3.1 Clocks
----------

The clocks are listed below. SDC clock names equal these names.

============ ============================================== =========== ===================================
Clock        Source                                         Period (ps) Domain contents
============ ============================================== =========== ===================================
core_clk     port `core_clk` (chip PLL)                     888.889     all processing, SRAMs, dividers
half_clk     divide by 2 of core_clk, on-block              1777.78     MAC port registers, AXI4-Lite front end
quarter_clk  divide by 4 of core_clk, on-block              3555.56     beamformer port registers
scan_clk     port `scan_clk`, asynchronous                  5000        every flip-flop in scan shift
fh_clk       output port, half_clk forwarded to the MAC     1777.78     none
axi_aclk     output port, half_clk forwarded to AXI master  1777.78     none
ant_clk      output port, quarter_clk forwarded             3555.56     none
============ ============================================== =========== ===================================

Two modes are signed off. In `func`, `scan_mode` and `scan_en` are 0. In `shift`, both are 1, and the scan clock
mux at the core root and one at each divided root select `scan_clk`, so the divider flops shift too.

3.2 Dividers and phase
----------------------

A 2-bit counter, `phase`, runs on the core root. It has no reset and is never reloaded, so that a reset never
shortens a divided clock period seen by the MAC or the beamformer. After core edge k it holds k mod 4. Two retime
flops of one cell type (DFFHQNx2, SLVT) clocked by the core root drive the half and quarter roots through their
scan clock muxes. half_clk rises on the core edges on which `phase` becomes 0 or 2, and quarter_clk on the edge on
which it becomes 0, so both rise together on every fourth core edge.

The divider needs no reset. A 2-bit counter that only increments passes through all four values from any start
value, and both retime flops sample that one counter, so every start value is a valid phase. From the first core
edge the two divided clocks keep their fixed relation, and the start value only decides which of the first four
core edges is a common rising edge. The core reset release waits for such an edge (section 3.3), and a reset of
the divider could only shorten a divided period. In four-state simulation, however, a flip-flop without reset
powers up unknown, and an incrementing counter stays unknown for good. The four-state reset simulation
(`scripts/reset_xcheck.tcl`) and the divider phase simulation (`scripts/divider_phase.sh`) therefore deposit each
of the four values into the counter across the first core edge, one run for each value. The deposit stands for the
value that the counter's flip-flops hold after power-up in silicon, which is unknown but always 0 or 1 on each
bit. It sets nothing that the design relies on, and each value is simulated.

No false path, multicycle path or clock group is set among the three functional clocks. Every crossing between
core_clk and a divided clock is an ordinary single-cycle path of one core period. The core side of each crossing
knows the slow edges from `phase`, as the next table shows.

============================= ========================= ===========================================
Transfer                      Core register enable      Timing
============================= ========================= ===========================================
capture from half_clk         phase[0] = 0              launched on a half edge, captured one core cycle later
launch into half_clk          phase[0] = 0              launched one core cycle before the next half edge
capture from quarter_clk      phase = 0                 launched on a quarter edge, captured one core cycle later
launch into quarter_clk       phase = 2                 launched one core cycle before the next quarter edge
============================= ========================= ===========================================

Setup of each crossing has one core period less the tree mismatch. Hold at the slow edge, where both sides switch,
depends only on the match between the core tree and the divided tree at the crossing registers, which the 40 ps
inter-tree skew target bounds.

3.3 Resets
----------

Each reset input is asserted asynchronously and released through a two-flop synchronizer (DFFASRHQNx1) in its
own domain. Only the synchronizers have asynchronous clears, because no ASAP7 scan flip-flop has one. Every other
flip-flop uses a synchronous reset or none.

The core synchronizer's output releases the core reset only on a core edge on which `phase` becomes 0. The
divided clocks therefore rise together on the fourth core edge after every release, and no reload of the divider is
needed. The half and quarter synchronizers are cleared by their own reset or by `core_rst_n`, and their domains'
resets are also held while the core is in reset. Ready and valid outputs are ANDed with the synchronizer output of
their domain, which falls at once when a reset is asserted. The fall reaches the neighbour and the port registers
at times that no timing check bounds, so the block counts a transfer that it sends on `fh_tx_` or `ant_dl_` and
records on the edge at which it first samples the reset, or on the edge before, as not taken. At `fh_rx_` and
`ant_ul_` a beat or PRB taken on those edges counts as taken (interface specification, section 7.1).
The effect of each reset alone is given in the interface specification, section 7.

The divided clocks must rise on the same core edge after every reset release. `make divider_phase` shows this in
four-state simulation (Icarus) of the RTL and of a netlist, the final one by default, with the script
`scripts/divider_phase.sh` and the bench `tb/divider_phase_tb.sv`. Each run starts from one of the four counter
values, releases every reset together after power-up and then pulses `core_rst_n`, `half_rst_n` and `quarter_rst_n`
alone, each released at each of the four divider phases. The AXI4-Lite front end has no reset input of its own. It
runs on half_clk and is reset by `half_rst_n`, so the `half_rst_n` pulses cover it. At the ports, over all 1,058
core edges of a run, fh_clk and axi_aclk must rise on every second core edge and ant_clk on every fourth, always
with fh_clk and without a runt pulse, and both must rise together within four core edges of each release. The
results are listed below.

================================ ============ ========= ========================== =======
Design                           Start values Releases  Divided edges out of step  Result
================================ ============ ========= ========================== =======
RTL                              0 to 3       13 each   none                       pass
final netlist of run r08         0 to 3       13 each   none                       pass
final netlist of run r12         0 to 3       13 each   57 of ant_clk              fail
run r13, global-route netlist    0 to 3       13 each   none                       pass
RTL, divider flops swapped       0 to 3       13 each   263 or 264 of fh_clk       fail
run r08, divider flops swapped   0 to 3       13 each   263 or 264 of fh_clk       fail
================================ ============ ========= ========================== =======

Run r12's `ant_clk` hung below a clock gate and stopped with its enable (section 9.2); run r13 took it above the
gates (commit 61cde30), and its netlist was written from the global-route database, since that run had not
reached its final stage.

The planted case `tests/cases/divider_phase_swap.case` exchanges the D inputs of the two divider flops, so that
fh_clk divides by four and ant_clk by two, and the script must fail on it.

4 Units
=======

4.1 Unit list
-------------

The block contains the units below, one module per file. SRAMs, clock muxes, divider flops and synchronizers sit
behind wrappers.

================= ============= ===========================================================================
Unit              Clock         Function
================= ============= ===========================================================================
clock_reset       core, scan    clock muxes, dividers, reset synchronizers, phase
fh_rx_port        half, core    MAC receive port registers, core capture and skid buffer
parser            core          header and section parsing, section lookup, buffer line writes, descriptors
section_table     core          two 256x64 tables, lookups first, AXI access in free cycles
packet_buffer     core          16 banks in 4 groups, write bus, per-group channel registers, AND-OR read bus
reorder           core          descriptors, packet ring, sequence windows, lost-gap rule, readout schedule
unpack_funnel     core          running bit offset, line window, 2 x LANES mantissas a cycle
decompressor      core          block floating point and modulation decompression to 16-bit IQ
ant_dl_port       core, quarter PRB assembly and beamformer downlink port registers
ant_ul_port       quarter, core beamformer uplink port registers and core capture
compressor        core          peak by OR of sign-folded values, exponent, shift and round
packer            core          header from the layout registers, running bit offset, mantissa crossbar
ul_staging        core          skid FIFO of 256 x 128 bits in two macros, with a bypass
fh_tx_port        core, half    core launch registers and MAC transmit port registers
axi_front         half          AXI4-Lite handshakes, requests passed to the core
control_regs      core          configuration, uplink layouts, section-table holding register, counters, IRQ
================= ============= ===========================================================================

4.2 Uplink pipeline and latency
-------------------------------

The uplink latency limit is 26 core cycles from the core edge on which a PRB is accepted at the beamformer port to
the edge on which the MAC accepts the beat holding its last bit, with `fh_tx_ready` high. The budget at three lanes
and the worst header alignment is given below. Uplink widths are 6 to 16 bits, because below 6 bits a 256-bit word
spans more PRBs than can arrive within the limit.

====================================================== ===========
Step                                                   Core cycles
====================================================== ===========
quarter port register to core capture                  1
OR of sign-folded values and leading one               1
shift and udCompParam                                  1
shift and round, last of four RE groups                4
packer offset and crossbar                             2
transfer up the east column, word assembly             2
fill of the word that holds the PRB's last bit         7 at most
core launch, slow-edge wait, port register, MAC accept  5 at most
Total                                                  23 at most
====================================================== ===========

The packer's and the funnel's running bit offsets are one-cycle loops. Each adds an increment computed a cycle
ahead from the section's width and method (6W for an RE group at three lanes, plus 8 at the start of a block
floating point PRB), so each loop is an 8-bit add and a mux, and the crossbars are pipelined after it.

5 Memories
==========

The memories are the ASAP7 platform's `fakeram_256x64` (16.72 x 42 um) and `fakeram7_256x34` (8.93 x 42 um),
single-port, one read or write a cycle, clocked by core_clk. Their timing views are typical-only, so figures that rest
on them are estimates and they carry a 10% derate. The memories and their conflict rules are listed below.

===================== ==================== ======================================== =======================================
Memory                Macros               Organization                             Conflict rule
===================== ==================== ======================================== =======================================
packet buffer         16 x fakeram_256x64  1,024 lines of 256 bits, line L in group  a write and a read to one group in one
                                           L mod 4 at address L / 4                 cycle: the write wins, the read retries
descriptors           2 x fakeram7_256x34  256 descriptors of 68 bits, both macros  a write and a read in one cycle: the
                                           at one address                           write wins, the read waits one cycle;
                                                                                    never one descriptor (section 6.2)
section table         2 x fakeram_256x64   one table a carrier, 256 entries         a lookup wins, an AXI access waits
uplink staging        2 x fakeram_256x64   256 entries of 128 bits                  one access a cycle; fill first
===================== ==================== ======================================== =======================================

The macro area is 20 x 702.24 + 2 x 375.06 = 14,795 um2.

5.1 Read data
-------------

The kit's behavioural model of both macros drives unknown read data after every clock edge without chip enable,
while the project's bench models keep the last read. Every consumer of read data takes it only in the cycle after
its own read, from a flag that the read itself sets, so no consumer relies on read data holding. The consumers of
all 22 macros are listed below. A read is issued in cycle n and the macro clocks it at the end of that cycle.

=================== ================================= ============================================== ==============
Memory              Consumer                          Sampled                                        Relies on hold
=================== ================================= ============================================== ==============
packet buffer       channel read register of each     cycle n + 1 with `channel_read_wait`, and the  no
                    group, then the AND-OR read bus   bus reads the register with
                                                      `channel_read_valid`
descriptors         job register (`job_low`,          cycle n + 1 with `fetch_valid`, which also     no
                    `job_high`), frame end flag       masks the end flag
section table       read data register for lookups    cycle n + 1 with `read_pending`, and the       no
                    and AXI reads                     parser and the register file read the register
uplink staging      low-half register, hold queue     cycle n + 1 with `low_capture` for the low     no
                                                      half and `read_push` for the high half
=================== ================================= ============================================== ==============

The packet buffer's channels register the enable, so there cycle n is the cycle of the channel's enable register.
The sign-off bench runs on the kit's model, whose unknown values Verilator turns into random ones, and passes in
every run.

A parser lookup wins the section table over an AXI access, so a high-word commit whose cycle a lookup takes goes
one core cycle later, reads nothing torn and answers one axi_aclk cycle late. The bench's `section_table` run
sweeps the high-word write across the lookup of a racing frame, behind bad frames that move the lookup to either
core phase, and counts the commits answered one cycle late. It fails when none is (2 of 96 in each run), and it
was seen to fail with the bad frames left out (`+commit_sweep_ahead=1`), where every lookup of a one-section frame
falls on an odd phase and every commit request on an even one.

6 Downlink reorder
==================

6.1 Rules
---------

The rules of the sequence window, duplicates, late and far packets, buffer space and lost gaps are those of the
interface specification, section 4. They were model-checked before the reorder unit was written (section 6.3).

6.2 Storage
-----------

Lines, section descriptors and packet entries are allocated in arrival order from rings and freed in arrival
order. A frame's lines and descriptors are written while it arrives and become visible to readout only when the
frame commits at its last beat. A bad frame rewinds the rings to its start. Because readout reads only committed
packets, a descriptor write and a descriptor read never address the same descriptor.

6.3 Model checking
------------------

The reorder rules are checked by Murphi models under `make model`, outside CI. Their size, what they leave out and
what they found are given in the model's README.

7 Floorplan
===========

7.1 Outline
-----------

The outline follows from a starting utilization of 48% (standard cells, taps and macros over the core) and an
aspect ratio of 1.4:1 wide. The outline is fixed at RTL freeze from the frozen netlist.

7.2 Regions
-----------

The data flow runs north to south on the downlink and south to north on the uplink, so the floorplan is in three
bands, and the two directions use opposite halves. The regions are listed below, with y from the south core edge.

=================== =========================================== =========================================================
Region              Place                                       Contents
=================== =========================================== =========================================================
PLL keep-out        southwest corner, 35 x 35 um                no cell, no signal or clock wire, no core strap below M8
clock entry         west edge just north of the keep-out        `core_clk`, `scan_clk`, resets, test pins; root group
south band          below the macro rows, east of the keep-out  antenna port registers and their core partners; funnel and
                                                                decompressor under `ant_dl_`, compressor under `ant_ul_`
macro rows          two rows of macros                          per row, west to east: one descriptor macro, four facing
                                                                pairs of packet-buffer banks, one staging macro
north band          above the macro rows                        section tables at the northwest corner; MAC port
                                                                registers along the edge; parser west, packer east
west strip          between the bands at the west edge          axi_front, control_regs, reorder control
east strip          between the bands at the east edge          uplink pipeline from compressor to packer, staging control
=================== =========================================== =========================================================

A facing pair is one bank mirrored (MY, pins east), a 10 um channel and one bank unmirrored (R0, pins west). The
pairs above and below one channel form one 4-bank group, and the channel holds that group's address, write-data and
read-data registers. The macros block M1 to M4 only, so wires cross them on M5 to M7.

Each switching port gets a buffer of its own at the floorplan. An input's buffer is held at its pin, just inside
the core, while the global placer runs, and is then let go for legalization where it stands, since the timing
abstract gives each input's port net to the chip top as one pin capacitance (section 9.3). Left free, the placer
put `fh_tx_ready`'s buffer at the middle of its loads, 102 um from the pin (run r25, 15.1 fF of port net). In run
r27's final database, where the hold stage has put a delay cell between 791 of the 810 input pins and their
buffers, 473 input port nets end within 5 um of their pin, the longest 24.3 um away (`fh_rx_data[2]`, beside the
section tables), and `fh_tx_ready`'s within 2.2 um. The placer takes the keep-out's blockage as density only, so any cell that ends inside it moves to the nearer
of its north and east edges before legalization.

8 Power grid
============

The grid uses M1 and M2 rails, M5 and M6 straps and an M7 to M9 mesh, and connects each macro's M4 rails from M5.
Static drop is analysed with feed points where the chip's bumps land: a VDD and a VSS bump each on a 50 um pitch,
each a 16 um pad whose feed points spread across the M9 straps under it. Each SRAM counts 1.5 mW.

The limit is 2% of the supply on each rail. The block is the only level below the chip's bumps, so it takes the
whole 2%, at the typical corner 14 mV. It is split between the layers as below.

========================================= ============ ==========
Part of the path                          Budget (mV)  Share
========================================= ============ ==========
M9 to M7 mesh from the bumps              3            21%
M6 and M5 straps with their vias          5            36%
M2 and M1 rails to the cells              6            43%
Total                                     14           100%
========================================= ============ ==========

The straps are sized from the current of the placed design. Its densest 10.8 um square draws 7.9 uA/um2. Before the
clock trees are built, each clock gate drives its whole gated net and draws about 66 uA, and in the densest cluster,
at the east end of the north band, three gates share one rail segment and draw 200 uA. The M1 and M2 rails of one net
lie stacked on every second row boundary, 0.54 um apart, and together have 27.9 ohm/um. Between two M5 straps of
pitch p, a uniform density J drops J x 0.54 um x 27.9 ohm/um x p^2 / 8 at mid-span, and a point load I drops I x 27.9
ohm/um x p / 4. At p = 3.36 um these are 0.17 mV and, for the gate cluster, 4.7 mV, within the rails' 6 mV, where
4.32 um would give 6.0 mV and 5.4 um 7.5 mV. Each rail crossing has a V2, V3 and V4 stack of 3, 2 and 2 cuts (20
ohm), which carries 14 uA of the uniform load but takes up to 2.7 mV under the cluster. Above the stacks the load is
spread. An M5 strap of 0.12 um carries J x p per um to the M6 straps 5.4 um apart (0.37 mV), and an M6 strap of 0.16
um carries J x 5.4 um per um to the M7 straps 10.8 um apart (1.5 mV), which keeps the straps' part within 5 mV with
the narrowest M6 width above the minimum. The M7 to M9 mesh is set by the bump lattice. On VSS it runs longest at the
west and east edges, which lie 42 um from the nearest VSS bump column.

The grid as drawn is listed below. Widths and the pitch between two straps of one net are in um, and the track
share is the part of the layer's routing tracks that the straps and their spacing take.

========== =========== ======= ======= ===================== ========
Layer      Direction   Width   Pitch   Cuts to the layer     Tracks
========== =========== ======= ======= ===================== ========
M1, M2     horizontal  0.018   0.54    V1 along the rails
M5         vertical    0.12    3.36    3, 2 and 2 (V2 to V4)  12.8%
M6         horizontal  0.16    5.4     4 a crossing          10.8%
M7         vertical    0.544   10.8    14 a crossing         12.9%
M8         horizontal  1.6     5.0     up to 30 a crossing
M9         vertical    1.6     5.0     up to 12 a crossing
========== =========== ======= ======= ===================== ========

The M5 straps also connect the macros' M4 rails. Every strap crosses the whole core outside the PLL keep-out, so
the crossing channels lose the same share of tracks as the rest of the block.

With this grid the placed design drops 6.0 mV (0.86%) on VDD and 9.0 mV (1.29%) on VSS at 72.5 mW of estimated power
with each SRAM at 1.5 mW (run r04), within the 14 mV total. The drop of each part of the path against its share is
derived above and has not been measured by a committed script. The figures rest on estimated activity, on clock gates that drive their nets
without a tree and on typical-only SRAM views, so they are estimates. The sign-off ir check decides.

9 Timing and clock trees
========================

9.1 Budgets
-----------

The block is one flat level with no hardened partition, so its sign-off timing is flat timing and no timing view
of a lower level enters it. Setup is signed off at SS and hold at SS and FF, with 5% OCV on cells and nets, 10% on the typical-only SRAMs,
setup uncertainty of 3% of each period (26.7 ps on core_clk) and hold uncertainty of 8 ps. Port delays are counted
from the mean clock arrival at the port registers: fronthaul 711 ps (40% of half_clk), beamformer 1,778 ps (50% of
quarter_clk) and AXI4-Lite 978 ps (55% of half_clk). Every switching port meets a buffer of its own, placed in the
floorplan stage, except `scan_en` with its own tree, the scan data ports and the forwarded clocks. Each `scan_in`
port gets its buffer beside its pin in the chain stage, once it is stitched to its chain, and each `scan_out` port
is driven by the buffer of its RTL tie, moved beside the chain's last flip-flop. The forwarded clocks get theirs in
the clock tree stage.

9.2 Clock trees
---------------

The targets are 80 ps of skew within a clock, 40 ps between core_clk and either divided clock at crossing
registers, and insertion delay of at most 350 ps for core_clk and 420 ps for the divided clocks, measured from
`core_clk` at both corners.

All three trees start in the root group at the clock entry, just north of the PLL keep-out, and every tree is
built from the flow's own buffers; the tool's tree builder is not used. Each tree has one kind of sink, a clock
gate clone or an ungated leaf buffer, each driving one local cluster of at most 12 registers within 20 um, so that
every register is reached through the same number of stages. The SRAM clock buffers are sinks of the core tree
too, at a level chosen from their paths (step 4).

The core tree's sinks lie over the whole core. A trunk with one repeater runs from the root buffer to the middle of
the sinks, about 193 um away. There four top buffers, one for each quarter of the sinks, drive the four level-1
nodes, which drive 16 level-2 nodes, which drive 128 leaf drivers (BUFx24) of about 22 sinks each. Each part is
found by halving the sinks at the median of their wider spread, so that the nodes of one level drive equal
counts, and each node sits at the middle of the parts that it drives. A single top buffer that drove the four
long branches together took 73 ps at SS, against 59 ps for one buffer a branch. The quarter tree has the same
form, with 16 leaf drivers over the south band. The half tree serves the AXI registers beside the clock entry and
the MAC registers along the north edge, up to 385 um away. Balanced at the middle of its sinks, it made the AXI
registers as late as the far MAC registers (west band 46.6 ps of inter-tree skew at SS, estimated). Its top
buffers therefore stand in the root group, one for each leaf driver, and each drives its leaf driver through a
repeater at least every 150 um. The sinks are halved three times into eighths, and an eighth wider than 60 um is
halved again, which gives 15 leaf drivers. The near branches are then delayed at their top buffers (step 5).

The planned insertion at SS, estimated from placement at the tree stage for the latest sink of each tree before any
balance, is given below in ps. Run r18, a rerun of release 1.0, estimated core_clk at 364.6 to 426.7 ps at this
stage, and the same run's routed database, extracted, gave 342.5 to 408.9 ps, 18 to 22 ps less. If that offset holds
for the new trees, core_clk's 363 ps at the tree stage come to 341 to 345 ps once extracted, 5 to 9 ps inside 350
ps. On the first whole run of the new trees (run r19) it did not hold: the routed database, extracted, gave core_clk
299.5 to 368.5 ps at SS, 11.6 ps below the estimate at the early end and 2.3 ps above it at the late end, so the
late end misses 350 ps by 18.5 ps.

================================================ ========== ========== ===========
Segment                                          core_clk   half_clk   quarter_clk
================================================ ========== ========== ===========
port input buffer and root mux                   42         42         42
divider clock-to-output and divided root mux                78         78
root buffer                                      22         22         22
trunk                                            49                    51
top buffers                                      59         24         51
levels down to the leaf drivers                  153        180        60
gate clone or leaf buffer and its cluster        38         38         40
Total                                            363        384        344
Limit                                            350        420        420
================================================ ========== ========== ===========

Each forwarded clock (fh_clk, axi_aclk and ant_clk) leaves the block through a buffer of its own at its pin. Its
arrival at the pin must lie within 30 ps of the mean clock arrival at the port registers of its interface, at SS and
at FF, so that the neighbour sees the clock with the data that the port budgets count from that mean. Once the
crossings are balanced, the tree stage joins the buffer to whichever of three nets puts the pin nearest that mean at
SS: the leaf of its divided tree nearest the pin, the clock net of the divided register nearest the pin, or the net
one stage above that register's clock driver, each taken above any clock gate. A pin still early then gets balance
cells (BUFx4f) ahead of its buffer, one at a time, while each brings it nearer the mean (flow/clock_tree.tcl writes
every offset to 6_1_forwarded_clocks.rpt, and stops if a forwarded clock is left below a gate). Fed from the leaf
before the balance, as up to run r10, ant_clk came out 39.9 ps ahead of its port registers at SS, since the balance
delays the south band's quarter_clk registers by up to six steps. Run r12 took ant_clk from the output of the
downlink port's load gate, below which the register nearest its pin sat, so that ant_clk toggled only while that
port loaded: the sign-off's equivalence, RTL and gate-level checks and the project's reset checks failed on it.
Taken above the gates with one, one and three balance cells, the tree stage on run r12's placement gives -0.3,
+4.4 and +1.5 ps at SS (estimated). In scan shift the forwarded clocks carry scan_clk through the same root muxes and
trees and are generated clocks there too; timed as data against the mean scan_clk arrival, as up to run r07, they
missed output hold by the divider delay that the divided trees skip in that mode (-94.0 ps at SS).

The divided path carries a divider clock-to-output and a root mux that the core path lacks, so the scan clock
muxes, the divider flops and the trunk buffers are SLVT. The 40 ps match is closed at each crossing band by
delaying the earlier side's clock pins there.

The trees are built as follows (flow/clock_tree.tcl).

1. The three root muxes, the two divider flops and one SLVT root buffer for each tree are placed as one group at
   the clock entry and held there. The divider flops hang on the core root mux ahead of its root buffer, so each
   divided root starts one clock-to-output and one mux after the core root, on short local nets. Each clock port
   keeps its own input buffer, an SLVT BUFx6f for `core_clk` and `scan_clk`, which are the first stage of every
   tree. Each divider is a scan flip-flop whose output also feeds the next flip-flop's scan input in its chain,
   up to 105 um away, so that load gets a buffer of its own beside the divider. Without it the divided clocks'
   source was 33 ps slower at SS during the tree stage than after the hold stage, whose delay cell cut the wire
   off, and the crossing balance was made against the slower source (run r08).
2. Synthesis gives one clock gate to each enable, and some gates serve over 2,000 registers across the die. Each
   gate is cloned by location until every clone drives at most 12 registers within 20 um, and the clones (ICGx4,
   SLVT) drive their clusters directly. The ungated registers of each tree are split the same way, and each
   cluster gets a leaf buffer (BUFx4f, SLVT). Up to release 1.0 the tree builder put the gates on one subtree and
   the ungated registers and SRAMs on another, which reached its sinks about 60 ps earlier, and a chain of four
   buffers ahead of that subtree brought it to the gated one (runs r09 and r18).
3. Each tree is built from its sinks as described above. In every tree a leaf driver's part that spreads wider
   than 60 um is halved again, since a sink far from the others in its part came 113 ps after its leaf driver
   (run r19). The buffers are placed at the computed points and legalized, and the nets carry the clock's signal
   type. The flow can give every net above the leaf drivers (the root buffer's net, the trunk, the branch
   repeaters and the nodes' outputs down to the leaf drivers' inputs) a non-default rule of twice the width and
   twice the spacing (`clock_tree(wide_wires)`). These nets run some 100 um from stage to stage, and on the routed
   database of run r19 the wire took 23 to 32 ps of each such stage of the core tree at SS (the kit gives M5
   19 ohm/um); twice the width halves the resistance. With the rule on every layer, run r20's tree stage gave
   core_clk 268.0 to 318.7 ps at SS (estimated) against 311.1 to 366.2 ps without it, but its detailed route
   stalled at 267 violations after 14 iterations, where the same placement without the rule reached 0 after six
   (run r19). With the rule on M5 to M7 alone, where the long runs lie, the estimate no longer counted it (run
   r21's tree stage gave run r19's figures) and the detailed route ended with 51 violations, all "Rect Only" on M5,
   where the kit allows rectangles only.
   The rule is therefore off, and core_clk's insertion at SS stays open.
4. Each SRAM clock pin gets a buffer of its own (BUFx6f), which is tried on the nearest node of each level of the
   core tree below the top, all SRAMs at once. For each level the SRAM's clock arrival, the hold slack of its
   inputs and the setup slack into and out of it are read at SS. Levels that clock the SRAM more than 60 ps
   ahead of the core tree's late end are never taken, so that the skew target holds. Of the others, the deepest
   level is kept at which the hold slack is at least 35 ps and both setup slacks at least 20 ps, or else the one
   that misses those bounds by least. The macros need 50 ps of input hold at every corner. With cell and wire
   delays about 0.7 times those at SS, hold at FF is about 0.7 times that at SS less 17 ps, so 35 ps at SS leaves
   a few ps at FF. The clock path scales by less than that (0.51 up to the divider output), so the hold stage's
   delay-cell round at FF repairs what the choice leaves, and its count judges the choice.
   In release 1.0 the SRAMs were clocked about 75 ps after the registers that feed them at FF, and the hold stage
   put 3,291 delay cells at their inputs (run r18).
5. Leaf nets wider than 40 um or slower than 75 ps at SS get a buffer for each local cluster. The top buffers of
   each tree are then balanced: a branch whose late end leads the latest branch's by more than 20 ps gets a
   delay cell (BUFx4f) at its top buffer's input, one step at a time for all such branches, up to 12 steps. This
   brings the half tree's near AXI branch, about 150 ps early, to its far branches. A leaf driver that still
   leads its clock's late end by more than 60 ps gets one more buffer at its input, up to six. The SRAMs are left
   out of these balances, since their arrival is chosen in step 4.
6. At each crossing band the launch and capture clock pins of every crossing path between two registers are
   collected; a path that ends on a clock gate's enable, on either side, is left out. The bands are those of the
   clock-target check: south below the macro rows, west beside them up to the section tables, north above them.
   The band's target is its latest pin, but no later than 10 ps after the core tree's late end. The divided side's
   pins are delayed to within 15 ps of the target and the core partners to within 15 ps of a point 10 ps ahead of
   it, since the divided trees come out about 20 ps earlier against the core tree at FF than at SS. Each step is a
   buffer for each local group of pins, and the number of steps follows from the measured delay of the first.
   The north band's far MAC registers come after the core tree's late end, and delaying their core partners to
   them would raise core_clk's insertion, so the two sides there may stand up to about 30 ps apart. Up to release
   1.0 the bands were taken against all macros, the section tables among them, so the MAC registers fell into the
   west band with the AXI registers and one target served both.

The crossings that end on a clock gate's enable are not counted in the inter-tree figure. The gate's latch takes
the enable on the gate's own clock pin, one stage ahead of the registers that the gate clocks, so the difference
between the launch register's clock and that pin is the gate's own lead and not a mismatch between the trees.
The enable path is timed against that pin by the sign-off's setup and hold checks like any other path. In release
1.0 (run r18, routed and extracted) the enables of 80 core_clk gates launched from half_clk and of 69 launched
from quarter_clk had at least 148.7 ps of setup slack at SS and 82.1 ps of hold slack at FF, and those of the 4
half_clk gates launched from core_clk 508.2 and 55.8 ps.

7. Setup is repaired at SS in the same session, with a 10 ps margin. Hold is repaired in five rounds of their own (flow/hold.tcl).
   The first puts delay cells (HB1xp67, one a pass, up to six passes) straight at every SRAM input below the hold
   margin at FF: the macros need 50 ps of hold at every corner, and the repair would put its delay cells inside
   the mux trees ahead of the staging buffer's data inputs, at several points of the long select paths, where
   their delay at SS adds up (up to 490 ps on one path). Then func with SS and FF loaded, so that no delay cell
   breaks setup at SS, but without the crossings between `core_clk` and the divided clocks; func at FF alone and at
   SS alone, which repair the crossings; and shift with SS and FF, where all three trees carry scan_clk and the
   divided trees lose the divider's delay. With both corners loaded the divided clocks take the slow latency up to
   and through the divider at the fast corner too (run r10: 103.3 ps at the half_clk divider's output at FF,
   against 61.1 with FF alone), so that round would see hold misses at the crossings that the fast corner alone
   does not have, and hide others. In run r10, which still repaired them there, that round added 5,706 hold
   buffers at 4,626 endpoints, 1,466 of them crossings; on the same tree, leaving the crossings to the rounds with
   one corner loaded took 3,279 and 1,346 buffers, and shift 983 (5,608 in all, against 6,386). The staging buffer's SRAM data inputs end both long select paths
   and short data paths; repaired at FF alone, as up to run r07, their delay cells cost up to 370 ps at SS.
   In every round `scan_en` is left free: held at 1, as sign-off's shift mode holds it, the timer passes no clock
   edge through a clock gate whose test enable is held, so the registers behind the gates would go untimed in the
   flow while sign-off times them (run r06: sign-off found 791 hold misses in shift at FF that the flow did not
   see). Each round ends with a slew and capacitance repair of the nets its delay cells lengthened.
8. Global routing repairs slew, setup and hold once more with its own parasitics, SS and FF loaded, the same
   10 ps hold margin and a 15 ps setup margin: in run r19 a path that the global route left at 0 ps (a select of
   91 loads from `u_control_regs.high_word_reg`) lost 29.7 ps to the detailed route. Routed hold came out 23 to 30 ps below the placement estimate in runs r07 and r08, and the
   slew of long nets behind the hold stage's delay cells (up to 412.5 ps at SS in run r08) was not repaired after
   placement. Its hold repair leaves the crossings between `core_clk` and the divided clocks out, for the reason
   of step 7: in run r11, which repaired them there after the rounds with one corner loaded, it added 1,318 hold
   buffers against run r10's 252. The crossings' routed hold is repaired by the ECO stage at FF and at SS alone,
   with extracted parasitics.
9. The ECO stage (flow/eco.tcl) first trims the clocks of the crossings on the routed database with the sign-off
   extraction. The balances above are made on estimated parasitics at SS, and on run r19's routed database single
   clock pins came up to 29 ps off their estimate, the divided trees' long wires came out faster than estimated, and
   the divided trees came out earlier against core_clk at FF than at SS, which left 61.6 ps in the macro rows at SS
   and 41.6 and 43.6 ps into core_clk at FF in the north and south bands. The trim reads every crossing pair's
   clock pins at FF in one session and at SS in the next, and takes the worst pair in, one swap at a time: a clock
   cell above the earlier pin (a balance cell, a leaf buffer, a gate clone, or a node that clocks at most 200
   pins) takes the next slower threshold voltage of the same cell (SLVT, then LVT, then RVT). The footprint and
   pins stay the same, so every wire stays and the swapped cell's nets are not routed again. A swap stands only if
   the worst pair improves, no pair that it moves ends worse than 30 ps or than it was, no pin passes its clock's
   late end at SS (a divided clock's pin may reach core_clk's late end), and no register whose clock it delays
   launches a path with less than 15 ps of setup slack (or less than it had). A pair over 36 ps, 4 ps inside the
   sign-off limit, would fail sign-off, so its swap may move pins past their clock's late end up to 75 ps after the
   clock's early end, 5 ps inside the skew limit; core_clk's insertion at SS then grows instead. Without this rule
   run r26 left the AXI read data at 51.0 ps, where one gate's pins spread by 17 ps and a late pin under the same
   gate stood 1 ps ahead of core_clk's late end. Ahead of the trim, a setup repair at SS by sizing and pin swaps
   gives every path under 30 ps room for it (15 endpoints on run r26's routed database): run r25 left six AXI
   write-data pairs at 44.6 ps, their gate clone shared with `high_word`, whose path had 10.9 ps, and run r26 the
   AXI address pairs at 43.3 ps behind an address decode at +1.7 ps. The setup margin stays, since the ECO's route
   moves paths by more than the repairs' own margin: a trim that let such pairs take the decode down to -10 ps
   for the setup repair after it to win back left the path at -22.0 ps after the route (run r26's first ECO). At
   FF a swap's change is taken as
   0.35 of its change at SS, the median over 592 pins that the trim moved on run r19's database, read again at both
   corners. On that database the trim made 259 swaps and brought the worst pair from 61.6 to 38.3 ps at SS and
   from 43.6 to 32.1 ps at FF (clock-target check, both corners), with four pairs left over 30 ps.
   The ECO stage then repairs slew in func at SS,
   where the driver of each net with a pin over 310 ps (the Liberty limit of 320 ps less 10) takes the next stronger
   cell of its kind and threshold voltage, since run r12 left 4 pins over 320 ps (up to 340.3 ps, a weak SDFHx1
   output) that the global route's repair saw within its margin on estimated parasitics; sizing keeps the routed
   net and its extracted parasitics, where a buffer would split it into nets without any. A driver whose own slew is
   under half of its slow load's, with eight loads or more, does not gain from sizing, since the slew is made in the
   routed wire (run r15: a BUFx10 with 79 loads in about 13 by 10 um, 33.8 ps at its output and up to 337.7 ps at its
   loads at FF). Its net is split instead: the half of its loads away from the driver, cut at the median along the
   wider side, moves to a copy of the driver placed at their centre. The same repair then runs at FF. Then hold in func at FF and at
   SS alone, hold in shift at FF, each in a session of its own, then setup in func at SS by sizing and pin swaps
   only, with 5 ps margins for hold and setup. Only new and resized cells move; their nets and the signal nets of every cell
   within 0.5 um of them lose their wires and are routed again, since in run r06 the old wires of an untouched
   neighbour left its pin without access (DRT-1231). A route that still stops so names the pins' cells, and the
   route runs again in a new session from the placed database with their nets released too (run r15: a retry in
   the session of the stopped route left 546 DRC violations). Such attempts stop after 16 iterations, and the last
   attempt releases every wire and routes the whole block again from its guides, as the first detailed route did.
   Since commit bb9a8a9 every attempt does so (`eco(route_all)`): attempts that kept the untouched wires stopped on
   DRT-1231 in the router's second iteration in every run from r14 to r22. A touched net keeps its guides from the
   global-route stage wherever they cover each of its pins, and only the others are routed globally again: routed
   globally in the ECO with the block already wired, long nets came out on M2 (run r22: 117 um of one 14-load net,
   460 ps of slew and -77.5 ps of setup at SS; run r24 with the guides kept: +12.2 ps). Antennas are checked, and repaired once, after the ECO route. Run r10 so repaired 76 cells and rerouted 1,173 nets with no DRC violation.
10. Releasing every wire moves paths by more than the repairs' 5 ps margins: run r27's first pass, at +16.9 ps of
    setup at SS and +5.8 ps of hold before its route, came out at -6.4 ps of setup at SS, -2.6 ps of hold at FF and
    14 pins up to 5.9 ps over the slew limit at FF. The stage therefore runs a second time on its own routed
    database (build/flow/eco2), with parasitics extracted from its final wires, no trim, and the untouched nets'
    wires kept unless a route stops on DRT-1231 twice. A threshold-voltage pass (flow/eco_vt.tcl) then mends what is
    left with swaps that keep every wire and parasitic: faster cells on the worst setup path at SS and on the
    drivers of slew misses, and slower cells on the worst hold path at FF, only where the cell keeps 30 ps of setup
    slack at SS. Every mode and corner is timed again for its report.

9.3 Timing abstract
-------------------

The chip top times the block from a timing abstract (flow/views.tcl, scripts/timing_abstract.tcl), since the views
that OpenROAD's write_timing_model gives have no arc for a port timed against a generated clock. In the functional
mode each interface port gets its setup and hold, or clock-to-output, arcs against the forwarded clock of its
interface, and each forwarded clock an arc from `core_clk`. In scan shift every interface and scan port gets its arcs
against `scan_clk`, and each forwarded clock a combinational arc from it; these views are measured with `scan_en`
free, since the timer passes no clock through a clock gate whose test enable is held. Each mode is written at SS, TT
and FF, each corner in a session of its own, with the block's leakage at the corner. The abstract is checked against
flat timing of the block with the same port budgets (scripts/abstract_check.tcl): every port's slack, and in scan
shift each forwarded clock's arrival, must lie within 6 ps of flat timing at every corner. The abstract gives each
input pin the whole capacitance of its port net, up to 23.2 fF, while flat timing sees the wire's resistance shield
part of it, which moves a check by up to 6 ps on the port nets of 10 to 11 fF. The chip top keeps 6 ps of hold
margin at the block's inputs for the same reason.

10 Test
=======

Flip-flops are swapped for scan flip-flops and stitched by location in an OpenROAD script, because the kit's scan
replacement fails on ASAP7. The 16 chains do not mix clock trees, and within each clock tree their lengths differ by
at most 10%. The ASAP7 scan flip-flop has only an inverted output, so each chain inverts where the script records it.

`scan_en` reaches every scan flip-flop and clock gate through a buffer tree that the chain stage builds by location
once the cells are placed, at most 24 loads a buffer and three levels, so that no enable net spans the die.

The chain lengths depart from the plan by design. The core tree holds 21,654 scan flip-flops, the half tree 748 and
the quarter tree 866 (run r08). The core flip-flops form 14 chains of 1,546 or 1,547, and each divided tree forms one
chain of its own. The two rules of the plan cannot both hold. Sixteen equal chains would hold 1,454 or 1,455
flip-flops, and a chain on the half or quarter tree can reach that length only by taking flip-flops of another tree.
A shift path between two trees would see the divided trees' early clock in shift, where they skip the divider
(section 9.2), as hold skew that no balance step covers. The chains therefore keep to their trees, and the 10% rule
holds within each tree, where the 14 core chains differ by one flip-flop. The cost is test time. A load takes 1,547
shift cycles, set by the core chains, against 1,455 with 16 equal chains, so every pattern shifts 92 cycles or 6.3%
longer.

Clock gates are inserted by Yosys (`clockgate -min_net_size 4`) after generic synthesis. Every set of at least four
rising-edge flip-flops that share one clock and one enable loses its enable muxes and is clocked through one gate,
the kit's ICGx1. Most registers load under an enable, and many on few edges, such as the core partners of the
crossings, which load on one core edge in two or four (section 3.2). A gate takes the clock power of the idle edges
off its flip-flops. Narrower enables keep their muxes, where a gate would add a clock sink and an enable path for
little saving. The reset synchronizers and the divider flops are instantiated cells and are never gated. Each gate's
test enable is joined to `scan_en`, so in scan shift every gate is open and every register behind it shifts, while
in functional mode, with `scan_en` at 0, each gate follows its own enable.

The clock tree stage swaps every gate for an ICGx4 (SLVT) and clones it by location until each clone drives at most
12 registers within 20 um (section 9.2, step 2; 16 within 30 um up to run r08). Synthesis gives some gates very wide loads (up to 2,202 registers in
run r08), which would put a gate in the middle of a tree and drive a slow net across the die. The clones sit at the
leaves and drive their clusters directly. The cost falls on the enables. A clone's clock arrives ahead of its
registers' clock, so its enable has less time than a register path, and the worst setup endpoints of run r08 are
clone enables (-55.6 ps at SS, 30 endpoints). The counts of run r08 are given below.

============================================================ ==========
Clock gating, run r08                                        Count
============================================================ ==========
Inferred flip-flops                                          23,266
Flip-flops behind a gate                                     21,131
Gates after synthesis (ICGx1), 4 to 2,202 flip-flops each    524
Clones added in the clock tree stage                         1,602
Gates in the routed block (ICGx4, SLVT)                      2,126
============================================================ ==========

11 RTL freeze
=============

The RTL is frozen at commit 1f1b5f0. Later RTL changes need a reason from a report, a review or a failing test.
Three have been made since (section 11.1). Synthesis changed once after the freeze, with the RTL unchanged: arrays are mapped to
flip-flops word by word, state machines keep their encoding and equal flip-flops are not merged, so that every
flip-flop keeps its RTL name for the sign-off comparison with the RTL. The netlist went from 76,082 to 74,016
cells.
The outline is fixed from the frozen netlist at a starting utilization of 48% and an aspect ratio of 1.4:1. The
die is 284.904 x 203.310 um (57,924 um2) and the core 280.584 x 198.990 um (55,833 um2), with a margin of 2.16 um.

11.1 Changes after the freeze
-----------------------------

=============================== ============================================================================
Change                          Reason
=============================== ============================================================================
Staging buffer: a copy of the   Sign-off timing of run r06: the worst setup paths at SS (-232.9 ps) end at
spill read pointer and the      the staging buffer's SRAM data inputs and start at `spill_read` and
half select for each 16-bit     `write_half`, whose one register each drove about a thousand mux inputs
slice of the write entry        through three buffer levels (28, 50 and 77 loads).
(`slice_read`, `slice_half`,    The copies load like the originals, and a bench assertion checks in every
8 copies, 32 flip-flops)        cycle that each copy equals its original; a planted copy that skips its
                                toggle fails it. The netlist grows from 74,016 to 74,109 cells.
Downlink enable, cut frame and  Bench runs `reorder`, `reset_half` and `reset_quarter` failed on the frozen
reset edge (commit 3dd3cb6):    rules of the interface specification, sections 4.2 and 7.1. A late frame or
the parser drops a frame that   a copy that arrived while CONTROL was written to 0 reached the beamformer as
sees dl_enable at 0 and         the first packet of a new window (38 of 46 and 12 of 15 timings). A frame
withdraws a space request on a  cut by a half reset while it waited for space kept its request, so a gap was
cut ahead in the receive port;  declared lost with no frame waiting. A last beat, terminator or PRB accepted
the reorder unit keeps the      on the edge before the one at which the reset was first seen counted as
window of a waiting commit; the taken, so no terminator followed and DL_PRB_DROPPED missed one. The
transmit and beamformer ports   netlist grows from 74,087 to 74,173 cells (run r25).
count such a transfer as not
taken
UL_CUT at a half reset that     Bench run `reset_half` failed on interface specification 7.1: a half reset
cuts two packets (commit        in the fh_clk cycle after the MAC took a packet's last beat, with the next
2399155): the transmit port     frame's first beat already offered, cut both packets but raised UL_CUT by
gives a second cut pulse        1, since one cut event stood for both. The netlist grows from 74,173 to
                                74,241 cells (run r27).
=============================== ============================================================================


.. =============================================================================
.. r19_clock_trees.rst    Clock trees of the flow's own buffers, first whole run
.. =============================================================================

==========================================================
r19 Clock trees of the flow's own buffers, first whole run
==========================================================

1 Cause
=======

Release 1.0 missed one target, core_clk insertion at SS (342.3 to 408.8 ps against 350, run r17), and its hold
stage put 8,570 hold cells into a design of 94,046. Run r18 broke its tree down stage by stage (`make
clock_breakdown`, record r18). The tool's tree builder made two core subtrees, balanced one against the other with
a root delay chain, and six to seven builder levels between the trunk and the leaves, so every sink paid for the
slowest path and every leaf was then padded to the late end. The SRAMs hung one level below the registers that
feed them and were clocked about 75 ps after them at FF, which cost 3,291 delay cells at their inputs. This is the
fourth attempt at the target (after runs r08, r09 and r11/r12), and the first that changes the tree's structure.

2 Fix
=====

Commit b727665 builds all three trees from the flow's own buffers (specification, section 9.2). Each tree has one
kind of sink, a gate clone or an ungated leaf buffer, and reaches every sink through the same number of stages:

- core_clk: a trunk with one repeater to the middle of the sinks, four top buffers (one a branch), 4 and 16
  nodes, and 128 BUFx24 leaf drivers;
- quarter_clk: the same form with 16 leaf drivers over the south band;
- half_clk: 15 top buffers in the root group, each driving one leaf driver through a repeater every 150 um at
  most, and the near AXI branch delayed at its top buffer to the far north branches;
- each SRAM clock buffer on the core tree's level whose arrival keeps the SRAM's hold at SS at 35 ps and both
  setup slacks at 20 ps, never more than 60 ps ahead of the core tree's late end nor after it;
- the crossing bands counted as the clock check counts them, and their target capped 10 ps after the core tree's
  late end.

3 Trials at the tree stage
==========================

Each idea was judged on run r18's placed database (release 1.0's placement), at the tree stage, with parasitics
estimated from placement, at SS, midway between early and late arrival. The first table gives the core tree alone,
before any balance, for the register clock pins.

======================================================================== ========== ==========
Core tree (trial)                                                        mean (ps)  max (ps)
======================================================================== ========== ==========
halved 2, 2, 2, 2; BUFx12f levels, BUFx8 leaf drivers; trunk step 110 um 360.5      392.7
the same with BUFx24 at the top two levels                               364.5      393.0
halved 3, 3, 2 (eight branches a node)                                   380.9      414.6
BUFx16f throughout, trunk step 70 um                                     359.6      389.2
the same with gate clusters of 8 registers within 15 um                  363.4      389.8
halved 2, 2, 2, 3                                                        359.7      379.1
halved 2, 2, 3 with BUFx24 leaf drivers                                  359.7      377.8
BUFx16f throughout, one top buffer a branch                              344.3      370.5
halved 2, 2, 3, BUFx24 leaf drivers, one top buffer a branch (kept)      345.9      363.0
the same with one buffer a branch at level 1 too                         346.6      364.7
======================================================================== ========== ==========

The single top buffer drove four branches of about 100 um together and took 73 ps; one buffer a branch took 59.
Stronger buffers did not help where the wire set the delay. The half tree, balanced at the middle of its sinks,
made the AXI registers beside the clock entry as late as the north band's far MAC registers (half_clk 385.3 to
429.3 ps). With its top buffers in the root group and repeated branches it gave 234.8 to 401.7 ps, and with one
leaf level fewer 217.1 to 383.8 ps.

The whole tree stage (every balance and the setup repair) was run for the candidates, and the clock check read
its database (estimated, SS; release 1.0's tree stage in run r18 for comparison):

===== ======================================= ================ ======= ================ =========== =============
Trial Change                                  core_clk (ps)    skew    half_clk (ps)    worst band  hold cells
===== ======================================= ================ ======= ================ =========== =============
r18   release 1.0                             364.6 to 426.7   62.1    372.7 to 426.2   25.2        8,570
x2    trees, half tree at its middle          283.0 to 367.6   84.6    357.5 to 403.7   56.9 north  -
x4    half tree from the root group           282.9 to 367.4   84.6    308.3 to 416.3   62.4        5,289
x5    SRAM lead bound hard, branch balance    311.0 to 365.5   54.5    359.5 to 415.2   65.4        -
x6    wide leaf parts split, SRAM not after   311.1 to 366.2   55.1    355.2 to 387.2   37.4 north  5,301 (r19)
===== ======================================= ================ ======= ================ =========== =============

In x2 and x4 the SRAMs were clocked up to 85 ps ahead of the registers, which broke the skew target. In x4 and x5
a half_clk reset register beside the root group sat in a leaf part with north band registers and came 113 ps after
its leaf driver, which broke the half tree's skew and the macro-row band. Trial x6 is commit b727665. At FF it
gives core_clk 224.5 to 272.4 ps and every band within 30.1 ps.

4 Whole run
===========

Run r19 is `make final THREADS=8` from a clean clone of commit b727665, started at 22:58 on 2026-12-23 from run
r18's placed database (every stage up to the placement is release 1.0's, unchanged in content, and `make` reran
from the clock tree stage on its content stamps). Run r18's ECO stage ran beside it until 23:52, and r19's global
route was held stopped meanwhile, for memory.

========================= ======= ================================================================
Stage                      Time    Result, against release 1.0 (run r18)
========================= ======= ================================================================
clock tree                 523     560 in run r18
hold                       890     626 SRAM delay cells, then 2,284, 1,126, 0 and 1,265 hold buffers
                                   (r18: 3,291, 3,056, 1,248, 0 and 975); 5,301 against 8,570
global route               about   0 overflow, 951,125 um of wire (r18: 969,437); 389 hold buffers
                           450     (r18: 198); held stopped for about 23 minutes of its 1,835 s
detailed route             1,736   23,029, 2,571, 1,433, 36, 3, 3, 0 violations; 0 DRC (r18: 4,287 s
                                   beside other jobs, r17: 2,758 s)
========================= ======= ================================================================

Before its repairs, the ECO stage read setup at SS at -29.7 ps (4 endpoints) and hold at FF at -14.7 ps in func
and -11.6 ps in shift on the routed database, extracted; release 1.0's routed database read +2.3 ps and -9.4 ps
(runs r13 and r14).

5 Clock trees, routed and extracted
===================================

The clock check on the routed database with the ECO stage's extraction of it (`7_2_route.odb`,
`8_eco_input.spef`), in ps:

=========== =================== ======= =================== ======= ========================================
Clock       SS                  skew    FF                  skew    Release 1.0 at SS (run r18, the same way)
=========== =================== ======= =================== ======= ========================================
core_clk    299.5 to 368.5      69.0    214.6 to 277.8      63.2    342.5 to 408.9, skew 66.4
half_clk    336.3 to 393.1      56.8    222.8 to 254.4      31.6    347.8 to 402.4, skew 54.6
quarter_clk 296.6 to 334.8      38.2    203.4 to 231.4      28.0    328.6 to 400.0, skew 71.3
=========== =================== ======= =================== ======= ========================================

core_clk's insertion at SS comes down by 40.4 ps at its late end and 43.0 ps at its early end, and still misses 350
ps, by 18.5 ps. Extraction did not come out below the tree stage's estimate as it did on release 1.0's tree: the
early end came 11.6 ps lower and the late end 2.3 ps higher (311.1 to 366.2 estimated). The latest sink is a
register behind gate clone `_112844__clone_1723`, whose extracted delay is 63.1 ps at SS against about 35 ps for a
typical clone, behind a BUFx24 leaf driver at 304.3 ps. The stage from the trunk repeater to a top buffer's output
(level 0, about 100 um of wire) takes 62.2 ps extracted.

Inter-tree skew, worst of each band and direction, capture less launch, SS / FF against 40 ps:

=========== =============== =============== ===============================================
Band        core to divided divided to core Release 1.0 (run r18), SS / FF
=========== =============== =============== ===============================================
north       28.8 / 28.0     31.2 / 41.6     16.6 / 15.9 and 17.9 / 15.3
west        31.1 / 23.9     31.5 / 26.9     16.9 / 10.5 and 15.3 / 12.0
south       24.9 / 38.9     36.7 / 43.6     30.6 / 18.2 and 22.1 / 28.7
macro rows  61.6 / 14.9     42.5 / 11.3     8.2 / 24.5 and 21.3 / 9.1
=========== =============== =============== ===============================================

Four figures miss 40 ps: the macro rows at SS in both directions, and north and south at FF from the divided tree
into core_clk. The half tree's near AXI branch was balanced to its far branches with cells, whose delay extraction
does not shorten, while the far branches' long wires came out faster extracted; its latest sink (`axi_irq_reg`,
393.1 ps) passes six branch balance cells. At FF the divided trees come out earlier against the core tree than at
SS, as the balance allows for with 10 ps, and the bands' wider spread after extraction leaves the divided-to-core
direction over 40 ps there. The forwarded clocks stay within 30 ps (fh_clk +11.1 / +3.8, axi_aclk +8.0 / +1.5,
ant_clk -0.2 / -2.3 ps).

6 ECO stage
===========

The ECO stage repaired slew at SS (4 drivers resized), hold at FF in func (-14.7 to +5.0 ps) and in shift (-11.6 to
+5.0 ps) and setup at SS (-29.7 to +1.4 ps, extracted before the route), 273 cells new, resized or moved, and
released 2,235 neighbouring nets with the touched ones. Its first route attempt stopped on DRT-1231 at one pin:

::

    [ERROR DRT-1231] Pin u_ant_dl_port.slot_data\[0\]\[379\]_reg/D does not have access point
    route stopped on DRT-1231 at 1 pins
    route retry 1
    5 more nets released for 1 cells named by DRT-1231

As in release 1.0 (two scan-enable pins, runs r14 to r18), the pin belongs to a register that the ECO did not
touch. In the placed ECO database (`8_eco_placed.odb`) no cell within 2 um of it across and 1 um up or down is new,
resized or moved, and none of its five signal nets was released: all keep their routed wires. The router's pin
access, which the ECO route runs again over the whole block, finds no access point for a pin of an untouched cell
with its own and its neighbours' kept wires in place. Why it found one in the first detailed route and not here
was not found.

7 Final stage
=============

The ECO route's retry converged (6,144, 281, 131, 4, 0 violations), and 2,800 nets were rerouted with 0 DRC and
0 antenna violations. The final stage's own timing (`final_timing_*.rpt`, extracted, one mode and corner a
session), in ps, against release 1.0's sign-off figures (run r17):

======= ====== ============================== ============================ ====================
Mode    Corner Setup WNS (TNS, endpoints)     Hold WNS                     Release 1.0 (r17)
======= ====== ============================== ============================ ====================
func    SS     -27.6 (-108.7 ps, 8)           +21.8                        +2.5 / +11.6
func    FF     +297.4                         +4.5                         +337.3 / +3.0
shift   SS     +1,600.4                       +39.1                        +764.7 / +34.1
shift   FF     +1,899.3                       -3.7 (1 endpoint)            +822.1 / +0.7
======= ====== ============================== ============================ ====================

The ECO's setup repair had reached +1.4 ps before its route, and the rerouted nets took it back to -27.6 ps. The
eight setup misses end on AXI read-data registers (`response_read_data`) and start at `u_control_regs.high_word_reg`
and `access_address`. The launch register is a core partner of the west crossing band: the crossing balance
delays its clock by one BUFx4f (21.2 ps), so it is clocked at 379.7 ps while the capture register, on another leaf
driver, is clocked at 314.7 ps, 65.0 ps of skew against the path. The sign-off command was not run on this
database, since it cannot pass with these misses; release 1.0 stays as it is.

8 Decision and open
===================

Run r19 is better than release 1.0 on the insertion (core_clk's late end 368.5 against 408.9 ps at SS) and on the
hold cells (5,690 against 8,768), but it misses the inter-tree target in three places that release 1.0 meets, and
core_clk still misses 350 ps. Release 1.0 therefore stays the release, and the pending row `clock_tree_targets`
stays with this run's figures. What the next run of this structure has to change, from what this run showed:

- The slowest gate clones set core_clk's late end after routing (63.1 ps on the latest sink against about 35 ps
  for a typical clone). Their routed clusters have to be found on the routed database and made smaller or driven
  harder; the tree stage's estimate does not show them.
- The half tree's near branch is balanced with cells against far branches whose delay is mostly wire. Extraction
  shortens the wires and not the cells, so the near branch ends last. It has to be balanced with wire-like delay or
  on extracted parasitics.
- The crossing balance is made at SS with a fixed 10 ps lead for the divided side. The bands' spread after
  extraction leaves the divided-to-core direction over 40 ps at FF in the north and south bands. Each band has to
  be balanced from readings at both corners (review case C3).
- Setup at SS misses by 27.6 ps where the crossing balance delays a core partner that also launches core_clk
  paths (the AXI read data from `high_word_reg`). The balance has to leave such partners alone or their core
  paths have to be timed in the tree stage's setup repair with the delay in place.
- The divider flops' scan hop into their chain neighbours (review case C7) was not changed.

.. =============================================================================
.. r12_signoff_timing_met.rst   Whole run: timing and clock trees met, ant_clk gated
.. =============================================================================

=========================================================
r12 Whole run: timing and clock trees met, ant_clk gated
=========================================================

1 Run
=====

`make signoff THREADS=8` ran once, without a stop, from 14:11 to 17:40 on 2026-12-22 in a fresh clone of commit
fbfb2c8 with an empty `build/` and an empty HOME. Against run r11 (commit 4e552ee) it changes the global route's
repair, which leaves the hold of the crossings between core_clk and the divided clocks to the ECO stage, and the
ECO stage, which repairs hold at SS as well as at FF.

It ended in **SIGNOFF FAIL** with 22 checks passed: failed gatesim, equiv, rtl, slack and clocks; open electrical.
slack and clocks failed only because nothing failed under their pending rows any more (`nothing fails under the
pending row fhc:slack: remove the row`); equiv, rtl and gatesim failed on one cause, ant_clk taken below a clock
gate (section 4). Of the project's checks, reset_xcheck, divider_phase (same cause) and clock_targets (core_clk
insertion) failed; check_final, scan_shift, clock_targets_fault, forwarded_clocks, abstract_check and mutant_equivalence passed.

======================== ========== ==========================================================================
Stage                    Time (s)   Result
======================== ========== ==========================================================================
synthesis                79         74,087 cells
floorplan, grid, scan    32
global placement         209
scan chains, placement   158
clock tree               466        325 repair buffers; forwarded clocks -9.9, -9.2, +15.9 ps at SS (estimated)
hold repair              839        3,291 HB1xp67 at the SRAM inputs, then 3,056, 1,249, 0 and 975 hold buffers
global route             379        no overflow, 968,341 um; 198 hold buffers (run r11: 1,318), 101 repair buffers
detailed route           3,183      0 DRC violations, peak 40.6 GB
ECO                      3,128      43 cells new, resized or moved; 653 nets rerouted; 0 DRC, peak 44.1 GB
final, GDS               554
views                    267
sign-off and checks      3,300      about; sign-off command 2,053 s, project checks about 1,260 s
======================== ========== ==========================================================================

2 Timing
========

The ECO stage's report (`build/flow/8_eco.rpt`), extracted parasitics, ps:

::

    step      mode   corner check    WNS (ps)    under 0  under margin
    before    func   ff     hold          1.2          0            10
    repaired  func   ff     hold          5.4          0             0
    before    func   ss     hold          9.4          0             0
    before    shift  ff     hold        -10.0          3            34
    repaired  shift  ff     hold          5.2          0             0
    before    func   ss     setup        -4.7          2             2
    repaired  func   ss     setup         2.1          0             0
    567 nets of neighbouring cells released with the touched ones
    43 cells new, resized or moved, 0 global-route overflow
    rerouted 653 nets, 0 DRC violations
    after     func   ss     setup         3.0          0             1
    after     func   ff     hold          4.7          0             1
    after     shift  ff     hold          1.6          0            18

With the crossings left out of the global route's repair, the routed func hold at FF was +1.2 ps before the ECO,
so the one-corner hold rounds' crossing repair held through routing. The sign-off command's slack (report.json),
ns, every figure from extracted parasitics and propagated clocks, TNS 0 everywhere:

======= ======== ========= ========= =========
Mode    Corner   Setup     Hold      Endpoints
======= ======== ========= ========= =========
func    SS       +0.0030   +0.0096   103,818 timed in all
func    TT       +0.2098   +0.0079
func    FF       +0.3248   +0.0047
shift   SS       +0.7638   +0.0318
shift   TT       +0.8014   +0.0133
shift   FF       +0.8216   +0.0016
======= ======== ========= ========= =========

Against run r08: setup at SS from -55.6 to +3.0 ps, the worst hold from -12.8 to +1.6 ps.

3 Clock trees
=============

From the project's clock check on the final database, extracted, in ps (`clock_targets_ss.rpt`, `_ff.rpt`):

============= ======================== ======= ======================== =======
Tree          Insertion at SS (limit)  Skew    Insertion at FF          Skew
============= ======================== ======= ======================== =======
core_clk      342.2 to 407.5 (350)     65.3    231.1 to 288.2           57.1
half_clk      343.5 to 396.3 (420)     52.9    233.9 to 271.8           37.9
quarter_clk   326.3 to 400.6 (420)     74.3    208.9 to 259.7           50.7
============= ======================== ======= ======================== =======

Inter-tree skew at the crossing registers, capture less launch, worst per band and direction against 40 ps:

=========== ========================= ======== ========
Band        Launch to capture         SS       FF
=========== ========================= ======== ========
north       core_clk to half_clk      10.3     12.1
north       half_clk to core_clk      19.0     10.6
west        core_clk to half_clk      13.2     7.2
west        half_clk to core_clk      12.8     10.4
south       core_clk to quarter_clk   32.9     19.2
south       quarter_clk to core_clk   20.5     31.6
macro rows  core_clk to half_clk      12.6     29.9
macro rows  half_clk to core_clk      15.6     13.7
=========== ========================= ======== ========

Every band meets 40 ps at both corners (run r08: 52.1 at SS and 71.7 at FF in the south band). The crossings that
end on a clock gate's enable are listed apart and not judged against the target: up to -59.8 ps at SS (89
half_clk to core_clk paths). The one miss left is core_clk's insertion at SS, 407.5 ps against 350, the third
attempt's result (runs r08, r09, r11 and r12); signoff/pending gives the limiting cause. The sign-off clocks check
passed, with the clock pin slew at TT within 60 ps on every pin (run r08: 61.3 on 7 pins).

4 ant_clk below a clock gate
============================

The sign-off command's lines:

::

    FAIL  equiv        5 of 6 items passed
            fail outputs: 1 of 777 outputs differ from the synthesised netlist: ant_clk
            note: 1 registers of the final netlist have no partner: _112853__clone_1980
    FAIL  gatesim      20 of 24 items passed
            fail final/test=reset_core: ... ant_clk rose 0 times in 40 core cycles of core reset
    FAIL  rtl          4 of 6 items passed
            fail outputs: 1 of 777 outputs differ from the RTL: ant_clk
            fail registers: 153 of 23359 registers' next states differ from the RTL

The drivers of ant_clk in the final database, traced from the port: u_ant_clk_buffer, four crossing-balance
buffers of the south band (`clock_balance_south_divided_1_73` to `_4_73`), then `_112853__clone_1980`, a clone
of the clock gate whose enable is the downlink port's `port_load`, then the quarter_clk leaf. The tree stage of
commit 4e552ee joins the forwarded clock's buffer to the net whose arrival lies nearest its port registers' mean,
and the register nearest ant_clk's pin sits behind that gate; ant_clk then toggled only while the downlink port
loaded. The netlist simulations of the project's reset checks saw the same: `ant_clk out of phase on 2 core edges`
(reset_xcheck) and `57 ant_clk edges out of step` (divider_phase). By the command's note, the 153 register differences of rtl
all come through the three registers listed under [[retimed]], whose fan-out rests on random runs; that those runs
failed on the gated ant_clk is inferred, not shown. Run r08 passed rtl with the same list.

Fix, commit 61cde30: each candidate net is replaced by the net above every clock gate on its way to the root, and a
pin still early gets balance cells ahead of its buffer while each brings it nearer the mean; the stage stops if a
forwarded clock is left below a gate. The tree stage on this run's placement then gives, at SS (estimated):

::

    fh_clk    final offset -0.3 ps after 1 balance cells
    axi_aclk  final offset 4.4 ps after 1 balance cells
    ant_clk   chosen clknet_1_1__leaf_quarter_clock_tree_regs, offset -38.9 ps
    ant_clk   step 0: clock_forward_ant_clk_0        385.3      411.2      -25.9
    ant_clk   step 1: clock_forward_ant_clk_1        399.0      411.2      -12.2
    ant_clk   step 2: clock_forward_ant_clk_2        412.7      411.2        1.5
    ant_clk   final offset 1.5 ps after 3 balance cells

5 Electrical, power, layout
===========================

Slew: 4 pins over 320 ps at SS in both modes, up to 340.3 ps at `_104315_/A2`; the QN of
`u_packet_buffer.channel_read_data[0][80]_reg` (SDFHx1) drives a gate and the next flip-flop's SI at 337.1 ps
(run r08: 92 pins at SS, 63 at TT, 89 at FF). A `repair_design` on the final database with its extracted
parasitics, tried outside the flow, buffered 2 of the 4 nets and left 3 pins at 328.8 ps, since the new nets have
no parasitics until they are routed; it was not put into the ECO stage.

Drop (sign-off ir, static, TT, 140.0 mW): 1.02% on VDD, 1.10% on VSS, against 2%. DRC: 0 after detailed routing
and after the ECO; sign-off drc passed (122 of 609 windows; 129,191 markers in 20 rules that stock blocks break too
are not judged). LVS: 7 of 7 items passed (metal and vias traced; the kit has no LVS deck). Routing: 0 overflow,
776,468 um. Cells: 74,087 synthesized, 94,060 placed; standard-cell area 16,056.6 um2 on a die of 57,923.8 um2.

Forwarded clocks on the final database (project check, extracted): fh_clk -13.0, axi_aclk -7.0, ant_clk +15.0 ps at
SS and -12.3, -7.9, +7.4 at FF, against 30; duty cycle at the pins 51.4%, 51.6% and 50.6% at SS. The ant_clk figures
are those of the gated net, whose edges, when the gate is open, follow the tree.

Timing abstract: 0 of 6,232 port slacks outside 6 ps of flat timing at SS and at FF; both hand-off SDCs read alone
in a fresh session.

.. image:: images/routed_r12.png

The picture (flow/picture.py on `final.def`) shows the routed block: M4 in blue, M5 in orange.

6 What was not done
===================

The fix of section 4 has not had a whole run: a run from this run's placement with commit 61cde30 was started
after it and had not ended when these figures were taken.

.. =============================================================================
.. r13_forwarded_clocks_above_gates.rst   Forwarded clocks above the clock gates
.. =============================================================================

=============================================
r13 Forwarded clocks above the clock gates
=============================================

1 Run
=====

Run r12's clone was brought to commit 61cde30 and `make signoff THREADS=8` started again in it at 17:40 on
2026-12-22, so that the flow went on from run r12's placement, which the commit does not change, and redid the
clock tree and every later stage. It is not a run from a clean checkout. It was started to see the fix of the
gated `ant_clk` through the hold, routing and ECO stages before the next whole run; it had not ended when this
record was written and ends with the session.

======================== ========== ==========================================================================
Stage                    Time (s)   Result
======================== ========== ==========================================================================
clock tree               545        forwarded clocks above every gate: -0.3, +4.4, +1.5 ps at SS (estimated)
hold repair              about 840  3,291 HB1xp67 at the SRAM inputs, then 3,056, 1,248, 0 and 975 hold buffers
global route             448        no overflow, 968,336 um; 198 hold buffers; setup -13.2 ps (estimated)
detailed route           3,339      0 DRC violations
ECO                      -          repairs done (below); its route had not ended when this record was written
======================== ========== ==========================================================================

Every figure of the hold and global-route stages equals run r12's but one hold buffer (1,248 against 1,249 in the
FF round): the fix touches only the three forwarded clocks' nets.

2 Forwarded clocks
==================

The tree stage's report (`6_1_forwarded_clocks.rpt`), SS, estimated, ps:

::

    fh_clk    chosen clknet_1_1_0_half_clock_tree_regs, offset -9.9 ps
    fh_clk    step 0: clock_forward_fh_clk_0                    414.1      414.4       -0.3
    fh_clk    final offset -0.3 ps after 1 balance cells
    axi_aclk  chosen clock_balance_net_half_clock_tree_split_0, offset -9.2 ps
    axi_aclk  step 0: clock_forward_axi_aclk_0                  418.9      414.5        4.4
    axi_aclk  final offset 4.4 ps after 1 balance cells
    ant_clk   chosen clknet_1_1__leaf_quarter_clock_tree_regs, offset -38.9 ps
    ant_clk   step 2: clock_forward_ant_clk_2                   412.7      411.2        1.5
    ant_clk   final offset 1.5 ps after 3 balance cells

3 ECO repairs
=============

The ECO stage's report up to its route, extracted parasitics of the routed database, ps:

::

    step      mode   corner check    WNS (ps)    under 0  under margin
    before    func   ff     hold         -0.3          2             3
    repaired  func   ff     hold          5.1          0             0
    before    func   ss     setup         2.3          0             3
    before    func   ss     hold         11.4          0             0
    before    shift  ff     hold         -9.4          3            20
    repaired  shift  ff     hold          5.1          0             0
    before    func   ss     setup         2.3          0             0
    287 nets of neighbouring cells released with the touched ones

Setup at SS in func is met on the routed database before any ECO repair (+2.3 ps; run r12: -4.7), and the ECO
repairs hold only. Whether its route ends clean, and the final and sign-off figures, are not known from this run.

4 Netlist checks on the global-route database
=============================================

The project's two netlist reset checks ran on a netlist written from this run's global-route database (fill and
tap cells left out, as the final stage writes it), where both had failed on run r12's final netlist:

::

    DIVIDER PHASE PASS: r13_global_route.v, deposits 0 1 2 3
    RESET XCHECK PASS: 4 runs

Run r12's final netlist gave `57 ant_clk edges out of step` and `ant_clk out of phase on 2 core edges`. The
sign-off command's equivalence, RTL and gate-level checks need the final database and did not run.

.. =============================================================================
.. r14_eco_route_retry.rst   Whole run stopped in the ECO route on a name lookup
.. =============================================================================

======================================================================
r14 Whole run stopped in the ECO route: a pin's cell not found by name
======================================================================

1 Run
=====

`make signoff THREADS=8` ran from 19:47 on 2026-12-22 in a fresh clone of commit ec5ffc4 with an empty `build/`
and an empty HOME, on a newly set-up machine (Debian 13.6, OpenROAD 26Q2, Yosys 0.69, sign-off command 1.6d). It
repeats run r13's flow (commit 61cde30, forwarded clocks taken above every clock gate) from a clean checkout.

It stopped at 21:38 in the ECO stage's detailed route, with no sign-off verdict:

::

    [ERROR DRT-1231] Pin u_reorder.entry_symbol\[8\]\[9\]_reg/SE does not have access point
        Completing 30% with 252 violations.
    [ERROR DRT-1231] Pin fh_tx_data\[78\]_reg/SE does not have access point
    Error: eco.tcl, 303 ECO route: no cell for u_reorder.entry_symbol[8][9]_reg/SE

======================== ========== ==========================================================================
Stage                    Time (s)   Result
======================== ========== ==========================================================================
synthesis                86
floorplan, grid, scan    28
global placement         184
scan chains, placement   135
clock tree               450        forwarded clocks -0.3, +4.4, +1.5 ps at SS (estimated), as run r13
hold repair              750        3,056, 1,248, 0 and 975 hold buffers in the rounds (run r12: 1,249 in the second)
global route             438        no overflow, 968,336 um; 198 hold buffers
detailed route           3,141      0 DRC violations, 0 antenna violations, peak 40.6 GB
ECO                      -          stopped in its route after about 13 minutes
======================== ========== ==========================================================================

2 ECO stage
===========

The ECO's repairs were those of run r13 to the figure (`build/flow/8_eco.rpt`, extracted parasitics, ps):

::

    step      mode   corner check    WNS (ps)    under 0  under margin
    before    func   ff     hold         -0.3          2             3
    repaired  func   ff     hold          5.1          0             0
    before    func   ss     setup         2.3          0             3
    before    func   ss     hold         11.4          0             0
    before    shift  ff     hold         -9.4          3            20
    repaired  shift  ff     hold          5.1          0             0
    before    func   ss     setup         2.3          0             0
    before    func   ss     hold         11.4          0             0
    287 nets of neighbouring cells released with the touched ones

The route then stopped on two scan-enable pins of registers that the ECO did not touch, the case for which the stage
releases the named cells' nets and routes again (specification section 9.2, step 8). That retry had not run
before: runs r10 and r12 routed without it. It looked the cell up with the backslashes taken out of the name, but
the database keeps them (`u_reorder.entry_symbol\[8\]\[9\]_reg` is found, `u_reorder.entry_symbol[8][9]_reg` is
not), so the stage stopped with its own error in place of the retry.

3 Fix
=====

Commit 73286b1 looks the cell up by the name as the router prints it, and only then without backslashes; on this
run's routed database both pins of the log resolve to their registers (7 pins each). Commit abcb6cc, written during
this run, adds the ECO's slew step (specification section 9.2, step 8). Run r15 goes on from this run's routed
database with both.

.. =============================================================================
.. r28_clean_checkout_repeat.rst  Run r28: make signoff from a clean checkout
.. =============================================================================

====================================================
r28 Make signoff from a clean checkout, run r27 again
====================================================

1 Run
=====

Run r27 was composed: run r26's stages up to the detailed route (a clean checkout of commit 5b7afb2), then the ECO
passes, the final stage and the views of commit 28ae35b. The flow at commit 101ee05 differs from both in the
keep-out step of global placement (commit 68c6cd3) and in the stamped settings section of the second ECO pass
(commit 40e3875). Run r28 ran the whole flow in one build:

- A clean clone of commit 101ee05 with an empty build folder ran `make signoff THREADS=8` from 12:40 on 2026-12-25
  to the end of the views stage (16:12); the stages to the GDS took 207 minutes on 8 threads, alone on the machine
  but for the views work of run r27v and one CI rehearsal beside it.
- The make was stopped as the sign-off command started, the checkout moved to commit f7ff8b6 (the timing abstract
  by mode and corner, commits e6cfc96 and f7ff8b6, and documents), and `make signoff THREADS=8` ran again. The
  content stamps showed every stage up to the GDS unchanged, so only the views stage ran again, then the sign-off
  command and the project's checks.

============================ ========== ============================ ==========
Stage                        Time (s)   Stage                        Time (s)
============================ ========== ============================ ==========
synthesis                    85         global route                 364
floorplan, grid, scan        30         detailed route               1,713
global placement             182        ECO, first pass              3,034
scan chains, placement       127        ECO, second pass             4,171
clock tree                   426        threshold-voltage pass       1,205
hold rounds                  618        final stage and GDS          481
views (commit f7ff8b6)       688
============================ ========== ============================ ==========

2 Same layout as run r27
========================

Every database from the detailed placement on is byte for byte run r26's and then run r27's (md5 of
`5_3_place.def`, `6_1_clock_tree.odb`, `6_2_hold.odb`, `7_2_route.odb`, `8_eco.odb`, `8_eco2.odb`, `8_eco3.odb`,
`final.odb` and `final.v`). The SPEF differs only in its `*DATE` line, and the GDS only in the time stamps of its
library and structure records (14,683,509 records, equal with those stamps set aside). The keep-out step had
nothing to change in the placed design. The second ECO pass stopped on DRT-1231 at the same pin as in run r27,
`u_packer.frame_symbol[20]_reg/SE`, retried, stopped again, and routed every net again, as in run r27.

The Liberty files of the timing abstract equal those of run r27v byte for byte.

3 Sign-off
==========

The sign-off command (`signoff run signoff/fhc.toml --record -j 8`, 16:43 to 17:18) gave:

::

    SIGNOFF PASS fhc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Of its 100 figures in `report.json`, 99 equal run r27's; the one that differs is the RTL simulation's time (2.43 s
against 2.09 s). `runs/signoff.csv` came out unchanged. The project's checks, as `make signoff` runs them on the
final database and SPEF:

::

    PASS  check_final
    PASS  scan_shift
    PASS  reset_xcheck
    PASS  divider_phase
    FAIL  clock_targets, see build/flow/clock_targets.log
    PASS  clock_targets_fault
    PASS  forwarded_clocks
    PASS  abstract_check
    PASS  mutant_equivalence

`clock_targets` fails on core_clk's insertion at SS alone (288.2 to 358.7 ps against 350), the pending row, as in
run r27. `abstract_check` passes both modes at SS, TT and FF with the figures of run r27v, and rejects the two
planted arcs. `make signoff` therefore ended with status 2 at 17:33.

4 Open
======

- The sign-off command found no `../shared/lock` beside the build's checkout, so its lock check was not applicable
  here; CI runs it on every landing.
- DRT-1231 in the second ECO pass repeats at the same pin on the same database, so the stop is deterministic. The
  pin's net, `scan_enable_net_0_718`, is not among the nets that the pass releases, and the pin had its access point
  in the pass's placed database; why the router finds none there was not found.

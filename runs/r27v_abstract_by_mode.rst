.. =============================================================================
.. r27v_abstract_by_mode.rst  Run r27v: timing abstract by mode and corner
.. =============================================================================

==========================================
r27v Timing abstract by mode and corner
==========================================

1 Change
========

Commit e6cfc96. Up to run r27 the timing abstract covered the functional mode at SS and FF alone: the clock, reset,
mode and scan ports had pins without arcs, and the abstract had no shift view, no TT view and no power data. The
views stage now writes a view for each mode at SS, TT and FF, each corner in a session of its own:

- Functional mode: as before, every interface port against the forwarded clock of its interface, and each forwarded
  clock with an arc from `core_clk`.
- Scan shift: every interface port and every `scan_in` and `scan_out` port against `scan_clk`, in tables of the
  transition at `scan_clk` and the port's transition or load; each forwarded clock as a combinational arc from
  `scan_clk`, which it carries through the root muxes.
- Every view gives the block's leakage at its corner (`cell_leakage_power`), and every pin without arcs a comment
  with the reason.

The check (scripts/abstract_check.tcl) times both modes at the three corners, flat and as the abstract in a top,
and in scan shift compares the forwarded clocks' arrivals at their pins as well.

2 Diagnosis on the way
======================

The first shift views had arcs on 36 control ports alone. With the hand-off shift SDC, which holds `scan_en` at 1 as
sign-off does, the timer reported the paths into the port registers as unconstrained:

::

    Startpoint: scan_in[3] (input port clocked by scan_clk)
    Endpoint: u_packer.u_frame_control.decide_prb[8]_reg
    ...
      13.22 2518.88 v u_packer.u_frame_control.decide_prb[8]_reg/SI (SDFHx1_ASAP7_75t_R)
    (Path is unconstrained)

The register's clock pin carries `scan_clk`, but `report_checks -from` its clock pin found no path: the register
sits behind a clock gate whose test enable is `scan_en`, and the timer passes no clock edge through a gate whose
test enable is held at 1. The flow's hold rounds leave `scan_en` free for the same reason (specification, section
9.2, step 7). The shift views and the flat timing that checks them now leave `scan_en` free as well
(`views(shift_enable)` in flow/settings.tcl). Every register is then timed through its scan input and its data input
alike; the data ports' shift arcs come from the port registers' data inputs, a safe bound since in shift those
registers take their scan inputs.

3 Result
========

Views stage of commit e6cfc96 on run r27's `final.odb` and `final.spef` (each session about 1 min 40 s on 3 or 4
threads, 1.6 GB), then `scripts/abstract_check.tcl` on 6 threads (3 min 51 s):

::

    Mode func, corner ss: 1564 ports, 6232 slacks and arrivals compared, 35 s
      setup   worst difference   +1.71 ps at ant_dl_ready fall        credit forgone up to  20.62 ps at fh_rx_last rise
      hold    worst difference   +1.65 ps at fh_rx_data[4] rise       credit forgone up to  20.62 ps at fh_rx_data[167] fall
    Mode func, corner tt: 1564 ports, 6232 slacks and arrivals compared, 37 s
      setup   worst difference   +0.89 ps at ant_dl_ready fall        credit forgone up to  14.78 ps at fh_rx_data[226] fall
      hold    worst difference   +1.29 ps at fh_rx_data[4] rise       credit forgone up to  14.78 ps at fh_tx_data[100] fall
    Mode func, corner ff: 1564 ports, 6232 slacks and arrivals compared, 37 s
      setup   worst difference   +0.64 ps at ant_dl_ready fall        credit forgone up to  11.63 ps at fh_rx_last rise
      hold    worst difference   +1.06 ps at fh_rx_data[4] rise       credit forgone up to  11.63 ps at fh_tx_data[252] fall
    Mode shift, corner ss: 1599 ports, 6372 slacks and arrivals compared, 41 s
      setup   worst difference   +1.69 ps at ant_dl_ready fall
      hold    worst difference   +1.68 ps at fh_rx_data[4] rise
      arrival worst difference   +0.77 ps at fh_clk early_fall
    Mode shift, corner tt: 1599 ports, 6372 slacks and arrivals compared, 41 s
      setup   worst difference   +0.88 ps at ant_dl_ready fall
      hold    worst difference   +1.30 ps at fh_rx_data[4] rise
      arrival worst difference   +0.48 ps at fh_clk early_fall
    Mode shift, corner ff: 1599 ports, 6372 slacks and arrivals compared, 40 s
      setup   worst difference   +0.63 ps at ant_dl_ready fall
      hold    worst difference   +1.08 ps at fh_rx_data[4] rise
      arrival worst difference   +0.34 ps at ant_clk early_fall
    PASS  abstract_check/func/ss: 0 of 6232 outside 6.0 ps
    PASS  abstract_check/func/tt: 0 of 6232 outside 6.0 ps
    PASS  abstract_check/func/ff: 0 of 6232 outside 6.0 ps
    PASS  abstract_check/shift/ss: 0 of 6372 outside 6.0 ps
    PASS  abstract_check/shift/tt: 0 of 6372 outside 6.0 ps
    PASS  abstract_check/shift/ff: 0 of 6372 outside 6.0 ps

The functional SS and FF views carry the same arcs as run r27's, value for value. Leakage: 4.36 mW at SS, 3.04 at
TT and 2.96 at FF (4.35 mW at SS in shift, where the held mode ports leave other states).

On a copy of the views with two planted arcs, the functional SS early view's hold arc of `ant_ul_valid` 30 ps too
lenient and the shift TT late view's setup arc of `scan_in[3]` 30 ps too strict, the check failed on those two alone:

::

    MISS  ant_ul_valid hold rise: flat 128.7 ps, abstract 159.1 ps, difference +30.4 ps
    MISS  scan_in[3] setup rise: flat 2673.5 ps, abstract 2643.9 ps, difference -29.7 ps

The hand-off SDC check passed both SDC files of run r27 and rejected its planted file.

4 Left as it is
===============

- The abstract carries no switching or internal power; the workload's power at TT is the sign-off command's figure
  in the integration datasheet.
- The reset ports have no arcs: their assertion is bounded from the pin to every synchronizer inside the block, and
  their release is synchronized there. `scan_mode` and `scan_en` are held in both modes and have none either.
- The views stage's script (flow/views.tcl, as `make views` calls it) then ran whole on the same database, on 3
  threads in 687 s, and wrote the same twelve Liberty files byte for byte, with SDC files equal in size to run
  r27's. The make target itself was not run here, since run r27's checkout is at commit 28ae35b.

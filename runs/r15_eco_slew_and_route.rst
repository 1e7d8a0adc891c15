.. =============================================================================
.. r15_eco_slew_and_route.rst   ECO stage with slew repair and a clean route retry
.. =============================================================================

===================================================================
r15 ECO stage with slew repair and a route retry from a clean state
===================================================================

1 Run
=====

Run r15 goes on from run r14's routed database (`7_2_route.odb`, commit ec5ffc4, a clean checkout) in the same
clone, with `make signoff THREADS=8`; make redid the stages whose inputs changed, the ECO stage and those after it.
It is not a clean run. It had two ECO attempts:

- commit 73286b1 (slew step of abcb6cc, and the retry's name lookup), 22:04 to 23:01 on 2026-12-22: the route
  stopped on DRT-1231 as in run r14, the retry found the cells, and the second route in the same session ended with
  546 DRC violations that 64 iterations did not reduce, so the stage stopped;
- commit fc2833c (the route in a session of its own), from 23:17.

2 Slew repair
=============

The ECO's new first step, on the extracted parasitics of the routed database at SS in func (`build/flow/8_eco.rpt`,
ps):

::

    before    func   ss     slew        -63.2         10            36
    slew     pass 1: u_packet_buffer.channel_read_data[1][62]_reg SDFHx1_ASAP7_75t_R -> SDFHx2_ASAP7_75t_R for u_packet_buffer.channel_read_data[1][62]_reg/QN
    slew     pass 1: u_packet_buffer.channel_read_data[0][80]_reg SDFHx1_ASAP7_75t_R -> SDFHx2_ASAP7_75t_R for u_packet_buffer.channel_read_data[0][80]_reg/QN
    slew     pass 1: u_packet_buffer.channel_read_data[1][154]_reg SDFHx1_ASAP7_75t_R -> SDFHx2_ASAP7_75t_R for u_packet_buffer.channel_read_data[1][154]_reg/QN
    slew     pass 1: u_packet_buffer.channel_read_data[0][106]_reg SDFHx1_ASAP7_75t_R -> SDFHx2_ASAP7_75t_R for u_packet_buffer.channel_read_data[0][106]_reg/QN
    slew     pass 1: place9141 BUFx10_ASAP7_75t_L -> BUFx12_ASAP7_75t_L for _079172_/A2
    slew     pass 1: u_packet_buffer.channel_read_data[3][157]_reg SDFHx1_ASAP7_75t_R -> SDFHx2_ASAP7_75t_R for u_packet_buffer.channel_read_data[3][157]_reg/QN
    slew     pass 1: u_packet_buffer.channel_read_data[3][147]_reg SDFHx1_ASAP7_75t_R -> SDFHx2_ASAP7_75t_R for _104181_/C1
    slew     7 drivers resized, 0 pins still over 310.0 ps
    repaired  func   ss     slew            -          0             0

At SS, 10 pins were over 320 ps (up to 383.2 ps), six of them behind SDFHx1 outputs of the packet buffer's read
registers; one pass of sizing left none over 310 ps. At FF the same database has 25 pins over 320 ps (up to 337.7
ps), which the step, run at SS, does not see:

::

    before    func   ff     slew        -13.1         21            37

Read outside the flow on the routed database with the same parasitics at FF (`report_check_types -max_slew`), 22
of the 25 are loads of one net, net9140: `place9141` (BUFx10, placed by the placement's design repair) drives 80
loads of 105.8 fF, the hold registers' input gates of the compressor, from `u_compressor.exponent_valid_reg`
through `wire9619` (BUFx24). Its output slew is 22.3 ps, and up to 337.7 ps at the loads: the slew is the routed
wire's, which sizing the driver cannot mend. The loads lie within about 10 um of the driver, and the net's wire
capacitance is 14.2 fF extracted against 17.0 fF estimated from the global route, so the net is not long: its
resistance, routed through 79 pins, is what the estimate misses. On run r14's global-route database with its
estimated parasitics at FF the same loads read 181.0 ps (`_079304_/A1`) and 169.1 ps (`_079548_/A1`), against
337.7 and 320.1 ps extracted, so the global route's design repair, whose margin is 10% of the limit (288 ps), had
nothing to mend. Why this wire's slew reads worse at FF than at SS was not looked into. The cause is the fan-out, which the flow's design repair does
not limit: next, a fan-out limit for the flow's repairs, so that such a net becomes a tree by location.

3 ECO route
===========

Both attempts repaired the same cells (29 new, resized or moved; 435 nets of neighbouring cells released). The first
route stopped on DRT-1231 at the scan-enable pins of two registers that the ECO did not move,
`u_reorder.entry_symbol\[8\]\[9\]_reg/SE` and `fh_tx_data\[78\]_reg/SE`, as in run r14 without the slew step. The
retry released the 10 nets of the two cells and routed again in the same session:

::

    route retry 1: 10 more nets released for 2 pins
    rerouted 521 nets, 546 DRC violations

The second route started from 2,426 violations and stayed at 546 from its fifth iteration to its 64th (293 shorts,
182 end-of-line keep-outs, 41 metal spacings), spread over the die in the regions of the repaired cells. Whether
the first route's stopped work was left in the database is not known; the fix (commit fc2833c) takes the question
away: the route runs in a session of its own from the placed database written before it, and an attempt that
stops names its pins' cells for the next attempt, which starts again from that database.

The second attempt (commit fc2833c) repeated the repairs and the first route's stop on the same two pins, then
routed again in a new session from `8_eco_placed.odb` with the two cells' 10 nets released:

::

    29 cells new, resized or moved
    route stopped on DRT-1231 at 2 pins
    route retry 1
    10 more nets released for 2 cells named by DRT-1231

That route, clean of the stopped one's work, started from 1,880 violations and stood at 484 late in its second
iteration after 25 minutes, against 634 at the same point of the first attempt's retry. It was stopped by hand at
00:12 for the time left in the working day, so the ECO stage of this run did not end.

What the two runs show: the 546 violations come from the route of the released nets itself and not from a
stopped route's remains (the clean attempt also stood at 549 at 30% of its first iteration), and the two
scan-enable nets named by DRT-1231 (`scan_enable_net_0_14` and `scan_enable_net_0_877`, 24 pins each) were not
among the 511 released nets, so the router named pins of nets it was not routing. Of the 368 nets in the first
attempt's violations, 242 were not released and kept their old wires. Run r12's ECO, with 43 cells and 653 nets,
routed clean; why r14's database does not is not known. A full detailed route of every net from its guides after
the ECO's placement, as the original route converged to 0 violations on the same cells, is the next candidate.

4 Sign-off of the routed database without the ECO
=================================================

For a verdict on the forwarded-clock fix (commit 61cde30), run r14's routed database went on to the final stage
unchanged (the ECO stage's pass-through, `8_eco.odb` a copy of `7_2_route.odb`) in a clone of commit fc2833c with
a copy of r14's build, then `flow/gds.py` and `signoff run signoff/fhc.toml -j 8` (00:21 to 00:54 on 2026-12-23,
sign-off command 1.6d). This is not a `make signoff`; the project's own checks did not run on it.

::

    SIGNOFF FAIL fhc (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  gatesim      24 of 24 items passed, 1359 s
    PASS  rtl          7 of 7 items passed, 1910 s
    PASS  clocks       13 of 13 items passed, 1766 s
    PASS  crossings    6 of 6 items passed, 152 s
    PASS  drc          3 of 3 items passed, 1652 s
    PASS  lvs          7 of 7 items passed, 306 s
    FAIL  slack        40 of 42 items passed, 708 s
            fail hold/func/FF: -0.000344 ns (at least 0), table_write_data[55]_reg/QN to u_section_table.u_table0.u_macro/wd_in[55]; 2 of 51099 endpoints miss, by 0.000645 ns in all
            fail hold/shift/FF: -0.009425 ns (at least 0), u_fh_rx_port.port_data[66]_reg/QN to u_fh_rx_port.capture_data[66]_reg/D; 5 of 51115 endpoints miss, by 0.01318 ns in all
    OPEN  electrical   9 of 13 items passed, 704 s
            fail slew/func/SS: 10 pins over; worst _104351_/C1 0.3832 ns (at most 0.32), event_dl_far_reg/SI 0.3748 ns (at most 0.32)
            fail slew/func/FF: 25 pins over; worst _079304_/A1 0.3377 ns (at most 0.32), _079368_/A1 0.3377 ns (at most 0.32)

equiv, rtl and gatesim, which failed in run r12 on the gated `ant_clk`, pass: the fix works at sign-off. The two
hold misses at FF are those that the ECO's repairs mend (section 2 of run r14's record: +5.1 ps after repair), and
the slew at SS is the set that the ECO's new slew step mends by sizing; the slew at FF is net9140 (section 2). The
sign-off's slew figures at SS equal the ECO report's (383.2 ps, 10 pins).

Figures (sign-off, extracted parasitics, propagated clocks; ps): setup WNS func SS +2.3, TT +217.8, FF +337.3;
shift SS +764.7, TT +802.0, FF +822.1; TNS 0 in every setup check. Hold WNS func SS +11.4, TT +9.2, FF -0.3 (2
endpoints); shift SS +15.0, TT +0.1, FF -9.4 (5 endpoints). Clock slew at most 28.5 ps. Drop (static, TT, 140.0
mW): 1.10%. DRC 0 (122 of 609 windows), LVS 7 of 7, router violations 0, 776,415 um of wire. Cells: 74,087
synthesized, 94,023 placed; standard-cell area 16,052.7 um2; die 57,923.8 um2.

5 Project checks on the same final database
===========================================

Run by hand in the same clone on its final database and netlist (the scripts that `make signoff` calls, with
`DB=build/flow/final.odb SPEF=build/flow/final.spef` and the default netlist), 00:55 to 00:59:

::

    RESET XCHECK PASS: 4 runs
    DIVIDER PHASE PASS: /var/cache/fhc-r15n-build/flow/final.v, deposits 0 1 2 3

    clock     interface          registers     pin (ps)    mean (ps)   pin - mean   limit        (SS)
    fh_clk    fh_rx_*,fh_tx_*          588        389.8        390.4         -0.6    30.0 PASS
    axi_aclk  axi_*                    108        396.8        389.7          7.1    30.0 PASS
    ant_clk   ant_dl_*,ant_ul_*        866        389.5        389.7         -0.2    30.0 PASS
    (FF: -4.4, +0.9, -3.3 ps; duty cycle 51.62%, 51.72%, 50.72% at SS)

    clock             min     mean      max   limit           skew   limit                       (SS)
    core_clk        342.5    367.8    408.9   350.0 FAIL      66.4    80.0 PASS
    half_clk        347.8    390.2    402.4   420.0 PASS      54.6    80.0 PASS
    quarter_clk     328.6    389.6    400.0   420.0 PASS      71.3    80.0 PASS

At FF every clock target passes (core_clk 232.6 to 289.5 ps, skew 56.9, 37.3, 48.8 ps). Inter-tree skew, worst of
each band and direction, SS / FF against 40 ps: north core to half 16.6 / 15.9, half to core 17.9 / 15.3; west
16.9 / 10.5 and 15.3 / 12.0; south core to quarter 30.6 / 18.2, quarter to core 22.1 / 28.7; macro rows 8.2 / 24.5
and 21.3 / 9.1. The divider-phase and reset checks, which failed on run r12's final netlist, pass on this one.
check_final, scan_shift, clock_targets_fault, abstract_check and mutant_equivalence did not run on it.

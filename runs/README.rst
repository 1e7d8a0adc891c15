.. =============================================================================
.. README.rst             Table of implementation runs
.. =============================================================================

=================
Igualada-FHC runs
=================

1 Run table
===========

Each run that decided something has a record in this folder. Slack figures are setup at SS (0.63 V, 100 C) with
5% derates and the specification's uncertainty. Before the clock tree is built they use ideal clocks and
parasitics estimated from placement. A dash marks a figure that the run did not reach.

===== ========== ================ ========== =========== ========== ========= ========= ============ =========================
Run   RTL        Stage reached    WNS (ps)   TNS (ns)    Hold (ps)  Overflow  DRC       Area (um2)   Record
===== ========== ================ ========== =========== ========== ========= ========= ============ =========================
r01   133b52b    synthesis        -          -           -          -         -         26,332       r01_first_synthesis.rst
r02   22f579f    placement        -63.7      -41.9       -          -         -         31,578       r02_first_placement.rst
r03   e6579df    placement, drop  +22.6      0.0         -          -         -         29,070       r03_placement.rst
r04   e6579df    placement, drop  +22.6      0.0         -          -         -         29,070       r04_power_grid.rst
r05   1f1b5f0    GDS, sign-off    -118.9     -5.23       -112.4     0         0         15,419       r05_first_full_pass.rst
r06   1f1b5f0    GDS, sign-off    -232.9     -8.04       -96.2      0         0         15,582       r06_clean_checkout_pass.rst
r07   1f1b5f0    GDS, sign-off    -232.9     -8.04       -96.2      0         0         15,582       r07_uninterrupted_signoff.rst
r08   cda2522    GDS, sign-off    -55.6      -0.83       -12.8      0         0         16,234       r08_hold_rounds.rst
r09   cda2522    GDS, views       -11.7      -           -16.1      0         0         -            r09_clock_tree_design.rst
r10   cda2522    ECO (stopped)    +3.7       -           +3.4       0         0         -            r10_eco_stage.rst
r11   cda2522    global route     -          -           -          -         -         -            r11_hold_rounds_one_corner.rst
r12   cda2522    GDS, sign-off    +3.0       0.00        +1.6       0         0         16,057       r12_signoff_timing_met.rst
r13   cda2522    ECO (stopped)    +2.3       -           -9.4       0         0         -            r13_forwarded_clocks_above_gates.rst
r14   cda2522    ECO (stopped)    +2.3       -           -9.4       0         0         -            r14_eco_route_retry.rst
r15   cda2522    GDS, sign-off    +2.3       0.00        -9.4       0         0         16,053       r15_eco_slew_and_route.rst
r16   cda2522    GDS, sign-off    +2.5       0.00        +0.7       0         0         16,055       r16_eco_net_split.rst
r17   cda2522    GDS, sign-off    +2.5       0.00        +0.7       0         0         16,055       r17_release.rst
r18   cda2522    route            -          -           -          0         0         -            r18_release_tree_breakdown.rst
r19   cda2522    final            -27.6      -0.11       -3.7       0         0         -            r19_clock_trees.rst
r20   cda2522    route (stopped)  -          -           -          0         267       -            r20_clock_trim_and_wide_wires.rst
r21   cda2522    route (failed)   -          -           -          0         51        -            r20_clock_trim_and_wide_wires.rst
r22   cda2522    final            -77.5      -0.90       +2.8       0         0         -            r22_eco_route_from_guides.rst
r23   cda2522    GDS, sign-off    +12.2      0.00        +2.7       0         0         15,764       r24_release_1_1.rst
r24   cda2522    GDS, sign-off    +12.2      0.00        +2.7       0         0         15,764       r24_release_1_1.rst
r25   3dd3cb6    GDS, sign-off    +8.7       0.00        +2.6       0         0         15,748       r25_rtl_change_layout.rst
r26   2399155    final            -22.0      -0.09       +0.7       0         0         -            r27_inter_tree_and_abstract.rst
r27   2399155    GDS, sign-off    +26.5      0.00        +4.8       0         0         15,724       r27_inter_tree_and_abstract.rst
r27v  2399155    views            -          -           -          -         -         -            r27v_abstract_by_mode.rst
r28   2399155    GDS, sign-off    +26.5      0.00        +4.8       0         0         15,724       r28_clean_checkout_repeat.rst
===== ========== ================ ========== =========== ========== ========= ========= ============ =========================

Area is that of the synthesized netlist with its macros for r01, of the placed design for r02 to r04, and the sign-off
command's cell area (standard cells, routed) from r05 on. Run r06 started from a clean checkout of commit 9c5b56d
and, after its ECO stage failed, went on from that stage with commit 6155aef; run r07 ran `make signoff` once,
uninterrupted, from a clean checkout of commit a556463, and repeated r06's figures; run r08 likewise from commit
d0088d9, with the one RTL change after the freeze (cda2522). Run r02 read the reorder unit with the working changes that
became commit 133b52b, as its record says. From r05 on, slack is the sign-off command's, with extracted parasitics and
propagated clocks: setup at SS in func, hold the worst of every mode and corner (shift at SS). DRC counts the
violations that detailed routing left. Run r09, from a clean checkout of commit e530501, lost its build with the
machine it ran on before its sign-off ended: its slack figures are the final stage's, with extracted parasitics, and
its TNS and area were not read. Run r10, from a clean checkout of commit a8b51e6, was stopped by hand in its
final stage: its slack figures are the ECO stage's own timing after the ECO route, with no sign-off verdict. Run r11, from a clean checkout of commit
4e552ee, was killed in detailed routing for memory and lost with its machine on its second start; it decided the
global route's crossing repair (commit fbfb2c8). Run r12 ran `make signoff` once, uninterrupted, from a clean checkout of
commit fbfb2c8; its hold figure is shift at FF. Run r13 went on from run r12's placement with commit 61cde30 and ended with
the session in its ECO stage: its slack figures are those of the routed database before the ECO's repairs.
Run r14, from a clean checkout of commit ec5ffc4, stopped in its ECO route on a name lookup of the stage's own
retry, with r13's figures to that point. Run r15 went on from r14's routed database with commits 73286b1 and
fc2833c (ECO slew step and route retry), and its ECO route did not end clean in either attempt; its sign-off
figures are those of r14's routed database taken to the final stage without the ECO and judged by the sign-off
command alone (SIGNOFF FAIL on two hold misses at FF that the ECO mends, slew open). Run r16 ran `make signoff` once,
uninterrupted, from a clean checkout of commit 2f0ae2b; its hold figure is shift at FF. It met every check of the
sign-off command and ended in SIGNOFF FAIL only on a pending row under which nothing failed; the sign-off command
run again on its database after the row's removal (commit 3eec6d6) gave SIGNOFF PASS (29 checks passed). Run
r17 ran `make signoff` once, uninterrupted, from a clean checkout of commit 9effd32, repeated run r16's layout
and figures, and gave SIGNOFF PASS; its hold figure is shift at FF. Run r18 ran `make final` from commit 35f4c17 (release 1.0's flow files) and was stopped in its ECO route to free
memory for run r19; its clock figures are those of its routed database with the ECO stage's extraction. Run r19
went on from run r18's placed database with commit b727665, the clock trees of the flow's own buffers;
its figures are the final stage's own timing with extracted parasitics (hold: shift at FF), with no sign-off
run, and its TNS is that of func at SS. Runs r20 and r21 went on from
run r18's placed database with commits d4c346d and a6b6893, wide wires on the trees' upper nets on every layer and on
M5 to M7; neither detailed route converged, so their DRC figure is the router's count at the last iteration read (r21: at its end),
and they have no slack figures. Run r22 went on from run r18's placed database with commit 9705595; its ECO stage,
cut off when the machine's jobs were stopped, was started again from its routed database, and its figures are the final
stage's own timing with extracted parasitics (hold: shift at FF, TNS: func at SS), with no sign-off run.
Run r23 ran `make signoff` from a clean checkout of commit 55231ab; its checkout was moved to commit bb9a8a9
during its ECO stage, before the route attempt that made its database, and it repeated run r24's figures. Run
r24 ran `make signoff` once, uninterrupted, from a clean checkout of commit bb9a8a9 and gave SIGNOFF PASS; its
hold figure is func and shift at FF. It is release 1.1. Run r25 ran `make gds views` from a clean checkout of commit 3dd3cb6, the
second RTL change after the freeze, and `make signoff` in the same checkout at commit dae1567 (bench and documents
changed alone), and gave SIGNOFF PASS; its hold figure is func and shift at FF. Run r26 ran `make gds views` from a clean checkout of commit
5b7afb2 (the third RTL change, commit 2399155, with input port buffers held at their pins); its ECO stage ran with
the clock trim of commit 79da15e, its slack figures are the final stage's, with extracted parasitics, and its hold
figure is func at FF. Run r27 took run r26's stages up to the detailed route and ran the ECO stage, the second ECO
pass, the threshold-voltage pass, the final stage, the views and the sign-off command and the project's checks at commit 28ae35b, and gave SIGNOFF PASS; its hold figure is func and shift at FF. Run r27v ran the views stage of commit e6cfc96 and the abstract check on run r27's final database, and has no
layout figures of its own. Run r28 ran `make signoff` from a clean checkout of commit 101ee05 to the views, and again in the same
checkout at commit f7ff8b6, where only the views stage, the sign-off command and the project's checks ran; it made
run r27's layout byte for byte and gave SIGNOFF PASS; its hold figure is func and shift at FF.

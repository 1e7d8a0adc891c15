.. =============================================================================
.. r09_clock_tree_design.rst   Whole run with the redesigned leaves and roots
.. =============================================================================

===================================================
r09 Whole run with the redesigned leaves and roots
===================================================

1 Run
=====

`make signoff THREADS=8` started at 20:47 on 2026-12-21 in a fresh clone of commit e530501 with an empty `build/`
and an empty HOME. It ran through every flow stage and the views, and the sign-off command was still running when
the machine it ran on was replaced. Its build folder went with the machine, so **the run has no sign-off verdict and
no project-check results**. The figures below are those that its stage logs and reports gave while it ran; nothing
else was read from it, and none of them can be read again. The run decided the next steps, so it is recorded.

Against r08 it has the clock-tree changes of commits 627fb0c and e530501:

- clock gate clones of at most 12 registers within 20 um (r08: 16 within 30), and the tree builder's gate clusters
  of at most 8 gates within 20 um;
- SLVT BUFx6f buffers on the `core_clk` and `scan_clk` ports;
- each SRAM clock buffer hung on the branch net that feeds the nearest leaf buffer, one level above the registers
  (r08: below a core leaf);
- a buffer of its own for each divider's scan load: the divider output, the divided clock's source, also drove a
  scan input about 105 um away, which made the divided clocks 33 ps slower at the final stage than at the tree
  stage in r08 and so undid the crossing balance;
- design repair after every hold round, and timing repair (slew, setup and hold at both corners) at global route.

======================== ========== ==========================================================================
Stage                    Time (s)   Result
======================== ========== ==========================================================================
synthesis                90
floorplan, grid, scan    29
global placement         197
scan chains              3
detailed placement       132
clock tree               342
hold repair              665        four rounds (r08: 905 s): 4,128 HB1xp67 at the SRAM inputs (r08: 6,162),
                                    then 5,706, 19 and 661 hold buffers (func at SS and FF, func at FF,
                                    shift); r08 had 86, 22 and 1,408
global route             417        no overflow; 252 hold buffers in the timing repair; 973,821 um of wire
detailed route           3,270      0 DRC violations, peak 40.4 GB
ECO                      1          off in the settings
final                    577
GDS                      16
views                    228
======================== ========== ==========================================================================

2 Timing
========

The final stage's timing with extracted parasitics, one mode and corner a session, in ps:

======= ====== ==================================================== ============================================
Mode    Corner Setup                                                Hold
======= ====== ==================================================== ============================================
func    SS     core_clk -11.7 (2 endpoints; r08 -55.6, 30),         at least +33
               half_clk +92.7, quarter_clk +288.5
func    FF                                                          -4.5 (5 endpoints; r08 -12.8, 22)
shift   SS                                                          +8.4
shift   FF                                                          -16.1 (10 endpoints; worst
                                                                    `u_fh_rx_port.port_data[66]` into
                                                                    `capture_data[66]`)
======= ====== ==================================================== ============================================

The SRAM delay cells fell by a third (6,162 to 4,128) with the SRAM clocks one level up in the register tree. The
hold stage took 665 s against 905. The second round, func with both corners loaded, added 5,706 hold buffers against
86 in r08; its misses were not broken down by clock pair in this run, so the cause is not known. Two candidates were
seen in the tree stage's timing: the register tree's root delay chain ends about 21 ps after the gated registers (an
overshoot of one step), and the divider outputs reach the next scan input up to 190 ps ahead of its clock. From run
r10 on, each hold round reports its misses by launch and capture clock before it repairs.

3 Clock trees
=============

At the tree stage, with estimated parasitics (the project's clock check on the tree stage's database), at SS:

============ ===================== ======== ============================================================
Clock        Insertion (ps)        Skew     Against r08 at the same stage
============ ===================== ======== ============================================================
core_clk     364.6 to 441.7        77.1     381.8 to 467.8
half_clk     372.7 to 468.4        95.8     (fails its 80 ps)
quarter_clk  349.5 to 423.5        74.0
============ ===================== ======== ============================================================

Inter-tree skew at the crossing registers, estimated at the tree stage: north and south within 40 ps at SS and FF;
west 17.9 to 65.0 ps at SS (fails) and 44.9 ps at FF (fails). The west band's divided registers still spread 44.8 ps
after five balance steps. In r08 the extracted figures were 20 to 28 ps later than these estimates at SS (core
+20, half +28, quarter +27).

r08's database broken down by stage (`make clock_breakdown`, extracted, SS) gives the earliest core sink 368.8 ps:
port buffer 26.6, root mux 24.8, root buffer 20.5, a wire repeater 35.3, the builder's root buffer 41.7, four
branch levels about 126, a leaf balance buffer 32.1, the leaf buffer 38.0 and the clock gate 23.5. The latest, 450.5
ps, is an SRAM behind the register tree's root delay chain (five BUFx4f, about 94 ps), a leaf of 62.6 and the SRAM
buffer (36.3). The divider's clock-to-output is 57.8 ps at SS and 33.6 at FF. The earliest sink is over the limit
because every leaf is balanced up to the late end less the leaf window, and the late end is set by the root delay
chain that brings the ungated registers and the SRAMs to the gated ones.

4 ECO trial
===========

The ECO stage's repairs were tried on r09's routed database outside the run, with the stage switched on: hold at
FF went from -4.5 to +5.1 ps in func and from -16.1 to +5.1 in shift, and setup at SS from -11.7 to +3.7 ps
(extracted, before the ECO route). Its detailed route was stopped from outside because the machine ran out of
memory with the sign-off command beside it; the route's result is not known. Reading the stage's script showed that
its retry after DRT-1231 could never have run: a Tcl error's text is only the message code, so the pin names must
be read from the log. Commit a8b51e6 reads them from the log and also reroutes, with the touched nets, the signal
nets of the cells within 0.5 um of each new or moved cell, whose pins get new access points.

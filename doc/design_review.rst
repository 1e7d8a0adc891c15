.. =============================================================================
.. design_review.rst      Findings against the plan and their coverage
.. =============================================================================

==========================
Igualada-FHC design review
==========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it and worked concrete cases through it.
A second reading of the plan against the requirements added cases S1 to S5. Each finding below gives its failing
case, its severity, the fix and the test or run that covers it. Bench runs are named by their `+test=` argument.

==== ================================================== ======== ====================================================== =========================================
ID   Failing case                                       Severity Fix                                                    Covered by
==== ================================================== ======== ====================================================== =========================================
R1   W = 3 puts a PRB's last bit at bit 16 of a word,   high     uplink widths 6 to 16; PRBs of a packet on consecutive bench ul_widths (6 to 16, worst
     27 cycles; idle beats inside a packet add 8;                quarter cycles; one-cycle exponent; budget recounted    alignment), latency check in every run
     the MAC's accepting edge was not counted                    to 23 cycles                                           without back-pressure; FIGURE
                                                                                                                        ul_latency_cycles from workload
R2   a 10-PRB 2-bit modulation section read with a      high     per-PRB increment of 8 bits only under block floating  bench dl_widths (modulation section
     udCompParam byte per PRB garbles every RE                   point                                                  then block floating point section)
R3   a half or quarter reset in mid-packet leaves a     high     port fh_tx_error; a cut packet ends with one beat      bench reset_half, reset_quarter
     corrupt uplink frame at the MAC                             carrying last and error; counted in UL_CUT
R4   core reset stopped the dividers; the divided       medium   dividers run through core reset; ready and valid       bench reset_core; four-state reset
     domains never reset and a stale PRB was taken               outputs gated by the asynchronously asserted reset     simulation
R5   a section-table entry torn between its two AXI     medium   low word to a holding register; the high-word write    bench section_table (lookup between the
     writes misparses a packet                                   commits 64 bits in one memory write                    halves and in the commit cycle)
R6   layers 0 and 1 on sectionId 0 share one entry      high     table index {layer, sectionId[3:0]} per carrier        bench section_table (16 layers on
                                                                                                                        sectionId 0)
R7   W = 16 and peak 4,100 gives S = -1; +32,700 at     medium   E from the OR of sign-folded values, S = max(0, E - W), bench peaks; model self-test
     W = 9 rebuilds 32,768 and wraps                             mantissa and output saturation
R8   the uplink header needs the PRB count before the   medium   per-eAxC layout registers; a count that disagrees ends bench ul_layout (one fewer, one more,
     PRBs arrive                                                 the packet with fh_tx_error and is counted             wrong PRB number)
R9   divider and root mux put the divided clocks over   high     SLVT root muxes, divider flops and trunk buffers;      project clock script after the first
     420 ps once the 40 ps match holds                           fewer levels in the divided trees; budget per tree     clock tree, at SS and FF (open: no
                                                                                                                        tree built yet)
R10  one feed point per bump fails 2% drop at about     medium   16 um pads with feed points spread on M9; per-layer     drop analysis on the placed database
     2 W/mm2                                                     budget; straps sized from it                           (run r03: 4.8%, open); ir check at the
                                                                                                                        first full pass
R11  nearest-50,000 lane rule picks two lanes and       medium   throughput goal and latency table follow the chosen    run r01 (two lanes nearest, three kept
     misses 245 M PRB/s                                          lane count                                             for the uplink latency)
R12  a comparator tree for the peak needs three cycles  low      leading one of the OR of sign-folded values in one     placed timing at SS (runs r02, r03);
                                                                 cycle                                                  bench peaks
S1   lost packets on five eAxCs fill the buffer with    high     when space is short and nothing is readable, declare   Murphi models; bench reorder (full-buffer
     packets that wait; nothing is readable and the              the oldest gaps lost, count them, resume readout; a    case)
     downlink hangs                                              late arrival of a lost ID is dropped
S2   reloading the divider at core reset release gives  high     the divider is never reset or reloaded; the core       bench reset_core (no short ant_clk or
     the running beamformer a short ant_clk period               reset release waits for phase 0                        fh_clk period across every reset)
S3   forwarded clocks leave the block unaligned with    medium   a limit between each forwarded clock's pin arrival and scripts/forwarded_clocks.tcl at SS and FF
     the port registers they serve, which breaks the             the mean arrival at its interface's port registers,   after the clock tree (open: no tree yet)
     neighbours' hold or setup                                   balanced and measured at both corners
S4   a core reset leaves an uplink frame open at the    medium   after every core reset release the first beat is a     bench reset_core
     MAC, which joins it to the next packet                      terminator with last and error
S5   the downlink meaning of udCompParam was not        medium   downlink udCompParam carries the shift S, as the       bench dl_widths; model self-test
     defined                                                     uplink; worked value in the interface specification
==== ================================================== ======== ====================================================== =========================================

.. =============================================================================
.. design_review.rst      Findings against the plan and their coverage
.. =============================================================================

==========================
Igualada-FHC design review
==========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it and worked concrete cases through it.
A second reading of the plan against the requirements added cases S1 to S5, and verification of the frozen RTL
added cases V1 to V3. The clock structure of release 1.1 (specification, section 9.2) was reviewed before it was
built, by a reviewer who had only the requirements and the changed section, and gave cases C1 to C10. Each finding below gives its failing case, its severity, the fix and the test or run that
covers it. Bench runs are named by their `+test=` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - W = 3 puts a PRB's last bit at bit 16 of a word, 27 cycles; idle beats inside a packet add 8; the MAC's accepting edge was not counted
     - high
     - uplink widths 6 to 16; PRBs of a packet on consecutive quarter cycles; one-cycle exponent; budget recounted to 23 cycles
     - bench ul_widths (6 to 16, worst alignment), latency check in every run without back-pressure; FIGURE ul_latency_cycles from workload
   * - R2
     - a 10-PRB 2-bit modulation section read with a udCompParam byte per PRB garbles every RE
     - high
     - per-PRB increment of 8 bits only under block floating point
     - bench dl_widths (modulation section then block floating point section)
   * - R3
     - a half or quarter reset in mid-packet leaves a corrupt uplink frame at the MAC
     - high
     - port fh_tx_error; a cut packet ends with one beat carrying last and error; counted in UL_CUT
     - bench reset_half, reset_quarter
   * - R4
     - core reset stopped the dividers; the divided domains never reset and a stale PRB was taken
     - medium
     - dividers run through core reset; ready and valid outputs gated by the asynchronously asserted reset
     - bench reset_core; four-state reset simulation (scripts/reset_xcheck.tcl, each divider phase deposited); divider phase simulation of the RTL and the final netlist (scripts/divider_phase.sh, each reset alone and power-up)
   * - R5
     - a section-table entry torn between its two AXI writes misparses a packet
     - medium
     - low word to a holding register; the high-word write commits 64 bits in one memory write
     - bench section_table (lookup between the halves, and lookups in the commit cycle counted from the delayed write responses, V2)
   * - R6
     - layers 0 and 1 on sectionId 0 share one entry
     - high
     - table index {layer, sectionId[3:0]} per carrier
     - bench section_table (16 layers on sectionId 0)
   * - R7
     - W = 16 and peak 4,100 gives S = -1; +32,700 at W = 9 rebuilds 32,768 and wraps
     - medium
     - E from the OR of sign-folded values, S = max(0, E - W), mantissa and output saturation
     - bench peaks; model self-test
   * - R8
     - the uplink header needs the PRB count before the PRBs arrive
     - medium
     - per-eAxC layout registers; a count that disagrees ends the packet with fh_tx_error and is counted
     - bench ul_layout (one fewer, one more, wrong PRB number)
   * - R9
     - divider and root mux put the divided clocks over 420 ps once the 40 ps match holds
     - high
     - SLVT root muxes, divider flops and trunk buffers; fewer levels in the divided trees; budget per tree
     - scripts/clock_targets.tcl at SS and FF; run r05 measured the first tree (open: core 499 ps and half 421 ps at SS, inter-tree skew 156 ps)
   * - R10
     - one feed point per bump fails 2% drop at about 2 W/mm2
     - medium
     - 16 um pads with feed points spread on M9; per-layer budget; straps sized from it
     - drop analysis on the placed database (run r04: 0.86% and 1.29%, estimated); sign-off ir check at the first full pass (run r05, passed)
   * - R11
     - nearest-50,000 lane rule picks two lanes and misses 245 M PRB/s
     - medium
     - throughput goal and latency table follow the chosen lane count
     - run r01 (two lanes nearest, three kept for the uplink latency)
   * - R12
     - a comparator tree for the peak needs three cycles
     - low
     - leading one of the OR of sign-folded values in one cycle
     - placed timing at SS (runs r02, r03); bench peaks
   * - S1
     - lost packets on five eAxCs fill the buffer with packets that wait; nothing is readable and the downlink hangs
     - high
     - when space is short and nothing is readable, declare the oldest gaps lost, count them, resume readout; a late arrival of a lost ID is dropped
     - Murphi models; bench reorder (full-buffer case)
   * - S2
     - reloading the divider at core reset release gives the running beamformer a short ant_clk period
     - high
     - the divider is never reset or reloaded; the core reset release waits for phase 0
     - bench reset_core (no short ant_clk or fh_clk period across every reset); scripts/divider_phase.sh on the RTL and the final netlist
   * - S3
     - forwarded clocks leave the block unaligned with the port registers they serve, which breaks the neighbours' hold or setup
     - medium
     - a limit between each forwarded clock's pin arrival and the mean arrival at its interface's port registers of 30 ps, balanced and measured at both corners
     - scripts/forwarded_clocks.tcl at SS and FF after the clock tree
   * - S4
     - a core reset leaves an uplink frame open at the MAC, which joins it to the next packet
     - medium
     - after every core reset release the first beat is a terminator with last and error
     - bench reset_core
   * - S5
     - the downlink meaning of udCompParam was not defined
     - medium
     - downlink udCompParam carries the shift S, as the uplink; worked value in the interface specification
     - bench dl_widths; model self-test
   * - V1
     - the kit's SRAM model drives unknown read data in every cycle without chip enable, where the bench models hold the last read; a consumer that sampled read data later than the cycle after its read would take garbage
     - low
     - none needed: every consumer of the 22 macros samples read data in the cycle after its own read (specification, section 5.1)
     - sign-off bench on the kit's model with unknowns made random, every run
   * - V2
     - a lookup in the cycle of a section-table commit was only likely: the racing updates met none in eight seeds, because a one-section frame's lookup falls on an odd core phase and a commit request on an even one
     - low
     - bench sweep of the high-word write behind bad frames of 0 to 3 PRBs; a commit that a lookup delays answers one axi_aclk cycle late and is counted
     - bench section_table (2 of 96 commits met a lookup; fails on none, seen to fail with +commit_sweep_ahead=1)
   * - V3
     - the reorder models classified a packet at its header and moved X at the end of its readout, while the interface specification and the RTL classify at the commit and move X at the readout start
     - medium
     - models brought to the specification's timing; their new counterexamples became bench cases
     - make model; bench reorder (far commit on a fresh window, one eAxC filling the buffer, X + 1 committed while X waits in slot 0)
   * - C1
     - core_clk's budget of 363 ps estimated leaves about 5 ps against 350 once extracted; read with the late derate, 341 ps becomes 358 ps, and a core partner balanced past the late end moves it later still
     - high
     - insertion is measured midway between early and late arrival, as the clock-target check does; the crossing balance never delays a core partner past the core tree's late end; the extraction offset is measured again on the new tree
     - scripts/clock_targets.tcl at SS and FF; confirmed by run r19: the routed database, extracted, gives core_clk 299.5 to 368.5 ps at SS, 2.3 ps above the tree stage's estimate at the late end, where release 1.0's tree came 18 ps below it; open
   * - C2
     - the north band's far MAC registers on half_clk arrive up to 30 ps after the core tree's late end, and core partners left 15 ps short of it put the pair 45 ps apart
     - high
     - the half tree's far branches lose a level (eight top buffers in the root group, each driving one leaf-driver level through repeaters), which took its latest sink from 402 to 384 ps at the tree stage (estimated)
     - scripts/clock_targets.tcl, north band, at SS and FF; run r19, routed and extracted: 31.2 ps at SS and 41.6 ps at FF from half_clk into core_clk; the same database after the ECO stage's clock trim (record r20): 29.9 ps at both corners; open until a whole run with the trim
   * - C3
     - one 20 ps figure for the divided trees' lead at FF serves every band, while the bands differ in how much of their delay is wire; a band balanced at SS can leave 40 ps at FF
     - medium
     - the ECO stage trims the crossings' clocks on the routed database with the sign-off extraction, from every pair read at FF and at SS, by threshold-voltage swaps of the clock cells above the earlier pin (specification, section 9.2, step 9)
     - scripts/clock_targets.tcl at FF, every band; confirmed by run r19: north 41.6 ps and south 43.6 ps at FF from the divided trees into core_clk; the same database trimmed (record r20): 29.9 and 32.1 ps, every band within 40 ps at SS and FF; open until a whole run with the trim
   * - C4
     - crossing hold at FF is repaired only after routing, where routed hold comes 23 to 30 ps below the placement estimate
     - medium
     - kept: the ECO stage repairs the crossings at FF and at SS alone on extracted parasitics, and the sign-off command loads one corner at a time, as the flow's rounds do
     - sign-off timing of every whole run (release 1.0, run r17: hold +3.0 ps at FF in func)
   * - C5
     - hold at SS stands in for hold at FF at the SRAM inputs, but the clock path scales by 0.51 from SS to FF where data paths scale by about 0.7, so 35 ps at SS may leave nothing at FF; a level that misses every bound by least can break the skew target
     - high
     - the skew bound is hard: no SRAM is clocked more than 60 ps ahead of the core tree's late end; hold that the chosen level leaves is repaired by the delay-cell round at FF, whose count judges the choice
     - hold stage, first round: 626 SRAM delay cells at FF in run r19, against 3,291 in release 1.0 (run r18); core skew 69.0 ps at SS, routed and extracted (run r19)
   * - C6
     - the half tree's near AXI branch arrives about 150 ps before its far branches, and a leaf balance of six steps that stops 60 ps short of the late end leaves over 80 ps of skew
     - medium
     - each tree's top buffers are balanced first, one delay cell a step at each early branch's input, up to 12 steps, until every branch's late end is within 20 ps of the latest
     - scripts/clock_targets.tcl, half_clk skew at SS and FF: 56.8 and 31.6 ps in run r19, routed and extracted; the balance cells do not shrink under extraction while the far branches' wires do, so the near branch ends last (393.1 ps) and the macro rows band misses 40 ps at SS (61.6 ps); the ECO stage's clock trim delays the core partners on the same database to 38.3 ps (record r20); open until a whole run with the trim
   * - C7
     - in scan shift the divided trees skip the divider, and each divider flop, clocked at the root, feeds a chain flop clocked about 320 ps later
     - medium
     - open: the shift round of the hold stage repairs these hops with delay cells (release 1.0: -183.2 ps before repair at FF)
     - sign-off timing in shift at SS and FF; scripts/scan_shift.sh
   * - C8
     - no slew bound is set on the trunk and the long repeated branches, only on leaf nets
     - medium
     - open: the sign-off clock check bounds clock pin slew at 60 ps at TT on every clock pin; repeater spacing (110 um on the core trunk, 150 um on the half tree's branches) is not yet derived from a slew bound
     - sign-off clocks check (clock pin slew)
   * - C9
     - crossings into a clock gate's enable are left out of the inter-tree figure, although the gate's latch captures a crossing signal
     - medium
     - the check lists them apart with their figures, and section 9.2 gives the reason (the gate's clock pin leads its registers by the gate's own delay); their setup and hold are judged by the sign-off's timing checks
     - scripts/clock_targets.tcl (listed apart); sign-off timing
   * - C10
     - the plan does not state how insertion and skew are measured, that the divider flops are left out of the core skew, or the forwarded clocks' offsets at FF
     - low
     - section 9.2 and the clock-target check state the measure (midway between early and late, divider flops left out); forwarded clocks are checked at SS and FF
     - scripts/clock_targets.tcl, scripts/forwarded_clocks.tcl

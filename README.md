# Igualada-FHC

Igualada-FHC is the O-RAN fronthaul compression engine of a radio-unit chip. On the downlink it parses eCPRI
U-plane packets from the 100GbE MAC, reorders them, unpacks block floating point or modulation-compressed
mantissas and delivers one 16-bit IQ PRB a beat to the beamformer. On the uplink it compresses each PRB from the
beamformer with block floating point and sends eCPRI packets to the MAC. It runs at 1.125 GHz (`core_clk`) with
on-block 2:1 and 4:1 divided clocks for the MAC and beamformer ports, holds 22 SRAM macros, and is implemented in
ASAP7 with an own Yosys and OpenROAD flow.

![Routed layout](runs/images/routed_r27.png)

The picture shows the routed block of run r27: two macro rows of packet-buffer banks in facing pairs, the
descriptor macros at their west end, the staging macros at their east end, the section tables at the northwest
corner and the PLL keep-out at the southwest corner. M4 wiring is drawn in blue and M5 in orange.

## Status

The layout of record is run r28, which lays out the RTL of commit 2399155 with one `make signoff` from a clean
checkout and an empty build folder: the flow of commit 101ee05 to the GDS and the views, then, in the same build at
commit f7ff8b6, the views stage again (the stages before it were unchanged by their content stamps), the sign-off
command (16:43 to 17:18 on 2026-12-25) and the project's checks. Run r28 made run r27's layout byte for byte (the
final database and netlist; the SPEF and GDS apart from their time stamps), so the figures below, which name run
r27, are run r28's as well. The sign-off command gave SIGNOFF PASS (27 checks passed): setup and hold in both modes
at SS, TT and FF, slew and capacitance, routing, DRC, LVS, drop, equivalence, the bench with its new tests,
coverage, mutants and the gate-level benches. Of the project's own checks all pass but the clock targets, which
miss core_clk's insertion at SS alone: every inter-tree band and direction is within 40 ps at SS and FF (worst 34.5
ps), and the timing abstract of both modes lies within 1.71 ps of flat timing at SS, TT and FF on all 37,812 slacks
and arrivals. The block is therefore not signed off: one target stays open (below). The records are
`runs/r28_clean_checkout_repeat.rst`, `runs/r27_inter_tree_and_abstract.rst` (the layout, first made in parts as
runs r26 and r27) and `runs/r27v_abstract_by_mode.rst` (the timing abstract by mode and corner). Release 1.2 (tag
v1.2) is run r28's layout with these documents; release 1.1 (commit dce06e9, tag v1.1, run r24) and release 1.0
(commit 9effd32, tag v1.0, run r17) stay buildable from their tags.

The RTL was frozen at commit 1f1b5f0. Three changes with their reasons have followed (commits cda2522, 3dd3cb6 and
2399155, specification section 11.1). The second mends three breaches of the interface specification that new bench
tests showed on the frozen RTL (record r25, section 1). The third counts both packets in UL_CUT when a half reset
in the fh_clk cycle after the MAC took a packet's last beat finds the next frame's first beat already offered; its
test fails on the RTL before the change and passes after it (record r27, section 1).

The flow is release 1.1's with these changes (specification, sections 7.2 and 9.2; record r27): global placement
holds each input port's buffer at its pin, so that the timing abstract's lumped port nets stay short, and moves any
cell out of the PLL keep-out; the ECO stage's clock trim repairs setup by sizing ahead of its swaps and lets a pair
over 36 ps move pins past their clock's late end within the skew limit; the ECO stage runs a second time on its own
routed database; and a threshold-voltage pass mends the last misses with swaps that keep every wire. The clock
trees are built from the flow's own buffers, every gate clone and ungated leaf at the same depth, the SRAM clocks
are placed from their paths, and the ECO stage routes its changes from the global-route stage's guides (records
`runs/r19_clock_trees.rst`, `runs/r20_clock_trim_and_wide_wires.rst`, `runs/r22_eco_route_from_guides.rst` and
`runs/r24_release_1_1.rst`).

One item stays open in `signoff/pending`, as the project's own row, which the sign-off command does not judge:
core_clk's insertion at SS is 288.2 to 358.7 ps against 350 ps, open after four recorded attempts; the ECO's clock
trim lets it grow to keep every crossing within 40 ps. The hand-off Liberty is the project's timing abstract, with
a view for each mode at SS, TT and FF: in the functional mode every interface port has arcs against its forwarded
clock and each forwarded clock an arc from `core_clk`; in scan shift every interface and scan port has arcs against
`scan_clk`. The table gives the specification's targets against the figures measured, each with the run that gave it.

### Run r25 and run r27

| Figure | Run r25 (RTL of commit 3dd3cb6) | Run r27 (RTL of commit 2399155) |
|---|---|---|
| core_clk insertion, SS / FF | 296.6 to 362.8 / 212.8 to 271.7 ps | 288.2 to 358.7 / 203.8 to 256.6 ps |
| half_clk insertion, SS / FF | 342.1 to 392.6 / 230.4 to 264.6 ps | 341.5 to 384.8 / 231.2 to 259.6 ps |
| quarter_clk insertion, SS / FF | 297.1 to 343.3 / 203.1 to 229.7 ps | 308.1 to 333.1 / 211.0 to 227.0 ps |
| Skew at SS / FF (core, half, quarter) | 66.2, 50.5, 46.2 / 59.0, 34.3, 26.5 ps | 70.5, 43.3, 25.0 / 52.8, 28.4, 16.1 ps |
| Inter-tree, north, SS / FF (core to half; half to core) | 30.5 / 18.6; 39.2 / 23.0 ps | 31.4 / 23.0; 34.5 / 16.1 ps |
| Inter-tree, west | 27.6 / 19.6; 44.1 (missed) / 17.4 ps | 32.6 / 9.9; 34.0 / 8.0 ps |
| Inter-tree, south (core to quarter; quarter to core) | 29.4 / 30.4; 20.3 / 30.4 ps | 18.2 / 29.0; 13.8 / 29.5 ps |
| Inter-tree, macro rows | 24.0 / 0.1; 29.6 / 9.5 ps | 28.0 / 5.1; 28.8 / 10.2 ps |
| Timing abstract against flat timing, worst, SS / FF | 8.3 (missed) / 5.6 ps | 1.7 / 1.1 ps (run r27v: both modes, 1.71 / 1.30 / 1.08 ps at SS / TT / FF) |
| Hold cells by round | 652 at SRAM inputs; 2,387, 1,252, 0, 970; 355 at global route; 87 and 52 in the ECO | 687 at SRAM inputs; 2,220, 1,150, 0, 1,127; 271 at global route; 54 in the first ECO pass and 12 in the second |
| Cells, synthesized / placed | 74,173 / 90,058 | 74,241 / 89,810 |
| Standard-cell area | 15,747.6 um2 | 15,724 um2 |
| Power, workload at TT | 139.4 mW | 139.4 mW |
| Setup SS func; hold FF func / shift | +8.7; +2.6 / +2.6 ps | +26.5; +4.8 / +4.8 ps |
| Static drop VDD / VSS | 1.21% / 1.14% | 1.10% / 1.14% |

Release 1.1 (run r24) is compared with run r25 in `runs/r25_rtl_change_layout.rst`, section 4, and release 1.0
(run r17) with release 1.1 in `runs/r24_release_1_1.rst`, section 6.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Downlink throughput | at least 245 M PRB/s | 281.2 M PRB/s | bench workload, r06 to r08 |
| Uplink throughput | at least 245 M PRB/s | 281.2 M PRB/s | bench workload, r06 to r08 |
| Uplink latency | at most 26 core cycles | 20 (workload), 22 (every width 6 to 16) | bench workload, ul_widths |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20; the three survivors proved equivalent | r27 sign-off mutants, mutant_equivalence |
| Line and branch coverage | 90% | 100% and 100% | r27 sign-off coverage |
| Setup at SS, routed, func | slack not negative | +26.5 ps (core_clk); TT +247.8, FF +361.3; shift +760.6, +803.8, +827.3 at SS, TT, FF; TNS 0 in every mode and corner | r27 sign-off |
| Hold in func, routed | slack not negative | +4.8 ps at FF, +5.7 at TT, +5.8 at SS | r27 sign-off |
| Hold in scan shift, routed | slack not negative | +4.8 ps at FF, +15.8 at TT, +30.0 at SS | r27 sign-off |
| Routing, DRC, LVS | clean | 0 overflow, 0 DRC after routing and after each ECO pass; sign-off DRC and LVS passed; no antenna rules in the kit | r26, r27 |
| Clock pin slew at TT | 60 ps | 28.9 ps at worst (r08: 61.3 ps on 7 pins) | r27 sign-off clocks |
| Signal slew | 320 ps (Liberty) | 307.4 ps at SS, 263.2 at TT, 274.1 at FF at worst | r27 sign-off electrical |
| Clock insertion | 350 ps core, 420 ps divided | core 288.2 to 358.7 ps at SS (missed; run r25: 296.6 to 362.8), half 341.5 to 384.8, quarter 308.1 to 333.1; at FF core 203.8 to 256.6, all within limits | r27 clock_targets |
| Clock skew | 80 ps | core 70.5, half 43.3, quarter 25.0 ps at SS; 52.8, 28.4, 16.1 at FF | r27 clock_targets |
| Inter-tree skew at crossings | 40 ps | every band and direction within 40 ps: worst 34.5 ps at SS (north, half to core; west 34.0), 29.5 at FF (south, quarter to core) | r27 clock_targets |
| Forwarded clock alignment | 30 ps | +14.1, +5.8, +0.5 ps at SS, +11.0, -1.1, -1.3 at FF (fh_clk, axi_aclk, ant_clk), every one taken above the clock gates | r27 forwarded_clocks |
| Synthesized cells | about 50,000 planned, 100,000 ceiling | 74,241 at three lanes (74,219 without buffers and ties) | r27 sign-off size (r01 for the lane count) |
| SLVT share | at most 25% of cells | 3,813 of 89,810 cells (4.25%), routed | r27 check_final |
| Utilization at the start | 48%, outline 1.4:1 | 48.0% at freeze, die 284.904 x 203.310 um kept since (47.8% in r06 and r07) | r05, r06, r07 |
| Static IR drop | 2% per rail | 1.10% VDD, 1.14% VSS at 139.4 mW (sign-off ir, workload activity) | r27 |
| Divider phase after every reset release | both divided clocks rise together, no short period | holds in every bench run, in the RTL runs and on the final netlist of r16, r17, r24, r25 and r27 (deposits 0 to 3, each reset alone and power-up); the final netlist of r12 failed on its gated ant_clk | bench reset runs, r12, r15, r16, r17, r24, r25 and r27 divider_phase |

The lane count departs from the plan's rule of the count nearest 50,000, which would pick two lanes: at two lanes
the uplink latency exceeds 26 core cycles below W = 12 (run r01). The scan chains keep to their clock trees, so
the two divided-tree chains are shorter than the core chains. These and every other open item stand in
`signoff/pending`.

## Tools

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, SymbiYosys with Yices, Python 3 and the machine's `signoff` command, which is the
project's sign-off. Only a run of `signoff` that ends in SIGNOFF PASS is signed off. `make model` also needs the
Debian package `rumur`.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/fhc.toml --only lock,design,bench,coverage,mutants`, the flow through global placement
and scan stitching, `signoff run --early` on the stitched database and the project's floorplan and scan target check,
which must also reject a database with planted faults, and the proofs of the surviving mutants. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `scan_chains`, `place` | one flow stage each, from its checkpoint in `build/flow` |
| `make clock_tree`, `hold`, `global_route`, `route`, `eco`, `final`, `gds` | the later stages, to `build/flow/final.gds` |
| `make views` | hand-off views in `build/flow/views`: GDS, abstract LEF, netlist, SPEF, each mode's resolved SDC and the timing abstract (late and early Liberty of each mode at SS, TT and FF, with the leakage) |
| `make abstract_check` | reads both hand-off SDCs in a bare session and compares every port's slack in the timing abstract of each mode, and in scan shift each forwarded clock's arrival, with flat timing at SS, TT and FF (6 ps), each beside a planted case that must fail |
| `make signoff` | the whole flow, `signoff run signoff/fhc.toml --record`, then every project check below; fails if any fails |
| `make check_final`, `scan_shift`, `reset_xcheck`, `divider_phase`, `clock_targets`, `clock_targets_fault`, `forwarded_clocks` | the project's own checks of what the sign-off command does not measure |
| `make clock_breakdown` | the insertion delay of the earliest and the latest sink of each tree, stage by stage, at SS and FF (a report) |
| `make mutant_equivalence` | formal proofs that the surviving mutants (and one earlier survivor) are equivalent at the ports, each beside a planted mutant that must fail |
| `make drop` | static IR drop of the placed database with estimated power |
| `make model` | the Murphi reorder models and the reference model's self-test (outside CI; needs `rumur`) |
| `make cases` | writes the reference model's vectors to `tests/cases` |

A whole `make signoff` takes three to seven hours on 8 threads (run r28: 3 h 27 min to the GDS, 11 min of views, 35 of sign-off and 15 of the project's checks; run r25: 2 h 19 min to the views, 49 min of
sign-off and 20 of the project's checks, alone on the machine; run r27 from the ECO stage: 47 min for the first
ECO pass, 58 for the second, 17 for the threshold-voltage pass, 11 to the views and 34 of sign-off; run r24: 3 h 5 min, with another whole run beside it; run r17: 3 h 22 min, of which 7 minutes to the placement, 21 of clock tree and hold rounds, 6 of global route,
46 of detailed routing, 65 of ECO with one route retry, 11 of finishing, GDS and views, 32 of sign-off and 14 of
the project's checks). Stage times vary with the machine and its load: run r18, with other jobs beside it, took
4,287 s in detailed routing against r17's 2,758 s, and at twice r17's stage times a whole run takes about seven
hours. Detailed routing and the ECO stage's route each take about 20 GB (runs r22 to r24); two whole runs fitted
side by side on a 48 GB machine with their routes kept apart (runs r23 and r24).

## Documents

- `doc/specification.rst`: the implementation, with sizing, clocks, floorplan, power and timing budgets.
- `doc/interface.rst`: ports, frame formats, registers and the outcome of every transfer.
- `doc/integration.rst`: the datasheet for chip integration, with pins, clocks, budgets, resets, scan, power and the
  timing abstract.
- `doc/design_review.rst`: the findings against the plan and the test or run that covers each.
- `runs/`: the run table and a record of each run that decided something.

## Open items

What is not met stands in `signoff/pending`: the core_clk insertion (run r27: 288.2 to 358.7 ps at SS against 350, and 203.8 to 256.6 ps at FF; after
four recorded attempts; `runs/r18_release_tree_breakdown.rst` breaks release 1.0's trees down stage by stage; the
ECO's clock trim now lets it grow to bring crossing pairs within 40 ps). The timing abstract carries the block's
leakage but no switching power (the workload's power is in the integration datasheet), and the reset and mode ports
have no arcs, since the resets are synchronized inside the block and the mode ports are held in both modes. The ECO stage's route releases every wire
and routes the block again from its guides, since attempts that kept the untouched nets' wires stopped on DRT-1231
at a pin of an untouched register (runs r06 to r22, and twice in run r27's second ECO pass, at
`u_packer.frame_symbol[20]_reg/SE` and two more); why the router finds no access point there was not found. A full
reroute moves paths by up to 23 ps, more than the repairs' 5 ps margins, so the last misses are mended by the
threshold-voltage pass, which keeps every wire. The global route's hold repair leaves the crossings to the ECO
stage, since with both corners loaded it misjudges them.
The lane count and the divided scan chains' lengths depart from the plan for the reasons given there.

Three drawn mutants survive the bench (27 of 30 caught, 20 of 20 in control logic, in run r27's sign-off): select copy 2 of the staging buffer (mutant 5), the keep copy in the receive port (mutant 14) and
the buffer channel enable (mutant 24). `make mutant_equivalence` proves each equivalent, beside a case without its
constraint and a planted mutant that must both fail. Select copy 2 keeps counting on a core reset edge that meets a
spill write, and the next edge clears it, because the reset unit holds the core reset for at least two edges. It is
proved by k-induction at the staging buffer's outputs and macro pins with the real reset unit, on one data bit of the
slice by symmetry, and a reset of one edge makes the copy write a wrong word. The keep copy is proved at the receive
port's outputs with the real clock and reset unit as driver; the sign-off check settled it itself from run r08 to
run r24, and leaves it undecided since the port gained its cut lookahead (commit 3dd3cb6). The buffer channel enable
is proved under the rule that no line is read after a reset before it is written, which the RTL gives but which is
not proved at the block's level. The frame-open record in the transmit port, a survivor up to run r24 that the draw
of the changed RTL no longer holds, keeps its proof as an earlier survivor.

The project's clock check rejects its planted case (a delayed quarter_clk leaf cluster) on the final database
since run r07, whose `make signoff` ran it.

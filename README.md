# Igualada-FHC

Igualada-FHC is the O-RAN fronthaul compression engine of a radio-unit chip. On the downlink it parses eCPRI
U-plane packets from the 100GbE MAC, reorders them, unpacks block floating point or modulation-compressed
mantissas and delivers one 16-bit IQ PRB a beat to the beamformer. On the uplink it compresses each PRB from the
beamformer with block floating point and sends eCPRI packets to the MAC. It runs at 1.125 GHz (`core_clk`) with
on-block 2:1 and 4:1 divided clocks for the MAC and beamformer ports, holds 22 SRAM macros, and is implemented in
ASAP7 with an own Yosys and OpenROAD flow.

![Routed layout](runs/images/routed_r25.png)

The picture shows the routed block of run r25: two macro rows of packet-buffer banks in facing pairs, the
descriptor macros at their west end, the staging macros at their east end, the section tables at the northwest
corner and the PLL keep-out at the southwest corner. M4 wiring is drawn in blue and M5 in orange.

## Status

The layout of record is run r25, which lays out the RTL of commit 3dd3cb6. It ran `make gds views` from a clean
checkout of commit 3dd3cb6 with an empty build folder and an empty HOME, then `make signoff` in the same checkout at
commit dae1567, which changes only the bench, the documents and a proof script, so every flow stage was taken from
its checkpoint (2 h 19 min to the views, then 49 min of sign-off and 20 min of the project's checks). The sign-off
command gave SIGNOFF PASS (27 checks passed): setup and hold in both modes at SS, TT and FF, slew and capacitance,
routing, DRC, LVS, drop, equivalence, the bench with its new tests, coverage, mutants and the gate-level benches.
The record is `runs/r25_rtl_change_layout.rst`. The sign-off command's run with its release bars on commit 899de35
(run r25's figures in `runs/signoff.csv`) and run r25's database also gave SIGNOFF PASS (28 checks, its record check
included). Run r25 is not tagged as a release, because two of the project's own checks fail on it (below). Release
1.1 (commit dce06e9, tag v1.1, run r24) and release 1.0 (commit 9effd32, tag v1.0, run r17) stay buildable from
their tags.

The RTL was frozen at commit 1f1b5f0. Two changes with their reasons have followed (commits cda2522 and 3dd3cb6,
specification section 11.1). The second mends three breaches of the interface specification that new bench tests
showed on the frozen RTL: a frame received while `dl_enable` fell could reach the beamformer as the first packet of
a new window, a frame cut by a half reset while it waited for space kept its request so that a gap was declared lost
with no frame waiting, and a last beat, terminator or PRB accepted on the edge before a reset was first seen counted
as taken. Each test fails on the RTL before the change and passes after it (record r25, section 1).

The flow is release 1.1's. It builds the clock trees from the flow's own buffers, every gate clone and ungated leaf
at the same depth, places the SRAM clocks from their paths, trims the crossings' clocks on the routed database by
threshold-voltage swaps, and routes the ECO stage's changes from the global-route stage's guides (specification,
section 9.2; records `runs/r19_clock_trees.rst`, `runs/r20_clock_trim_and_wide_wires.rst`,
`runs/r22_eco_route_from_guides.rst` and `runs/r24_release_1_1.rst`).

Two items stay open in `signoff/pending`, as the project's own rows, which the sign-off command does not judge. Of
the project's own checks, all pass but the clock targets and the timing abstract's check. core_clk's insertion at SS
is 296.6 to 362.8 ps against 350 ps, open after four recorded attempts and limited by the gate clones at the leaves.
The west band's inter-tree skew from half_clk to core_clk is 44.1 ps at SS against 40 ps (release 1.1: 29.1 ps), on
AXI write-data pairs into the control registers that the ECO's clock trim leaves with no swap that mends them. The
hand-off Liberty is the project's timing abstract, which has arcs for every interface port and forwarded clock but
none for the clock, reset, mode and scan ports, and no shift, TT or power data. Its check fails at SS on
`fh_tx_ready` alone, whose port net grew to 15.1 fF: the abstract's hold slack is 8.2 ps better than flat timing
against the check's 6 ps, because the abstract lumps the port net into one pin capacitance (integration datasheet,
section 8.3). The table gives the specification's targets against the figures measured, each with the run that gave
it.

### Release 1.1 and run r25

Run r25 lays out the changed RTL with release 1.1's flow. Its figures against release 1.1's are given below.

| Figure | Release 1.1 (commit bb9a8a9, run r24) | Run r25 (RTL of commit 3dd3cb6) |
|---|---|---|
| core_clk insertion, SS / FF | 306.9 to 372.8 / 219.9 to 282.4 ps | 296.6 to 362.8 / 212.8 to 271.7 ps |
| half_clk insertion, SS / FF | 346.5 to 387.5 / 228.2 to 260.7 ps | 342.1 to 392.6 / 230.4 to 264.6 ps |
| quarter_clk insertion, SS / FF | 297.3 to 361.2 / 204.0 to 232.6 ps | 297.1 to 343.3 / 203.1 to 229.7 ps |
| Skew at SS / FF (core, half, quarter) | 65.8, 41.1, 63.9 / 62.4, 32.6, 28.6 ps | 66.2, 50.5, 46.2 / 59.0, 34.3, 26.5 ps |
| Inter-tree, north, SS / FF (core to half; half to core) | 27.9 / 25.1; 30.5 / 31.0 ps | 30.5 / 18.6; 39.2 / 23.0 ps |
| Inter-tree, west | 28.4 / 28.5; 29.1 / 31.3 ps | 27.6 / 19.6; 44.1 (missed) / 17.4 ps |
| Inter-tree, south (core to quarter; quarter to core) | 23.9 / 30.6; 21.3 / 35.8 ps | 29.4 / 30.4; 20.3 / 30.4 ps |
| Inter-tree, macro rows | 31.0 / 9.2; 27.7 / 18.3 ps | 24.0 / 0.1; 29.6 / 9.5 ps |
| Hold cells by round | 626 at SRAM inputs; 2,282, 1,126, 0, 1,265; 417 at global route; 202 and 139 in the ECO | 652 at SRAM inputs; 2,387, 1,252, 0, 970; 355 at global route; 87 and 52 in the ECO |
| Hold cells, total | 6,057 | 5,755 |
| Cells, synthesized / placed | 74,087 / 90,213 | 74,173 / 90,058 |
| Standard-cell area | 15,763.9 um2 | 15,747.6 um2 |
| Power, workload at TT | 139.5 mW | 139.4 mW |
| Setup SS func; hold FF func / shift | +12.2; +2.7 / +2.7 ps | +8.7; +2.6 / +2.6 ps |
| Static drop VDD / VSS | 1.68% / 1.51% | 1.21% / 1.14% |

Release 1.0 (run r17) is compared with release 1.1 in `runs/r24_release_1_1.rst`, section 6.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Downlink throughput | at least 245 M PRB/s | 281.2 M PRB/s | bench workload, r06 to r08 |
| Uplink throughput | at least 245 M PRB/s | 281.2 M PRB/s | bench workload, r06 to r08 |
| Uplink latency | at most 26 core cycles | 20 (workload), 22 (every width 6 to 16) | bench workload, ul_widths |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20; the three survivors proved equivalent | signoff mutants, mutant_equivalence |
| Line and branch coverage | 90% | 100% and 100% | signoff coverage, r06 to r08 |
| Setup at SS, routed, func | slack not negative | +8.7 ps (core_clk); TT +228.1, FF +346.2; shift +742.9, +786.0, +808.0 at SS, TT, FF; TNS 0 in every mode and corner | r25 sign-off |
| Hold in func, routed | slack not negative | +2.6 ps at FF, +7.7 at TT, +11.3 at SS | r25 sign-off |
| Hold in scan shift, routed | slack not negative | +2.6 ps at FF, +14.7 at TT, +31.6 at SS | r25 sign-off |
| Routing, DRC, LVS | clean | 0 overflow, 0 DRC after routing and after the ECO; sign-off DRC and LVS passed; no antenna rules in the kit | r25 |
| Clock pin slew at TT | 60 ps | 30.4 ps at worst (r08: 61.3 ps on 7 pins) | r25 sign-off clocks |
| Signal slew | 320 ps (Liberty) | 317.9 ps at SS, 271.7 at TT, 283.1 at FF at worst, after the ECO's driver sizing (r15, before the ECO's slew step: 10 pins at SS up to 383.2 ps) | r25 sign-off electrical |
| Clock insertion | 350 ps core, 420 ps divided | core 296.6 to 362.8 ps at SS (missed; release 1.1: 306.9 to 372.8), half 342.1 to 392.6, quarter 297.1 to 343.3; at FF core 212.8 to 271.7, all within limits | r25 clock_targets |
| Clock skew | 80 ps | core 66.2, half 50.5, quarter 46.2 ps at SS; 59.0, 34.3, 26.5 at FF | r25 clock_targets |
| Inter-tree skew at crossings | 40 ps | 44.1 ps at SS in the west band, half to core (missed; release 1.1: 29.1); every other band and direction within 40 at SS, worst 39.2 (north, half to core); 30.4 at FF (south band, both directions) | r25 clock_targets |
| Forwarded clock alignment | 30 ps | +7.6, +6.6, +11.1 ps at SS, +1.8, +2.0, +2.6 at FF (fh_clk, axi_aclk, ant_clk), every one taken above the clock gates | r25 forwarded_clocks |
| Synthesized cells | about 50,000 planned, 100,000 ceiling | 74,173 at three lanes (74,151 without buffers and ties) | r25 sign-off size (r01 for the lane count) |
| SLVT share | at most 25% of cells | 3,854 of 90,058 cells (4.28%), routed | r25 check_final |
| Utilization at the start | 48%, outline 1.4:1 | 48.0% at freeze, die 284.904 x 203.310 um kept since (47.8% in r06 and r07) | r05, r06, r07 |
| Static IR drop | 2% per rail | 1.21% VDD, 1.14% VSS at 139.4 mW (sign-off ir, workload activity) | r25 |
| Divider phase after every reset release | both divided clocks rise together, no short period | holds in every bench run, in the RTL runs and on the final netlist of r16, r17, r24 and r25 (deposits 0 to 3, each reset alone and power-up); the final netlist of r12 failed on its gated ant_clk | bench reset runs, r12, r15, r16, r17, r24 and r25 divider_phase |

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
| `make views` | hand-off views in `build/flow/views`: GDS, abstract LEF, netlist, SPEF, each mode's resolved SDC and the timing abstract (late and early Liberty at SS and FF) |
| `make abstract_check` | reads both hand-off SDCs in a bare session and compares every port's slack in the timing abstract with flat timing at SS and FF (6 ps), each beside a planted case that must fail |
| `make signoff` | the whole flow, `signoff run signoff/fhc.toml --record`, then every project check below; fails if any fails |
| `make check_final`, `scan_shift`, `reset_xcheck`, `divider_phase`, `clock_targets`, `clock_targets_fault`, `forwarded_clocks` | the project's own checks of what the sign-off command does not measure |
| `make clock_breakdown` | the insertion delay of the earliest and the latest sink of each tree, stage by stage, at SS and FF (a report) |
| `make mutant_equivalence` | formal proofs that the surviving mutants (and one earlier survivor) are equivalent at the ports, each beside a planted mutant that must fail |
| `make drop` | static IR drop of the placed database with estimated power |
| `make model` | the Murphi reorder models and the reference model's self-test (outside CI; needs `rumur`) |
| `make cases` | writes the reference model's vectors to `tests/cases` |

A whole `make signoff` takes three to seven hours on 8 threads (run r25: 2 h 19 min to the views, 49 min of
sign-off and 20 of the project's checks, alone on the machine; run r24: 3 h 5 min, with another whole run beside it; run r17: 3 h 22 min, of which 7 minutes to the placement, 21 of clock tree and hold rounds, 6 of global route,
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

What is not met stands in `signoff/pending`: the core_clk insertion at SS (run r25: 296.6 to 362.8 ps against 350,
after four recorded attempts; `runs/r18_release_tree_breakdown.rst` breaks release 1.0's trees down stage by
stage), the west band's inter-tree skew from half_clk to core_clk at SS (run r25: 44.1 ps against 40, which the
ECO's clock trim leaves on AXI write-data pairs into the control registers; the cause was not analysed further),
and the timing abstract's missing arcs for the clock, reset, mode and scan ports, with no shift, TT or power
data, and its 8.3 ps difference from flat timing on `fh_tx_ready` at SS (run r25). Up to run r22 the ECO stage's route kept the untouched nets' wires and stopped on DRT-1231 at a pin of an
untouched register in every run, in the router's second iteration, while a pin access alone gives that pin an
access point; why was not found. Since commit bb9a8a9 the route releases every wire and routes from the guides, and
runs r24 and r25 did not meet the error. The global route's hold repair leaves the crossings to the ECO stage, since with
both corners loaded it misjudges them.
The lane count and the divided scan chains' lengths depart from the plan for the reasons given there.

Three drawn mutants survive the bench (27 of 30 caught, 20 of 20 in control logic, in a CI run of
commit 5ffcc0b): select copy 2 of the staging buffer (mutant 5), the keep copy in the receive port (mutant 14) and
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

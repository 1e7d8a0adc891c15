# Igualada-FHC

Igualada-FHC is the O-RAN fronthaul compression engine of a radio-unit chip. On the downlink it parses eCPRI
U-plane packets from the 100GbE MAC, reorders them, unpacks block floating point or modulation-compressed
mantissas and delivers one 16-bit IQ PRB a beat to the beamformer. On the uplink it compresses each PRB from the
beamformer with block floating point and sends eCPRI packets to the MAC. It runs at 1.125 GHz (`core_clk`) with
on-block 2:1 and 4:1 divided clocks for the MAC and beamformer ports, holds 22 SRAM macros, and is implemented in
ASAP7 with an own Yosys and OpenROAD flow.

![Routed layout](runs/images/routed_r08.png)

The picture shows the routed block of run r08: two macro rows of packet-buffer banks in facing pairs, the
descriptor macros at their west end, the staging macros at their east end, the section tables at the northwest
corner and the PLL keep-out at the southwest corner. M4 wiring is drawn in blue and M5 in orange.

## Status

The design is not signed off. The RTL was frozen at commit 1f1b5f0; one change with its reason has followed
(commit cda2522, specification section 11.1). Two whole `make signoff` runs from a clean checkout, each one
uninterrupted command, are on record. Run r07 (commit a556463) ended in SIGNOFF OPEN with 26 checks passed and
repeated run r06. Run r08 (commit d0088d9: the staging buffer's select copies, hold repair in rounds with delay
cells at the SRAM inputs first, `scan_en` free in the flow's shift sessions, `scan_in` port buffers and the
forwarded clocks as clocks in shift) ended in SIGNOFF FAIL with 25 passed: clocks failed on a clock pin slew at TT of
61.3 ps against 60 on 7 pins, which r07 passed and which now has a pending row; slack and electrical are open. r08
took setup at SS from -232.9 to -55.6 ps and the worst hold from -96.2 to -12.8 ps, and worsened slew. The records
are `runs/r07_uninterrupted_signoff.rst` and `runs/r08_hold_rounds.rst`; the table gives the specification's
targets against the figures measured so far, each with the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Downlink throughput | at least 245 M PRB/s | 281.2 M PRB/s | bench workload, r06 to r08 |
| Uplink throughput | at least 245 M PRB/s | 281.2 M PRB/s | bench workload, r06 to r08 |
| Uplink latency | at most 26 core cycles | 20 (workload), 22 (every width 6 to 16) | bench workload, ul_widths |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20; the three survivors proved equivalent | signoff mutants, mutant_equivalence |
| Line and branch coverage | 90% | 100% and 100% | signoff coverage, r06 to r08 |
| Setup at SS, routed, func | slack not negative | -55.6 ps, 30 endpoints (core_clk, clock-gate enables); half_clk +73.9, quarter_clk +210.3 | r08 sign-off |
| Hold in func, routed | slack not negative | -12.8 ps at FF (22 endpoints), -10.5 at TT (2), -4.9 at SS (2) | r08 sign-off |
| Hold in scan shift, routed | slack not negative | -7.4 ps at SS (1 endpoint), -7.2 at FF (23); output hold met | r08 sign-off |
| Routing, DRC, LVS | clean | 0 overflow, 0 DRC after routing; sign-off DRC and LVS passed; no antenna rules in the kit | r06 to r08 |
| Clock pin slew at TT | 60 ps | 61.3 ps on 7 of 23,274 pins (within the limit in r06 and r07) | r08 sign-off clocks |
| Clock insertion | 350 ps core, 420 ps divided | core 450.5, half 433.6, quarter 408.7 ps at SS; within limits at FF (r07: 430.7, 407.1, 365.5) | r08 |
| Clock skew | 80 ps | core 81.7, half 68.7, quarter 51.7 ps at SS; 70.4, 42.0, 32.5 at FF | r08 |
| Inter-tree skew at crossings | 40 ps | 52.1 ps at SS, 71.7 ps at FF (south band); north 44.8 and west 40.5 at SS, within 40 at FF | r08 |
| Forwarded clock alignment | 30 ps | 28.1 ps worst at SS, 18.0 at FF | r06, r07 |
| Synthesized cells | about 50,000 planned, 100,000 ceiling | 74,016 at three lanes (74,109 since commit cda2522) | r06, r07 (r01 for the lane count) |
| SLVT share | at most 25% of cells | 2,910 of 90,368 cells (3.22%), routed | r06, r07 |
| Utilization at the start | 48%, outline 1.4:1 | 48.0% at freeze, die 284.904 x 203.310 um kept since (47.8% in r06 and r07) | r05, r06, r07 |
| Static IR drop | 2% per rail | passed, 138.2 mW (sign-off ir, workload activity) | r08 |
| Divider phase after every reset release | both divided clocks rise together, no short period | holds in every bench run and in the four-state reset simulation | bench reset runs, r06, r07 |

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

A whole `make signoff` takes three to three and a half hours on 8 threads without the ECO stage (run r07: 3 h 9 min,
of which 25 minutes to global route, 76 of detailed routing, 13 of finishing and GDS, 6 of views, 47 of sign-off and
21 of the project's checks; run r08 spent 15 minutes in its hold rounds against r07's 5), and needs about 41 GB of
memory in detailed routing.

## Documents

- `doc/specification.rst`: the implementation, with sizing, clocks, floorplan, power and timing budgets.
- `doc/interface.rst`: ports, frame formats, registers and the outcome of every transfer.
- `doc/integration.rst`: the datasheet for chip integration, with pins, clocks, budgets, resets, scan, power and the
  timing abstract.
- `doc/design_review.rst`: the findings against the plan and the test or run that covers each.
- `runs/`: the run table and a record of each run that decided something.

## Open items

Every item that is not met stands in `signoff/pending` with its figure from run r08: setup at SS on clock-gate
enables (`group_valid_reg` into the cloned gates), hold in func on the receive port's inputs and in shift on one
chain start and the receive port, slew on 92 pins at SS (no slew repair follows the hold stage), the clock pin slew
at TT on 7 pins, the clock-tree insertion and core skew targets and the inter-tree skew in the south, north and west
bands, the ECO
stage, whose route stopped with DRT-1231 on an untouched pin in r06 and is switched off, and Liberty views without
interface arcs. The lane count and the divided scan chains' lengths depart from the plan for the reasons given there.

Three drawn mutants survive the bench in run r08, and the same three survive the mutant check repeated after the
core reset run gained traffic through the staging memory (27 of 30 caught, 20 of 20 in control logic). `make
mutant_equivalence` proves each equivalent, beside a case without its constraint and a planted mutant that must both
fail. The frame-open record in the transmit port (mutant 13) is proved at the port's outputs with the real clock and
reset unit as driver. Select copy 2 of the staging buffer (mutant 5) keeps counting on a core reset edge that meets a
spill write, and the next edge clears it, because the reset unit holds the core reset for at least two edges. It is
proved by k-induction at the staging buffer's outputs and macro pins with the real reset unit, on one data bit of the
slice by symmetry, and a reset of one edge makes the copy write a wrong word. The buffer channel enable (mutant 24) is
proved under the rule that no line is read after a reset before it is written, which the RTL gives but which is not
proved at the block's level. The keep copy in the receive port (mutant 14), which survived earlier runs, has been
proved equivalent by the sign-off check itself since run r08, and its project proof is kept as an earlier survivor.

The project's clock check rejects its planted case (a delayed quarter_clk leaf cluster) on the final database
since run r07, whose `make signoff` ran it.

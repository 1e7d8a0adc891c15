# Igualada-FHC

Igualada-FHC is the O-RAN fronthaul compression engine of a radio-unit chip. On the downlink it parses eCPRI
U-plane packets from the 100GbE MAC, reorders them, unpacks block floating point or modulation-compressed
mantissas and delivers one 16-bit IQ PRB a beat to the beamformer. On the uplink it compresses each PRB from the
beamformer with block floating point and sends eCPRI packets to the MAC. It runs at 1.125 GHz (`core_clk`) with
on-block 2:1 and 4:1 divided clocks for the MAC and beamformer ports, holds 22 SRAM macros, and is implemented in
ASAP7 with an own Yosys and OpenROAD flow.

![Routed layout](runs/images/routed_r17.png)

The picture shows the routed block of run r17 (release 1.0): two macro rows of packet-buffer banks in facing pairs, the
descriptor macros at their west end, the staging macros at their east end, the section tables at the northwest
corner and the PLL keep-out at the southwest corner. M4 wiring is drawn in blue and M5 in orange.

## Status

Release 1.0 is commit 9effd32, signed off by the sign-off command. Run r17, `make signoff` once from a clean
checkout of that commit with an empty build folder and an empty HOME (3 h 22 min), gave SIGNOFF PASS (28 checks
passed): setup and hold in both modes at SS, TT and FF, slew and capacitance, routing, DRC, LVS, drop, equivalence
and the gate-level benches. The sign-off command's release run on the same checkout and database, `signoff run
signoff/fhc.toml --release`, gave SIGNOFF PASS (29 checks passed, its record check included). The RTL was frozen
at commit 1f1b5f0; one change with its reason has followed (commit cda2522, specification section 11.1).

Two items stay open in `signoff/pending`, as the project's own rows, which the sign-off command does not judge.
Of the project's own checks, all pass but the clock targets: core_clk's insertion at SS is 342.3 to 408.8 ps
against 350 ps, open after three recorded attempts. The hand-off Liberty is the project's timing abstract, which
has arcs for every interface port and forwarded clock but none for the clock, reset, mode and scan ports, and no
shift, TT or power data. The record is `runs/r17_release.rst`; the table gives the specification's targets against
the figures measured, each with the run that gave it. Run r17's layout and figures are those of run r16, byte for
byte up to the routed database.

Main has moved on from release 1.0 toward release 1.1, which is not released. Its clock trees are built from the
flow's own buffers, every gate clone and ungated leaf at the same depth, with the SRAM clocks placed from their
paths (specification, section 9.2), the fourth attempt at the core_clk insertion. Its first whole run, r19, from
release 1.0's placement, routed with 0 DRC violations and took the hold cells from 8,768 to 5,690 (626 at the SRAM
inputs, against 3,291). Routed and extracted, core_clk spans 299.5 to 368.5 ps at SS, against 342.5 to 408.9 ps for
release 1.0, and still misses 350 ps, and the inter-tree skew missed 40 ps in the macro rows at SS (61.6 ps) and
from the divided trees into core_clk in the north and south bands at FF (41.6 and 43.6 ps). Since then the ECO
stage first trims the crossings' clocks on the routed database with the sign-off extraction, read at both corners,
by threshold-voltage swaps of clock cells that keep every wire. On run r19's routed database the trim alone
brought every band within 40 ps at both corners (worst 38.3 ps at SS and 32.1 ps at FF, read by the project's
clock check). Setup is repaired with margins of 10, 15 and 5 ps at the tree stage, the global route and the ECO
stage, since r19 lost 29.7 ps on one path from global to detailed route. Wide wires on the trees' upper nets,
which took the tree stage's core_clk estimate to 268.0 to 318.7 ps, left the detailed route short of convergence
(runs r20 and r21) and are off. Run r22, a whole run of main from release 1.0's placement, had not ended when
this was written. The records are `runs/r19_clock_trees.rst` and `runs/r20_clock_trim_and_wide_wires.rst`; the
table below stays release 1.0's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Downlink throughput | at least 245 M PRB/s | 281.2 M PRB/s | bench workload, r06 to r08 |
| Uplink throughput | at least 245 M PRB/s | 281.2 M PRB/s | bench workload, r06 to r08 |
| Uplink latency | at most 26 core cycles | 20 (workload), 22 (every width 6 to 16) | bench workload, ul_widths |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20; the three survivors proved equivalent | signoff mutants, mutant_equivalence |
| Line and branch coverage | 90% | 100% and 100% | signoff coverage, r06 to r08 |
| Setup at SS, routed, func | slack not negative | +2.5 ps (core_clk); TT +217.8, FF +337.3; shift +764.7, +802.0, +822.1 at SS, TT, FF; TNS 0 in every mode and corner | r17 sign-off |
| Hold in func, routed | slack not negative | +3.0 ps at FF, +9.3 at TT, +11.6 at SS | r17 sign-off |
| Hold in scan shift, routed | slack not negative | +0.7 ps at FF, +12.3 at TT, +34.1 at SS | r17 sign-off |
| Routing, DRC, LVS | clean | 0 overflow, 0 DRC after routing and after the ECO; sign-off DRC and LVS passed; no antenna rules in the kit | r17 |
| Clock pin slew at TT | 60 ps | 28.6 ps at worst (r08: 61.3 ps on 7 pins) | r17 sign-off clocks |
| Signal slew | 320 ps (Liberty) | 303.9 ps at SS, 253.5 at TT, 267.4 at FF at worst, after the ECO's driver sizing and net split (r15, before it: 10 pins at SS up to 383.2 ps, 25 at FF up to 337.7) | r17 sign-off electrical |
| Clock insertion | 350 ps core, 420 ps divided | core 342.3 to 408.8 ps at SS (missed), half 343.0 to 396.9, quarter 328.2 to 399.4; at FF core 232.2 to 289.4, all within limits | r17 clock_targets |
| Clock skew | 80 ps | core 66.5, half 53.9, quarter 71.2 ps at SS; 57.2, 37.3, 48.7 at FF | r17 clock_targets |
| Inter-tree skew at crossings | 40 ps | worst 30.5 ps at SS (south band, core to quarter), 29.6 at FF (macro rows, core to half); every band and direction within 40 | r17 clock_targets |
| Forwarded clock alignment | 30 ps | -0.9, +7.2, -0.1 ps at SS, -4.6, +1.0, -3.2 at FF (fh_clk, axi_aclk, ant_clk), every one taken above the clock gates | r17 forwarded_clocks |
| Synthesized cells | about 50,000 planned, 100,000 ceiling | 74,087 at three lanes (74,065 without buffers and ties) | r17 sign-off size (r01 for the lane count) |
| SLVT share | at most 25% of cells | 4,869 of 94,046 cells (5.18%), routed | r17 check_final |
| Utilization at the start | 48%, outline 1.4:1 | 48.0% at freeze, die 284.904 x 203.310 um kept since (47.8% in r06 and r07) | r05, r06, r07 |
| Static IR drop | 2% per rail | 1.02% VDD, 1.10% VSS at 140.0 mW (sign-off ir, workload activity) | r17 |
| Divider phase after every reset release | both divided clocks rise together, no short period | holds in every bench run, in the RTL runs and on the final netlist of r16 and r17 (deposits 0 to 3, each reset alone and power-up); the final netlist of r12 failed on its gated ant_clk | bench reset runs, r12, r15, r16 and r17 divider_phase |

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

A whole `make signoff` takes three and a half to seven hours on 8 threads (run r17: 3 h 22 min, of which 7 minutes
to the placement, 21 of clock tree and hold rounds, 6 of global route, 46 of detailed routing, 65 of ECO with one
route retry, 11 of finishing, GDS and views, 32 of sign-off and 14 of the project's checks; run r16: 3 h 49 min).
Stage times vary with the machine and its load: run r18, with other jobs beside it, took 4,287 s in detailed routing
against r17's 2,758 s, and at twice r17's stage times a whole run takes about seven hours. It needs about 42 GB of
memory in the ECO stage's route (40 GB in detailed routing): a second such run does not fit beside it on a 48 GB
machine.

## Documents

- `doc/specification.rst`: the implementation, with sizing, clocks, floorplan, power and timing budgets.
- `doc/interface.rst`: ports, frame formats, registers and the outcome of every transfer.
- `doc/integration.rst`: the datasheet for chip integration, with pins, clocks, budgets, resets, scan, power and the
  timing abstract.
- `doc/design_review.rst`: the findings against the plan and the test or run that covers each.
- `runs/`: the run table and a record of each run that decided something.

## Open items

What is not met stands in `signoff/pending`: the core_clk insertion at SS (runs r16 and r17: 342.3 to 408.8 ps against
350, after three recorded attempts, with a fourth in progress on main; `runs/r18_release_tree_breakdown.rst` breaks
release 1.0's trees down stage by stage), and the timing abstract's missing arcs for the clock, reset, mode and
scan ports, with no shift, TT or power data. The ECO stage's route stops on
DRT-1231 at two scan-enable pins of untouched registers on this database (runs r14 to r17), and its retry with
their nets released converges (runs r16 and r17); a last attempt that routes every net from its guide ended with 0 DRC violations when tried on run r16's placed database. The
global route's hold repair leaves the crossings to the ECO stage, since with both corners loaded it misjudges them.
The lane count and the divided scan chains' lengths depart from the plan for the reasons given there.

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

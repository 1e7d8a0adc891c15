# Igualada-FHC

Igualada-FHC is the O-RAN fronthaul compression engine of a radio-unit chip. On the downlink it parses eCPRI
U-plane packets from the 100GbE MAC, reorders them, unpacks block floating point or modulation-compressed
mantissas and delivers one 16-bit IQ PRB a beat to the beamformer. On the uplink it compresses each PRB from the
beamformer with block floating point and sends eCPRI packets to the MAC. It runs at 1.125 GHz (`core_clk`) with
on-block 2:1 and 4:1 divided clocks for the MAC and beamformer ports, holds 22 SRAM macros, and is implemented in
ASAP7 with an own Yosys and OpenROAD flow.

![Routed layout](runs/images/routed_r06.png)

The picture shows the routed block of run r06, whose layout run r07 repeated: two macro rows of packet-buffer banks in facing pairs, the
descriptor macros at their west end, the staging macros at their east end, the section tables at the northwest
corner and the PLL keep-out at the southwest corner. M4 wiring is drawn in blue and M5 in orange.

## Status

The design is not signed off. The RTL was frozen at commit 1f1b5f0; one change with its reason has followed
(commit cda2522, specification section 11.1). Run r07 took commit a556463 from a clean checkout through one
uninterrupted `make signoff`: RTL to GDS and views, the whole sign-off command and the project's checks. The
sign-off command ended in SIGNOFF OPEN: 26 checks passed and slack and electrical are open, both on rows of
`signoff/pending`; the project's clock-tree check fails its targets. The run is recorded in
`runs/r07_uninterrupted_signoff.rst`, and it repeated run r06's figures exactly.

The commits after r07 (cda2522 to d0088d9) address its causes: a select copy for each slice of the staging
buffer's write entry, hold repair in rounds with delay cells at the SRAM inputs first and the slow corner loaded,
`scan_en` left free in the flow's shift sessions, buffers on the `scan_in` ports, and the forwarded clocks as clocks
in shift. At placement they took setup at SS from -246.3 ps to -4.6 ps (estimated) with hold met in both modes,
and global routing has no overflow; they have not yet been through detailed routing and sign-off, so the table
below gives r07's figures. The table gives the specification's targets against the figures measured so far, each
with the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Downlink throughput | at least 245 M PRB/s | 281.2 M PRB/s | bench workload, r06, r07 |
| Uplink throughput | at least 245 M PRB/s | 281.2 M PRB/s | bench workload, r06, r07 |
| Uplink latency | at most 26 core cycles | 20 (workload), 22 (every width 6 to 16) | bench workload, ul_widths |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20; the three survivors proved equivalent | signoff mutants, mutant_equivalence |
| Line and branch coverage | 90% | 100% and 100% | signoff coverage, r06, r07 |
| Setup at SS, routed, func | slack not negative | -232.9 ps, 109 endpoints (core_clk); half_clk +184.7, quarter_clk +445.5 | r07 sign-off |
| Hold at FF, routed, func | slack not negative | -20.1 ps, 89 endpoints | r07 sign-off |
| Hold in scan shift, routed | slack not negative | -96.2 ps at SS (194 endpoints), -69.2 ps at FF (791), from scan_in and on registers behind clock gates; output hold -94.0 ps at SS on the forwarded clocks | r07 sign-off |
| Routing, DRC, LVS | clean | 0 overflow, 0 DRC after routing; sign-off DRC and LVS passed; no antenna rules in the kit | r06, r07 |
| Clock pin slew at TT | 60 ps | within the limit on every pin | r06, r07 sign-off clocks |
| Clock insertion | 350 ps core, 420 ps divided | core 430.7, half 407.1, quarter 365.5 ps at SS; within limits at FF | r06, r07 |
| Clock skew | 80 ps | core 88.9, half 65.1, quarter 20.9 ps at SS; 62.3, 48.8, 19.5 at FF | r06, r07 |
| Inter-tree skew at crossings | 40 ps | 52.5 ps at SS, 61.7 ps at FF (south band); north and west within 40 at FF | r06, r07 |
| Forwarded clock alignment | 30 ps | 28.1 ps worst at SS, 18.0 at FF | r06, r07 |
| Synthesized cells | about 50,000 planned, 100,000 ceiling | 74,016 at three lanes (74,109 since commit cda2522) | r06, r07 (r01 for the lane count) |
| SLVT share | at most 25% of cells | 2,910 of 90,368 cells (3.22%), routed | r06, r07 |
| Utilization at the start | 48%, outline 1.4:1 | 48.0% at freeze, die 284.904 x 203.310 um kept since (47.8% in r06 and r07) | r05, r06, r07 |
| Static IR drop | 2% per rail | passed, 136.2 mW (sign-off ir, workload activity) | r06, r07 |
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
| `make views` | hand-off views in `build/flow/views`: abstract LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | the whole flow, `signoff run signoff/fhc.toml --record`, then every project check below; fails if any fails |
| `make check_final`, `scan_shift`, `reset_xcheck`, `clock_targets`, `clock_targets_fault`, `forwarded_clocks` | the project's own checks of what the sign-off command does not measure |
| `make mutant_equivalence` | formal proofs that the three surviving mutants are equivalent at the ports, each beside a planted mutant that must fail |
| `make drop` | static IR drop of the placed database with estimated power |
| `make model` | the Murphi reorder models and the reference model's self-test (outside CI; needs `rumur`) |
| `make cases` | writes the reference model's vectors to `tests/cases` |

A whole `make signoff` takes about three hours on 8 threads without the ECO stage (run r07: 3 h 9 min, of which 25
minutes to global route, 76 of detailed routing, 13 of finishing and GDS, 6 of views, 47 of sign-off and 21 of the
project's checks), and needs about 40 GB of memory in detailed routing.

## Documents

- `doc/specification.rst`: the implementation, with sizing, clocks, floorplan, power and timing budgets.
- `doc/interface.rst`: ports, frame formats, registers and the outcome of every transfer.
- `doc/design_review.rst`: the findings against the plan and the test or run that covers each.
- `runs/`: the run table and a record of each run that decided something.

## Open items

Run r07 ended in SIGNOFF OPEN. Every item that is not met stands in `signoff/pending` with its figure: setup at SS
after routing (the staging buffer's read select and hold buffers at its SRAM inputs), hold at FF and in scan shift
(from the scan inputs and on registers behind clock gates), shift output hold on the forwarded clocks, slew on 33
pins and the unbuffered scan inputs, the clock-tree insertion and core skew targets and the south band's inter-tree
skew, the ECO stage, whose route stopped with DRT-1231 on an untouched pin in r06 and is switched off, and Liberty
views without interface arcs. The lane count and the divided scan chains' lengths depart from the plan for the
reasons given there. The commits after r07 address the slack and electrical rows; whether they close them is for
the next whole run.

Three drawn mutants survive the bench (a frame-open record in the transmit port, a keep copy in the receive port
and a buffer channel enable). `make mutant_equivalence` proves each equivalent at its unit's outputs: the first
two with the real clock and reset unit as driver (the receive port's proof on one data bit, by symmetry of the
vector registers), the third under the rule that no line is read after a reset before it is written, which the
RTL gives but which is not proved at the block's level.

The project's clock check rejects its planted case (a delayed quarter_clk leaf cluster) on the final database
since run r07, whose `make signoff` ran it.

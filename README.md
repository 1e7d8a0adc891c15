# Igualada-FHC

Igualada-FHC is the O-RAN fronthaul compression engine of a radio-unit chip. On the downlink it parses eCPRI
U-plane packets from the 100GbE MAC, reorders them, unpacks block floating point or modulation-compressed
mantissas and delivers one 16-bit IQ PRB a beat to the beamformer. On the uplink it compresses each PRB from the
beamformer with block floating point and sends eCPRI packets to the MAC. It runs at 1.125 GHz (`core_clk`) with
on-block 2:1 and 4:1 divided clocks for the MAC and beamformer ports, holds 22 SRAM macros, and is implemented in
ASAP7 with an own Yosys and OpenROAD flow.

![Routed layout](runs/images/routed.png)

The picture shows the routed block: two macro rows of packet-buffer banks in facing pairs, the descriptor macros
at their west end, the staging macros at their east end, the section tables at the northwest corner and the PLL
keep-out at the southwest corner. M4 wiring is drawn in blue and M5 in orange.

## Status

The design is not signed off. The RTL is frozen at commit 1f1b5f0, and the first full pass (run r05) has taken it
to GDS and through the whole sign-off command. Its verdict and every open item are recorded in
`runs/r05_first_full_pass.rst` and `signoff/pending`. The table below gives the specification's targets against
the figures measured so far, each with the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Downlink throughput | at least 245 M PRB/s | 281.2 M PRB/s | bench workload |
| Uplink throughput | at least 245 M PRB/s | 281.2 M PRB/s | bench workload |
| Uplink latency | at most 26 core cycles | 20 (workload), 22 (every width 6 to 16) | bench workload, ul_widths |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | signoff mutants |
| Line and branch coverage | 90% | 100% and 100% | signoff coverage, r05 |
| Setup at SS, routed, func | slack not negative | -118.9 ps, 187 endpoints (core_clk); half_clk +189.6, quarter_clk +350.2 | r05 sign-off |
| Hold at FF, routed, func | slack not negative | -34.8 ps, 86 endpoints | r05 sign-off |
| Hold in scan shift, routed | slack not negative | -112.4 ps at SS, 810 endpoints at FF | r05 sign-off |
| Routing, DRC, LVS | clean | 0 overflow, 0 DRC after routing; sign-off DRC and LVS passed; no antenna rules in the kit | r05 |
| Clock insertion | 350 ps core, 420 ps divided | core 489.7, half 430.4, quarter 329.6 ps at SS; within limits at FF | r05 |
| Clock skew | 80 ps | core 225.0, half 150.7, quarter 94.5 ps at SS; 120.7, 114.4, 59.3 at FF | r05 |
| Inter-tree skew at crossings | 40 ps | 177.6 ps at SS, 101.3 ps at FF | r05 |
| Forwarded clock alignment | 30 ps | 22.2 ps worst at SS, 19.5 at FF | r05 |
| Synthesized cells | about 50,000 planned, 100,000 ceiling | 76,082 at three lanes | r05 (r01 for the lane count) |
| SLVT share | at most 25% of cells | 2,526 of 89,701 cells (2.82%), routed | r05 |
| Utilization at the start | 48%, outline 1.4:1 | 48.0%, die 284.904 x 203.310 um | r05 |
| Static IR drop | 2% per rail | 1.02% VDD, 1.18% VSS at 135.3 mW (sign-off ir, workload activity) | r05 |
| Divider phase after every reset release | both divided clocks rise together, no short period | holds in every bench run and in the four-state reset simulation | bench reset runs, r05 |

The lane count departs from the plan's rule of the count nearest 50,000, which would pick two lanes: at two lanes
the uplink latency exceeds 26 core cycles below W = 12 (run r01). The scan chains keep to their clock trees, so
the two divided-tree chains are shorter than the core chains. These and every other open item stand in
`signoff/pending`.

## Tools

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 and the machine's `signoff` command, which is the
project's sign-off. Only a run of `signoff` that ends in SIGNOFF PASS is signed off. `make model` also needs the
Debian package `rumur`.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/fhc.toml --only lock,design,bench,coverage,mutants`, the flow through global placement
and scan stitching, `signoff run --early` on the stitched database and the project's floorplan and scan target check,
which must also reject a database with planted faults. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `scan_chains`, `place` | one flow stage each, from its checkpoint in `build/flow` |
| `make clock_tree`, `hold`, `global_route`, `route`, `eco`, `final`, `gds` | the later stages, to `build/flow/final.gds` |
| `make views` | hand-off views in `build/flow/views`: abstract LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | the whole flow, `signoff run signoff/fhc.toml --record`, then every project check below; fails if any fails |
| `make check_final`, `scan_shift`, `reset_xcheck`, `clock_targets`, `clock_targets_fault`, `forwarded_clocks` | the project's own checks of what the sign-off command does not measure |
| `make drop` | static IR drop of the placed database with estimated power |
| `make model` | the Murphi reorder models and the reference model's self-test (outside CI; needs `rumur`) |
| `make cases` | writes the reference model's vectors to `tests/cases` |

A whole `make signoff` takes about two and a half hours on 8 threads, most of it in detailed routing, and needs
about 41 GB of memory there.

## Documents

- `doc/specification.rst`: the implementation, with sizing, clocks, floorplan, power and timing budgets.
- `doc/interface.rst`: ports, frame formats, registers and the outcome of every transfer.
- `doc/design_review.rst`: the findings against the plan and the test or run that covers each.
- `runs/`: the run table and a record of each run that decided something.

## Open items

The first full pass (run r05) ended in SIGNOFF FAIL. Every item that is not met stands in `signoff/pending` with
its figure: setup and hold after routing, clock pin slew and the scan-enable tree's slew, the RTL comparison that
lost some register names in synthesis, the clock-tree targets and the inter-tree skew at the crossings, the ECO
stage, which cannot yet restore the routed nets for its incremental route, and Liberty views without interface
arcs. The lane count and the divided scan chains' lengths depart from the plan for the reasons given there.

Three drawn mutants survive the bench (a frame-open record in the transmit port, a keep copy in the receive port
and a buffer channel enable); a cycle-by-cycle comparison of every output over all twelve runs found no difference
for any of them, and they are within the specification's allowance.

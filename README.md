# Igualada-FHC

Igualada-FHC is the O-RAN fronthaul compression engine of a radio-unit chip. On the downlink it parses eCPRI
U-plane packets from the 100GbE MAC, reorders them, unpacks block floating point or modulation-compressed
mantissas and delivers one 16-bit IQ PRB a beat to the beamformer. On the uplink it compresses each PRB from the
beamformer with block floating point and sends eCPRI packets to the MAC. It runs at 1.125 GHz (`core_clk`) with
on-block 2:1 and 4:1 divided clocks for the MAC and beamformer ports, holds 22 SRAM macros, and is implemented in
ASAP7 with an own Yosys and OpenROAD flow.

![Placed layout](runs/images/placed.png)

The layout shows the two macro rows of packet-buffer banks in facing pairs, the descriptor macros at their west
end, the staging macros at their east end, the section tables at the northwest corner and the PLL keep-out at the
southwest corner.

## Status

The design is not signed off. It has been synthesized and placed at full size; the clock trees, scan stitching,
routing, GDS and a whole sign-off run are the next work. The table below gives the specification's targets against
the figures measured so far, each with the run that gave it. Bench figures come from `signoff run --only
lock,design,bench` at commit d09fb8a; layout figures from the runs in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Downlink throughput | at least 245 M PRB/s | 281.2 M PRB/s | bench workload |
| Uplink throughput | at least 245 M PRB/s | 281.2 M PRB/s | bench workload |
| Uplink latency | at most 26 core cycles | 20 (workload), 22 (every width 6 to 16) | bench workload, ul_widths |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | signoff mutants |
| Line and branch coverage | 90% | passed (3 of 3 items) | signoff coverage, on the RTL before commit e6579df |
| Setup at SS, placed, ideal clocks | slack not negative | core_clk +22.6 ps, half_clk +402.2, quarter_clk +537.2 | r03 |
| Synthesized cells | about 50,000 planned, 100,000 ceiling | 74,498 at three lanes | r03 (r01 for the lane count) |
| SLVT share | at most 25% of cells | 8 cells, 0.01% | r03 |
| Utilization at the start | 48%, outline 1.4:1 | 48.0%, die 284.0 x 203.0 um | r03 |
| Static IR drop | 2% per rail | 1.23% VDD, 1.57% VSS with estimated power (estimate) | r03 |
| Clock insertion, skew, inter-tree skew | 350/420 ps, 80 ps, 40 ps | not measured, no tree yet | |
| Divider phase after every reset release | both divided clocks rise together, no short period | holds in every bench run | bench reset_core, reset_half, reset_quarter |

The lane count departs from the plan's rule of the count nearest 50,000, which would pick two lanes: at two lanes
the uplink latency exceeds 26 core cycles below W = 12 (run r01). This and every other open item stand in
`signoff/pending`.

## Tools

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 and the machine's `signoff` command, which is the
project's sign-off. Only a run of `signoff` that ends in SIGNOFF PASS is signed off. `make model` also needs the
Debian package `rumur`.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/fhc.toml --only lock,design,bench`, the flow through global placement, `signoff run
--early` on the placed database and the project's floorplan and scan target check. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `place` | one flow stage each, from its checkpoint in `build/flow` |
| `make drop` | static IR drop of the placed database with estimated power |
| `make model` | the Murphi reorder models and the reference model's self-test (outside CI; needs `rumur`) |
| `make cases` | writes the reference model's vectors to `tests/cases` |

## Documents

- `doc/specification.rst`: the implementation, with sizing, clocks, floorplan, power and timing budgets.
- `doc/interface.rst`: ports, frame formats, registers and the outcome of every transfer.
- `doc/design_review.rst`: the findings against the plan and the test or run that covers each.
- `runs/`: the run table and a record of each run that decided something.

## Open items

Items that are not met stand in `signoff/pending` with their figures. Three drawn mutants survive the bench
(a frame-open record in the transmit port, a keep copy in the receive port and a buffer channel enable); a
cycle-by-cycle comparison of every output over all twelve runs found no difference for any of them, and they are
within the specification's allowance.

.. =============================================================================
.. r01_first_synthesis.rst  First synthesis and the lane count
.. =============================================================================

===================================
r01 First synthesis and lane count
===================================

1 Run
=====

The RTL of commit 133b52b was synthesized with the project's flow (`make synth LANES=n`, Yosys with `read_slang`,
LVT and RVT at SS, clock gates on enables of four bits or more) at each lane count that the plan allows. The flow
scripts were those committed with r02. The counts are those of `1_synth.rpt`, every mapped cell included.

The counts and areas are listed below.

======= ============ ==================== =============================== ===================
LANES   Cells        Standard cells (um2) Throughput each way (M PRB/s)   Uplink latency
======= ============ ==================== =============================== ===================
2       69,742       11,117               187.5                           26 from W = 12 only
3       74,550       11,801               281.25                          22 at every W 6-16
4       78,741       12,369               281.25 down, 375 up             22 at every W 6-16
======= ============ ==================== =============================== ===================

The latency column is the uplink unit bench's worst case over every header alignment (tests/unit/ul), with
`fh_tx_ready` held high.

2 Diagnosis
===========

A lane changes the count by only about 4,500 cells, because most of the block does not scale with it: the 1,280
crossing register pairs, the packet buffer's channel registers, the reorder state, the register file and the
staging path. Of the 74,550 cells at three lanes, 22,957 are flip-flops, 8,128 are the inverters that the QN-only
ASAP7 flip-flop needs on its output, and 551 are clock gates.

The plan's rule takes the lane count whose synthesis comes nearest 50,000 cells, which is two. At two lanes a PRB
takes six core cycles in the compressor and the packer, and the uplink latency stays within the specification's 26
core cycles only from W = 12 up, which excludes the 9-bit width of the sustained workload and of ordinary traffic.

3 Decision
==========

`LANES` is 3. Two lanes would meet the size rule by 4,800 cells out of about 70,000 and would break the 26-cycle
uplink latency at every width below 12, a requirement of the radio's timing budget. Three lanes keep the full
32-layer throughput and the latency at every width from 6 to 16. The cell count stays about 1.5 times the planned
50,000 and below the specification's ceiling of 100,000. This departs from the plan's nearest-count rule, and the
departure is listed in the open items.

.. =============================================================================
.. r03_placement.rst      Placement after the uplink timing fix
.. =============================================================================

==============================================
r03 Placement after the uplink timing fix
==============================================

1 Run
=====

The RTL and flow of commit e6579df were taken through placement and the drop analysis (`make place picture drop`,
6 threads, timing-driven global placement) from a clean export of the commit. The drop was analysed again with the
drop script of commit 171661e on the same placed database. Timing was read at SS with parasitics
estimated from placement, 5% derates, the specification's uncertainty and ideal clocks, before any timing repair.

2 Result
========

Setup is met on every clock, as the tool's report shows.

::

    clock            WNS (ps)     TNS (ps) violations
    core_clk             22.6          0.0          0
    half_clk            402.2          0.0          0
    quarter_clk         537.2          0.0          0

The figures of the run and of r02 are compared below.

============================== ============== ==============
Figure                         r02            r03
============================== ============== ==============
synthesized cells              106,666        74,498
scan flip-flops                23,721         23,244
core_clk WNS (ps)              -63.7          +22.6
core_clk failing endpoints     2,343          0
die (um)                       299.2 x 213.6  284.0 x 203.0
core (um)                      294.9 x 209.3  279.7 x 198.7
utilization, start / placed    48% / 52%      48% / 52%
============================== ============== ==============

The cell count fell between the runs because synthesis now puts clock gates on single-bit enables as well as on
words (551 gates), which removes the enable multiplexers, and because the reorder unit was reduced.

3 Drop
======

The static drop with estimated power at the typical corner, each SRAM at 1.5 mW and the bump model of the
specification, section 8, was first run with the drop script of commit e6579df.

::

    rail   supply (V)  drop (mV)   drop (%)  limit 2.0%
    VDD         0.700      37.20       5.31  OVER
    VSS         0.000      39.30       5.61  OVER

The hot spots sat where flip-flops are densest, and the power report showed why: the power engine had given every
input port an infinite switching rate and had not followed the clocks through the root muxes, so register clock pins
took propagated data rates. Commit 171661e states input rates as densities and sets every register clock pin, clock
gate output and root mux to its clock's rate, with the clock gates held open as in the sustained workload. The same
placed database then gives the figures below, at 48.5 mW (72% internal, 22% switching, 6% leakage).

::

    rail   supply (V)  drop (mV)   drop (%)  limit 2.0%
    VDD         0.700       8.58       1.23  within
    VSS         0.000      11.00       1.57  within

Both rails are within 2% with the grid as drawn. The figure rests on estimated activity and on typical-only SRAM
views, so it is an estimate. The sign-off ir check at the workload's simulated power decides.

4 Not run
=========

Clock trees, routing, hold, the forwarded-clock alignment and the scan chains are not part of this run.

.. =============================================================================
.. r04_power_grid.rst     Power grid sized from the drop budget
.. =============================================================================

=========================================
r04 Power grid sized from the drop budget
=========================================

1 Run
=====

The RTL of commit e6579df was taken through placement and the drop analysis (`make place drop`, 8 threads) with
the grid of the specification, section 8, as it now stands. Timing was read at SS with parasitics estimated from
placement and ideal clocks, as in r03.

2 Cause
=======

Run r03 dropped 8.6 mV on VDD and 11.0 mV on VSS of the 14 mV budget, but the drop of each part of the path had
not been compared with its share. The straps had been drawn at one pitch of 5.4 um on M5 and M6 without a
derivation. Worked from the rail resistance and the densest current, the M1 and M2 rails between M5 straps 5.4 um
apart take 7.5 mV under the densest clock-gate cluster, over their 6 mV share, while the 0.288 um M6 straps were
wider than their share needs.

3 Fix
=====

The M5 pitch went from 5.4 to 3.36 um and the M6 width from 0.288 to 0.16 um, as the specification derives. The
drop script no longer sets a rate on the root muxes, whose density the power engine ignored.

4 Result
========

The drop report of the run follows, at 72.5 mW with each SRAM at 1.5 mW.

::

    rail   supply (V)  drop (mV)   drop (%)  limit 2.0%
    VDD         0.700       6.00       0.86  within
    VSS         0.000       9.03       1.29  within

============================== ============== ==============
Figure                         r03            r04
============================== ============== ==============
M5 strap pitch (um)            5.4            3.36
M6 strap width (um)            0.288          0.16
VDD drop (mV)                  8.6            6.0
VSS drop (mV)                  11.0           9.0
core_clk WNS (ps)              +22.6          +22.6
============================== ============== ==============

The M5 straps now take 12.8% of the layer's tracks and the M6 straps 10.8%. Placed timing did not change. The
figures are estimates: activity is estimated, the clock gates drive their nets without a tree and the SRAM views
are typical-only. The drop of each part of the path was not measured by a committed script.

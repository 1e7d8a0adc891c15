.. =============================================================================
.. r02_first_placement.rst  First placement of the full block
.. =============================================================================

===========================
r02 First placement
===========================

1 Run
=====

The full block at three lanes was taken through synthesis, floorplan, power grid, scan flop swap, timing-driven
global placement, electrical repair and detailed placement (`make place`, 4 threads), with the RTL of commit
22f579f and the reorder unit as it was being reworked for commit 133b52b. Timing was read at SS with parasitics
estimated from placement, 5% derates, the specification's uncertainty and ideal clocks, before any timing repair.

2 Result
========

The tool reported setup only on core_clk failing.

::

    clock            WNS (ps)     TNS (ps) violations
    core_clk            -63.7     -41874.4       2343
    half_clk            338.1          0.0          0
    quarter_clk         519.4          0.0          0

All 2,343 failing endpoints came from two start points, both in the uplink, as the table below shows.

================================ ================================== ========== =========
Start point                      End points                         Endpoints  Worst (ps)
================================ ================================== ========== =========
half_reset (half_clk register)   ul_staging spill queue             1,908      -63.7
ant_ul_port capture_layer        control_regs sequence IDs          414        -61.0
ant_ul_port capture_layer        compressor exponent width          6          -48.2
ant_ul_port capture_layer        packer layout fields               15         -19.1
================================ ================================== ========== =========

3 Diagnosis
===========

The first path runs through 17 cells: the half_clk reset enters the core logic of the transmit port and the packer
without a core register, and its decision then fans out through two buffers to the 2,104 flip-flops of the
staging spill queue. The other three start at the uplink capture register and go through the 32-way layout lookup
in the register file before a register.

4 Fix
=====

The uplink was changed so that the half_clk reset is taken into the core through a core register and the staging
write selects are registered ahead of the wide load, and the layout lookup is indexed one cycle earlier and
registered. The next placement (r03) gives the figures after the fix.

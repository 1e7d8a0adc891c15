.. =============================================================================
.. README.rst             Table of implementation runs
.. =============================================================================

=================
Igualada-FHC runs
=================

1 Run table
===========

Each run that decided something has a record in this folder. Slack figures are setup at SS (0.63 V, 100 C) with
5% derates and the specification's uncertainty. Before the clock tree is built they use ideal clocks and
parasitics estimated from placement. A dash marks a figure that the run did not reach.

===== ========== ================ ========== =========== ========== ========= ========= ============ =========================
Run   RTL        Stage reached    WNS (ps)   TNS (ns)    Hold (ps)  Overflow  DRC       Area (um2)   Record
===== ========== ================ ========== =========== ========== ========= ========= ============ =========================
r01   133b52b    synthesis        -          -           -          -         -         26,332       r01_first_synthesis.rst
r02   22f579f    placement        -63.7      -41.9       -          -         -         31,578       r02_first_placement.rst
r03   e6579df    placement, drop  +22.6      0.0         -          -         -         29,070       r03_placement.rst
r04   e6579df    placement, drop  +22.6      0.0         -          -         -         29,070       r04_power_grid.rst
===== ========== ================ ========== =========== ========== ========= ========= ============ =========================

Area is that of the synthesized netlist with its macros for r01, and of the placed design for r02 and r03. Run r02
read the reorder unit with the working changes that became commit 133b52b, as its record says. Hold, overflow and
DRC wait for the clock trees and routing.

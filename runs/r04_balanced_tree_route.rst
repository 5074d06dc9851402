==================================================
r04 Balanced clock tree, global and detailed route
==================================================

.. ---------------------------------------------------------------------------
.. r04_balanced_tree_route.rst
.. Clock group balancing, SRAM clock taps and the first routed block
.. ---------------------------------------------------------------------------

1 Run
=====

The placed and stitched database of r03's scripts was taken through the clock
tree with the new balancing and SRAM clock hook of ``post_cts.tcl``, global
routing with repair, detailed routing, fill and GDS. Synthesis, floorplan and
placement were those of r02 and r03 (stages kept by their input hashes). The
stages from the clock tree on ran on ten threads, commit a125abf.

2 Clock tree
============

2.1 Cause
---------

The first tree of this session, with the SRAM clock pins joined to the
nearest free flop leaf as corrected after r03, ended hold repair at -55 ps on
trial queue 1's ``wd_in`` after 10,900 iterations. The report of the tree
showed why, per SRAM and over the flops (``flow/scripts/clock_skew.tcl``,
placement parasitics).

==============================  ===================  ===================
Clock pins                      SS late arrival      FF early arrival
==============================  ===================  ===================
clk flops (12,886)              372.0 to 463.3 ps    202.7 to 248.6 ps
Trial queue 1 SRAM              525.6 ps             315.8 ps
Return buffer 0 SRAM            579.0 ps             353.3 ps
==============================  ===================  ===================

The SRAM pins, 50 to 70 um from the nearest flop leaf, arrived up to 100 ps
after the flops that write them, against a 50 ps hold time, and their wire
slowed the leaf's own flops. The flop spread itself (91 ps at SS) came from
the 150 clock gates. Each gate's flops agreed within a few ps, but the gates'
subtrees were balanced only as a whole, with group arrivals from 372 to
463 ps.

2.2 Fix
-------

``post_cts.tcl`` now gives each SRAM a buffer beside its clock pin, fed by a
tap buffer on a trunk net (no flop and no clock gate on the way to the
port), and lifts each gate subtree and free leaf by delay buffers toward the
latest group. After balancing, each SRAM's tap moves to the trunk net whose
arrival splits the macro's input setup and hold slack evenly.

.. code-block:: text

   [INFO FLW-0951] clk before balancing: 421 groups, 12886 flops, SS arrival 372.6 to 463.9 ps, spread 91.3 ps
   [INFO FLW-0951] clk after round 1 (514 groups delayed, up to 25.0 ps a buffer): ... spread 35.6 ps
   [INFO FLW-0951] clk after round 2 (158 groups delayed, up to 25.5 ps a buffer): ... spread 40.4 ps
   [INFO FLW-0952] Clock delay buffers inserted: 964

==============================  ===================  ===================
After the tree and repair       SS late arrival      FF early arrival
==============================  ===================  ===================
clk flops (12,886)              438.7 to 479.3 ps    233.1 to 257.2 ps
clk flop spread                 40.5 ps              24.1 ps
ring_clk flops (405)            191.7 to 202.0 ps    94.2 to 100.0 ps
SRAM clock pins                 394.4 to 458.9 ps    209.2 to 248.5 ps
==============================  ===================  ===================

Hold then closed with the 10 ps margin and setup at +0.5 ps, with 12,504 hold
buffers inserted over the repair passes (most on scan-in paths) and 87,313
instances in all.

The second balancing round rounded to the nearest buffer and overshot: 158
groups took a buffer for less than a buffer's delay, which widened the spread
from 35.6 to 40.4 ps. The 30 ps target is missed by 10.5 ps at SS. A trial
with the first round's rule in every round stopped at 35.6 ps, and the
remaining spread comes from the buffer step (about 25 ps at SS), which no
whole number of buffers can split.

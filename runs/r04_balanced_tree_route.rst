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

3 Global route
==============

Global routing found no overflow after 11 of the 30 extra iterations (r03
needed all 30), in 8 minutes against 22. Its last congested cells lay at
x = 176 to 188 um, in front of trial queue 0 and west of trial queue 2, where
the lane stages meet the queue's read data. The layout picture below was
read before detailed routing.

.. image:: pictures/r04_grt.png
   :width: 640

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              681895        272077           39.90%             0 /  0 /  0
   M3              973394        433876           44.57%             0 /  0 /  0
   M4              744416        326130           43.81%             0 /  0 /  0
   M5              810037        234681           28.97%             0 /  0 /  0
   M6              618161        217116           35.12%             0 /  0 /  0
   M7              620644         52054            8.39%             0 /  0 /  0
   Total          4448547       1535934           34.53%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1033724 um

With global-route parasitics, setup was -81.6 ps on the output stage's head
registers before repair and +0.10 ps after (154 cells resized, 4 buffers).
Hold repair left one scan-in endpoint at -0.035 ps
(``u_input.gen_entry[4].gen_slice[7].slice[6]``, RSZ-0064). The stage took
2,444 s on ten threads, 632 s of it in pin access.

4 Detailed route
================

Detailed routing stopped in its first pass, 17 minutes in (10 of them in pin
access), on five route boxes at SRAM pin edges, four at trial queue 0 and
one at the 64x28.

.. code-block:: text

   Failed to find a path between pin u_trial_queue.gen_macro\[0\].u_sram.u_macro/rd_out[60] and source aps:
   ( 615 470 5 ) (Idx) / ( 187530 88784 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net u_trial_queue.gen_macro\[0\].u_sram.rdata\[60\]
   in worker of routeBox ( 183540 87780 ) ( 187530 91770 ).
   Error: detail_route.tcl, 54 DRT-0255

The macro's west edge has a signal pin on every M4 track (``rd_out[59]`` to
``[61]`` at y = 88.740, 88.788 and 88.836 um, each 36 x 24 nm at
x = 186.084 um). The router's target for the failing net lay on M6 at
x = 187.53 um, over the macro, where the global-route guide climbed out of the
pin's gcell. Climbing there needs an M5 track at the pin edge, which the whole
column of pins shares, beside the macro grid's M5 straps at x = 187.37 and
187.57 um. The channel itself was not full (13% cell area, 4% within 4 um of
the pins, no cell overlapping a macro). GRT's own capacity model counts the
M5 and M6 tracks over the macro, so it saw no congestion there.

5 Second and third global route
===============================

The second global route gave M5 and M6 no capacity over a 3 um strip along
each macro's pin edge (``pre_grt.tcl``), so that guides would leave the pins
west on M4 and turn in the channel. It was stopped after 24 of the 30 extra
iterations with 393 congested gcells left, nearly all in the strip.

.. code-block:: text

   gcells   capacity   x (um)       (congestion report after 20 extra iterations)
   81       0          186.3        overflow 2 to 4 in each gcell row
   81       0          186.9
   81       0          187.5
   80       0          188.1

Each 0.57 um gcell row of the pin column holds twelve pins, one on each M4
track, while the platform's 25% derate leaves nine M4 tracks, so three pins
of each row had no exit left. The third global route keeps the strip and
gives M4 its full capacity (``set_global_routing_layer_adjustment M4 0.0``
in the same hook). M4 was 44% used after the first route, so the lost margin
elsewhere is small.

The third route brought the overflow from 570 gcells after 5 extra
iterations to 337, 283, 93 and 58 after 25, and ended the 30 with a single
overflowing gcell on M6, so the stage stopped.

.. code-block:: text

   M4              998348        427231           42.79%             0 /  0 /  0
   M6              607447        151457           24.93%             1 /  0 /  1
   Total          4685843       1585920           33.84%             1 /  0 /  1
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow was still falling, so the fourth route allows 60 extra
iterations (``GLOBAL_ROUTE_ARGS``) with the same strips. It followed the
same course and reached no overflow after about 35, in 1,826 s.

.. code-block:: text

   M4              998348        417071           41.78%             0 /  0 /  0
   M6              607447        154217           25.39%             0 /  0 /  0
   Total          4685843       1577872           33.67%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1064871 um

The wire is 3% longer than in the first route (1,033,724 um), as the SRAM
nets now turn in the channels. Setup was -168.7 ps before repair (the output
stage's head registers) and -12.0 ps after, on one endpoint
(``u_return_buffer.gen_stage_slice[7].head[33]``, RSZ-0062). Hold repair took
2,314 s and ended at +3.0 ps, inside the 10 ps margin, on trial queue 1's
``wd_in``. Detailed routing then started.

6 Not checked
=============

No detailed route has finished, so there is no GDS, no extracted timing and
no run of the layout, timing, deck, power or IR checks. The scan shift
simulation, the slice measure and the SLVT share have not been run on a
final database. The flop spread of 40.5 ps misses the 30 ps target, and the
next attempt is to keep the first round's rounding rule in every round, which
gave 35.6 ps in a trial on the same tree.

============================================
r07: hold repair with delay cells, chunked route
============================================

.. ---------------------------------------------------------------------------
.. r07_hold_cells.rst
.. The clock-tree and global-route stages again, with the HB delay cells
.. freed for hold repair, and the detailed route in chunks
.. ---------------------------------------------------------------------------

1 Why
=====

r06's detailed route took 1 h 11 min for its first pass and 1 h 46 min for
its second, and its third had removed few of the 16,234 violations left
after 42 minutes. It was stopped there: a session's end would have stopped
it anyway with nothing written, as it had stopped the first try. r06's
global-route database holds 13,435 hold buffers, 15% of its 88,382
instances, and 4,211 of them sit in the 84% to 86% full bins under the south
ports (runs/r06_route_probes.rst, section 6). Each is a BUFx2 of 11.5 ps at
FF, since the platform's don't-use list bars the kit's HB delay cells with
every ``*xp*`` cell.

r07 runs the clock-tree and global-route stages again from r06's stitched
placement (``make flow-grt`` at c7045c8), with one change: post_cts.tcl
repairs setup first and then hold, with HB1xp67 to HB4xp67 freed for the
hold repair only. The tree and its balance are r06's, step for step.

2 Clock tree
============

==========================  ================  ================
After the tree and repair   r06               r07
==========================  ================  ================
Setup at SS                 +0.17 ps          +0.17 ps
Hold                        +5.3 ps (RSZ-0064) +10.0 ps
Hold buffers                12,887 BUFx2      7,916 HB4xp67
Instances                   87,804            82,833
Stage time                  661 s             650 s
==========================  ================  ================

Hold repair now meets its 10 ps margin everywhere, with 4,971 cells fewer.

3 Global route
==============

==========================  ================  ================
After global route          r06               r07
==========================  ================  ================
Extra iterations to 0       about 15          about 11
Usage                       32.59%            31.64%
Wire                        1,025,502 um      994,048 um
Setup after repair          +0.81 ps          +0.70 ps
Hold after repair           +7.9 ps           +7.6 ps (RSZ-0064)
Hold buffers                13,435            8,054 (138 BUFx2 added here)
Instances                   88,382            83,002
Stage time                  1,531 s           1,329 s
==========================  ================  ================

The global-route stage repairs with the platform's don't-use list, so its
138 hold buffers are BUFx2, and it stopped 2.4 ps short of the margin on a
scan-in pin (``u_input.gen_syndrome_slice[5].slice[24]/SI``), not short of
hold.

.. image:: pictures/r07_grt.png
   :width: 640

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              682171        257435           37.74%             0 /  0 /  0
   M3              973385        433620           44.55%             0 /  0 /  0
   M4              998754        397925           39.84%             0 /  0 /  0
   M5              806571        203635           25.25%             0 /  0 /  0
   M6              611853        157799           25.79%             0 /  0 /  0
   M7              613972         32545            5.30%             0 /  0 /  0
   Total          4686706       1482959           31.64%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 994048 um

The bins under the south ports hold 1,866 hold cells instead of 4,211, but
each HB4xp67 is 1.4 times a BUFx2's area, so those bins are still 80% to
85% full. What the router gains is fewer cells and pins to reach there.

4 Detailed route in chunks
==========================

The route stage now runs the router in chunks that each write a database
(``flow/scripts/route_chunks.sh``): iterations 0 and 1 first, then chunks of
iterations 0 to 20 on the wires already there, up to six chunks, then antenna
repair as the flow's own step does. A route stage with the same input hash
goes on from its last chunk. On the platform's gcd example a later chunk
of iterations 0 and 1 left the violations where they were, one of 0 to 7
cleared them, and a second call resumed from the saved chunk. How long a
later chunk takes on this block is not known yet.

r07's first chunk started from its global-route database (``make
flow-route`` at 394176a) and was in its second pass when this record was
committed; the landing stops it before the chunk writes its database. Its
first pass took 1 h 00 min on ten threads (r06: 1 h 04 min to 1 h 11 min),
left 42,689 violations (r06: 50,012) and 860,816 um of wire (r06: 893,780),
at a peak of 28.3 GB. Most violations are on M2 and M3:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0      0    743      0    653      0
   EOL                  0      0   1969      0    715      0    649      0     92
   Metal Spacing      123      0   1138      0   2173      0   1729      0    327
   Recheck             37      0   4211      0   2628      0    975      0    305
   Short                0      2   4200    221   1308     38   2160     80    253
   eolKeepOut           0      0   9537      0   2440      0   3128      0    474

The second pass had 33,191 violations at 40% of its work after 34 minutes.

Later chunks (5c4ef31, f72e0bd). A later chunk that started the router's
schedule again at iteration 0 would rip up and reroute every net. A later
chunk now runs single router steps instead (``detailed_route
-single_step_dr``, ``drt::step_dr``, ``drt::step_end``): a check step in the
router's incremental mode, which keeps the wires and finds their violations,
then steps that rip up only nets at a violation, with costs that double
every seven steps; ``route_chunk.tcl`` gives the settings. The first chunk
now runs iteration 0 only, and the route runs on twelve threads. On gcd:
63 violations after iteration 0, 49 at the check step, 0 after one step.

r07's route was started again with these settings (5c4ef31). Its first
chunk, iteration 0 on twelve threads, took 39 min 57 s and repeated the
ten-thread result exactly: 42,689 violations, 860,816 um, peak 29.4 GB.
The router's report (capped at 10,000 markers of one type, 37,071 listed)
puts most of them in the middle of the die, x 140 to 220 um, and along
y 60 to 80 um, counted in 20 um squares (rows are y in um):

.. code-block:: text

   y\x   0    20   40   60   80  100  120  140  160  180  200  220  240  260
   120    0    0    0    0    0    0  124  238  192    2    1    0    0    0
   100   37    0    0    0   25   57  705  689  677    6   21    1    0    0
    80  174   13  156   84  180  313  820 1281  700  273  131   72    0    0
    60  408  184  331  439  457  555  664 1799 2230 1605 1246   21    0    0
    40    1    7  353  284  454  635  659  630 1456 1353  879   12    0    0
    20    0   23  329  324  558  501  377 1171 1192  967  730  263   21    0
     0    4   12    0   14  208  228  632 1509 1729 1109  798  557  163   18

The second chunk's check step had covered half the die after about 40
minutes and had not passed that point an hour later, when the run was
stopped with the session; that chunk wrote no database. f72e0bd then
counts a chunk's time from the end of its check step. Since the route
scripts changed, the next route starts again from the global route.

5 Not checked
=============

No detailed route, GDS, extracted timing or sign-off run for r07. Its clock
spread was not measured again; the tree and its balance are r06's (26.6 ps
at SS with placement parasitics).

======================================================
r05 Pin bands, SRAM pins on track, finer clock balance
======================================================

.. ---------------------------------------------------------------------------
.. r05_pin_tracks_clock_balance.rst
.. Global routes with pin-band strips, the cause of DRT-0255, the finer
.. clock-group balance, and the full run that carries them (r06)
.. ---------------------------------------------------------------------------

1 Runs
======

Four runs are recorded here, all on ten threads.

==========  ==========================  ==========================================
Run         Database and hooks          Reached
==========  ==========================  ==========================================
r04b        r04 tree, strips over the   global route and repair; its incremental
            whole pin edge (588f11d)    route after repair did not end
r05a        r04 tree, strips over the   global route, and detailed routing until
            pin bands (b9ec9e3)         DRT-0255 in its first pass
r05b        r04 placement, finer clock  clock tree; its global route with the
            balance (7e8a5db)           whole-edge strips failed (GRT-0116)
r06         full run from the           detailed routing, first pass; not
            floorplan (83a9546)         finished at the commit of this record
==========  ==========================  ==========================================

r05a and r05b ran in scratch work folders beside the build folder, so that
they could run while r04b did. They used the project's configuration with
the hook files of the commits named above (r05b's ``post_cts.tcl`` differs
from the committed one in one comment only), on copies of r04's clock-tree
database (r05a) and of its stitched placement (r05b).

2 The incremental route of r04b
===============================

r04b's global route (recorded in r04, section 5) ended hold repair at +3.0 ps
after 2,182 s, with 39 setup buffers, 6 clones and 7 hold buffers added. The
incremental global route that follows the repair then ran for 75 minutes
without ending and was stopped. The same step had run for more than 30
minutes at the end of the session before. A stack sample showed FastRoute's
maze router inside ``endIncremental``, that is, rip-up and reroute rounds on
the changed nets.

r05b's first global route, on the new tree but with the same whole-edge
strips, shows what those rounds meet. It ended its 60 extra iterations with
eight overflowing gcells (GRT-0116), all but one inside the strip of trial
queue 0, with capacity 0 and usage 1:

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:net14046
           comment: capacity:0 usage:1 overflow:1
           bbox = (187.5300, 107.7300) - (188.1000, 108.3000) on Layer -
   violation type: Horizontal congestion
           srcs: net:net11059
           comment: capacity:0 usage:1 overflow:1
           bbox = (186.3900, 101.4600) - (186.9600, 102.0300) on Layer -

``net14046`` is the chip enable shared by trial queues 0 and 1, driven from
x = 223 um; ``net11059`` and ``net10485`` drive trial queue 1's ``wd_in[35]``
and ``[37]`` from buffers at x = 169 to 173 um, west of trial queue 0. Both
must cross trial queue 0. Over a macro only M6 runs east and west within the
routing layers (M2 and M4 are the macro's own, M7 is the top), and the
strips took M6 from the whole 47 um height of the pin edge, so each macro was
a wall. Nets that the repair adds or moves across one have no way but a long
detour, which the router does not take.

3 Pin-band strips (r05a)
========================

The pins of a 64x256 fill three bands of its west edge: read data (12.3 um),
write data (12.3 um) and the address with the controls, and the clock apart,
with gaps of 7.2 um between them. ``pre_grt.tcl`` now takes M5 and M6 only
over each band, padded by 0.6 um, and logs the bands (FLW-0961). Two 6 um
gaps of M6 stay open over every macro.

On r04's clock-tree database global routing reached no overflow after about
20 of the extra iterations (88, 22 and 2 overflowing gcells after 5, 10 and
15; r04b had 570, 337 and 283), with 3.9% less wire than r04b.

.. image:: pictures/r05a_grt.png
   :width: 640

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              681895        259705           38.09%             0 /  0 /  0
   M3              973394        440576           45.26%             0 /  0 /  0
   M4              998348        400871           40.15%             0 /  0 /  0
   M5              806635        220166           27.29%             0 /  0 /  0
   M6              611961        165303           27.01%             0 /  0 /  0
   M7              620644         34084            5.49%             0 /  0 /  0
   Total          4692877       1520705           32.40%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1021473 um

Setup was -68.5 ps before repair (155 endpoints, the output stage's head
registers and trial queue 2's ``wd_in``) and +0.23 ps after. Hold repair
added 1,005 buffers and ended at +10.0 ps, its full margin. The incremental
route after repair took 72 s. The stage took 2,083 s: 524 s of pin access
and 564 s of global routing.

4 DRT-0255 again, and its cause
===============================

r05a's detailed route stopped in its first pass, 19.5 minutes in (22 GB at
the peak), on the same kind of route boxes as r04's:

.. code-block:: text

   Failed to find a path between pin u_trial_queue.gen_macro\[0\].u_sram.u_macro/rd_out[212] and source aps:
   ( 308 401 3 ) (Idx) / ( 183540 96108 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net ... in worker of routeBox ( 183540 95760 ) ( 187530 99750 ).

Four pins of trial queue 0 (``rd_out[39]``, ``[212]``, ``wd_in[40]`` and
``[145]``) and one pin of the 64x28 failed. For three of the trial queue's
pins the guide did not climb: the router's target lay on M4 at the box's west
side, on the pin's own row, 2.5 um from the pin. For ``rd_out[212]`` no
supply wire, blockage or cell shape lies on M4 between the two (read from
the database).

The pins themselves are off the block's M4 tracks. The tracks lie at
y = 0.012 + 0.048 k um. A 64x256's pins are 24 nm tall, one on every 48 nm
of its own grid, centred 0.060 + 0.048 k um above its origin. With the
macros on rows at y = 85.86 um, each pin centre missed a track by 12 nm
(``rd_out[212]`` spans 96.084 to 96.108 um; the tracks nearest are at 96.060
and 96.108 um). At 33.48 and 119.88 um (trial queue 2 and the 64x28) it
missed by 24 nm. A 24 nm M4 wire on either track beside a pin then overlaps
or crowds the next pin, so every access needs an off-track shape, and where
the router's patterns for those met, it found none.

``place_macros.tcl`` now lowers each macro from its row to the first place
where its pins' grid meets the M4 tracks: 36 nm for the row at 85.86 um and
24 nm for the others. The pins then lie on tracks, and a wire on a pin's
track has the full 24 nm spacing to both neighbours.

.. code-block:: text

   [INFO FLW-0915] u_return_buffer.gen_data_macro\[0\].u_sram.u_macro R0 (13.068 85.824) (46.318 132.624)
   [INFO FLW-0915] u_return_buffer.u_status_sram.u_macro        R0 (96.552 119.856) (111.182 125.856)
   [INFO FLW-0915] u_trial_queue.gen_macro\[0\].u_sram.u_macro  R0 (186.084 85.824) (219.334 132.624)
   [INFO FLW-0915] u_trial_queue.gen_macro\[2\].u_sram.u_macro  R0 (231.336 33.456) (264.586 80.256)

For ``rd_out[39]`` the guide had climbed from the pin's gcell to M7 and ran
along the edge, which the strips allowed, since they held only M5 and M6.
``pre_grt.tcl`` now takes M7 over the pin bands too; M7 carried 5.5% of the
routed demand in r05a, and the strips are 3 um wide.

Whether these cure DRT-0255 is known only once r06's detailed route has run.

5 Finer clock balance (r05b)
============================

r04's balance added whole delay buffers (BUFx4 in LVT, about 25 ps at SS), so
groups ended up to half a buffer apart, and the flops spread over 40.5 ps at
SS against the 30 ps target (the first attempt). The second attempt in
``post_cts.tcl`` keeps the whole buffers for coarse rounds, which now bring
each group to within 3 ps of the latest one or past it, and then brings every group into a window 22 ps
deep below the latest one. A group outside it takes the one change that
brings it nearest: one of its buffers swapped to a faster master, one buffer
more, or one less. A delay buffer of r04's balanced tree was measured (three samples) at
5.3 to 5.9 ps faster at SS in SLVT than in LVT as BUFx4, and 12.1 to 12.6 ps
faster as BUFx2 in SLVT. Each round is measured again, and a group that has
changed three times stays as it is.

.. code-block:: text

   [INFO FLW-0951] clk after coarse round 1 (524 groups delayed, 23.6 ps a buffer): ... SS arrival 443.2 to 487.6 ps, spread 44.4 ps
   [INFO FLW-0951] clk after coarse round 2 (48 groups delayed, 25.5 ps a buffer): ... SS arrival 455.9 to 487.6 ps, spread 31.7 ps
   [INFO FLW-0951] clk after fine round 1 (429 groups changed): ... SS arrival 441.2 to 467.6 ps, spread 26.4 ps
   [INFO FLW-0951] clk after fine round 2 (12 groups changed): ... SS arrival 438.7 to 464.8 ps, spread 26.1 ps
   [INFO FLW-0951] clk after fine round 3 (1 groups changed): ... SS arrival 441.2 to 467.6 ps, spread 26.4 ps
   [INFO FLW-0952] Clock delay buffers inserted: 1096

After the SRAM taps, repair and legalization (``flow/scripts/clock_skew.tcl``,
placement parasitics):

==============================  ===================  ===================
After the tree and repair       SS late arrival      FF early arrival
==============================  ===================  ===================
clk flops (12,886)              441.0 to 470.1 ps    233.8 to 252.5 ps
clk flop spread                 29.1 ps              18.7 ps
ring_clk flops (405)            191.7 to 202.0 ps    94.2 to 100.0 ps
SRAM clock pins                 394.4 to 458.9 ps    209.2 to 248.5 ps
==============================  ===================  ===================

Setup was +0.74 ps after repair and hold closed with its 10 ps margin, with
12,244 hold buffers (r04: 12,504). The stage took 610 s. The spread meets the
30 ps target by 0.9 ps with placement parasitics only; the earliest groups
are leaves under the input stage's context gates whose own flops spread
over 9 to 15 ps, which no buffer in front of them can narrow. Whether the
target holds with routed parasitics is known only after r06's route.

6 r06
=====

r06 runs ``make flow-all`` from 7e8a5db, with the M7 strips of 83a9546 (in
force from its global route on): the floorplan with the SRAM pins on track,
placement, scan stitching, the finer clock balance, the pin-band strips,
detailed routing, fill and GDS, then the whole sign-off run and the
project's own checks. Synthesis was kept by its input hash.

=============  ==========
Stage          Time (s)
=============  ==========
floorplan      111
global place   465
placement      174
scan stitch    107
clock tree     661
global route   1,531
=============  ==========

6.1 Clock tree
--------------

The macros moved by 24 to 36 nm, and placement and the tree came out
different from r04's: before balancing the flops spread over 114.5 ps at SS
(r04: 91.3 ps), with the latest group at 497.0 ps.

.. code-block:: text

   [INFO FLW-0951] clk before balancing: 421 groups, 12886 flops, SS arrival 382.5 to 497.0 ps, spread 114.5 ps
   [INFO FLW-0951] clk after coarse round 1 (525 groups delayed, 24.4 ps a buffer): ... SS arrival 482.4 to 522.2 ps, spread 39.8 ps
   [INFO FLW-0951] clk after fine round 1 (479 groups changed): ... SS arrival 477.5 to 503.8 ps, spread 26.3 ps
   [INFO FLW-0951] clk after fine round 4 (1 groups changed): ... SS arrival 476.7 to 497.9 ps, spread 21.2 ps
   [INFO FLW-0952] Clock delay buffers inserted: 1507
   [INFO FLW-0951] clk with the SRAMs placed: 526 groups, 12886 flops, SS arrival 476.7 to 498.6 ps, spread 21.8 ps

After repair and legalization (``make flow-skew FLOW_REPORT_DB=4_cts``,
placement parasitics):

==============================  ===================  ===================
After the tree and repair       SS late arrival      FF early arrival
==============================  ===================  ===================
clk flops (12,886)              477.4 to 504.0 ps    251.3 to 273.6 ps
clk flop spread                 26.6 ps              22.3 ps
ring_clk flops (405)            196.1 to 201.8 ps    96.2 to 100.6 ps
SRAM clock pins                 435.6 to 548.7 ps    231.0 to 289.4 ps
==============================  ===================  ===================

Setup was -85.7 ps before repair (272 endpoints) and +0.17 ps after. Hold
repair ended at +5.3 ps on a scan-in pin of a MAC lane's state register
(RSZ-0064: short of the 10 ps margin, not of hold). The database holds
87,804 instances, 12,887 of them hold buffers and 1,241 clock delay buffers.

6.2 Global route
----------------

No overflow after about 15 extra iterations (86 overflowing gcells after 5
and 2 after 10, all at trial queue 0's pin column).

.. image:: pictures/r06_grt.png
   :width: 640

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              682171        262007           38.41%             0 /  0 /  0
   M3              973385        442276           45.44%             0 /  0 /  0
   M4              998754        406432           40.69%             0 /  0 /  0
   M5              806571        217762           27.00%             0 /  0 /  0
   M6              611853        164177           26.83%             0 /  0 /  0
   M7              613972         34949            5.69%             0 /  0 /  0
   Total          4686706       1527603           32.59%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1025502 um

Setup was -86.0 ps before repair (322 endpoints, the output stage's head
registers) and +0.81 ps after; hold repair ended at +7.9 ps. The incremental
route after repair took 76 s.

6.3 Detailed route
------------------

Detailed routing's first pass met none of the DRT-0255 stops of r04 and
r05a, which had come within its first tenth. It took 1 h 04 min on ten
threads (10 h of CPU, 29.7 GB at the peak) and ended with 50,012 violations
and 893,780 um of wire, after which the second pass began.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 50012.
   [INFO DRT-0267] cpu time = 10:00:17, elapsed time = 01:03:44, memory = 27486.64 (MB), peak = 29656.11 (MB)
   Total wire length = 893780 um.

The route had not finished when this record was committed; at the pace of
the first pass it needs hours more, and whether its violations converge to
none is not known. The fill, the final report, the GDS, the whole sign-off
run and the project's checks on the final database follow it in the same
build folder.

7 Not checked
=============

No detailed route has finished, so there is still no GDS, no extracted
timing and no run of the layout, timing, deck, power or IR checks. The clock
spread is measured with placement parasitics only. r05a's and r05b's
databases are not kept as results of the flow.

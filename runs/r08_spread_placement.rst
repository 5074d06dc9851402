===============================================
r08: spread placement and single-step routing
===============================================

.. ---------------------------------------------------------------------------
.. r08_spread_placement.rst
.. Lower placement density, padding and a one-chunk route
.. ---------------------------------------------------------------------------

1 Cause
=======

r07's detailed route left 42,689 violations after its first pass, most of
them in the middle of the die and along the south ports (runs/r07, section
4). Its placement shows why. The global placer packs cells up to its target
density of 0.62 while the cells take only 42.8% of the free area, so a third
of that area stayed empty (west of the trial queue macros and under the
return buffer macros), and the tree's hold cells then filled the packed bins
to 80-85%. The router's M2 violations (end-of-line keep-out, shorts and
rechecks, half of all) are pin-access failures between abutting cells.

2 Change
========

r08 is the whole flow from synthesis at e03dd7e on a new build folder. Two
placement settings changed, and the detailed route now runs single router
steps in one process (c9c6e16).

==========================================  ==========  ==========
Setting                                     r07         r08
==========================================  ==========  ==========
PLACE_DENSITY                               0.62        0.55
CELL_PAD_IN_SITES_GLOBAL_PLACEMENT          0           1
CELL_PAD_IN_SITES_DETAIL_PLACEMENT          0           0
==========================================  ==========  ==========

The padding inflates each cell by one site on each side in global placement
only (50.9% of the free area with it, against the target of 0.55). The
detailed placer keeps none, since the fixed slice registers abut: with one
site there it failed its final check on 171 cells (DPL-0011).

The picture shows the global-route database, with the logic spread into the
west half and up to the macros.

.. image:: pictures/r08_grt.png
   :width: 640

3 Clock tree and global route
=============================

The stages before the route ran in 24 minutes. r07's flow from the same
commit reproduced its figures exactly on this machine (994,048 um after
global route) before r08 replaced it.

=================================  ================  ================
After the tree                     r07               r08
=================================  ================  ================
Setup endpoints before repair      272               1,160
Setup after repair                 +0.17 ps          +0.05 ps
Hold after repair                  +10.0 ps          +10.0 ps
HB4xp67 cells                      7,916             8,868
SRAM clock pin spread              21.8 ps           20.9 ps
Stage time                         324 s             416 s
=================================  ================  ================

The hold repair reported 3,605 inserted buffers (RSZ-0032) but left 8,868
HB4xp67 cells in the database, so the table gives the count from the
database.

=================================  ================  ================
After global route                 r07               r08
=================================  ================  ================
Overflow                           0                 0
Usage                              31.64%            34.87%
Wire                               994,048 um        1,078,052 um
Setup after repair                 +0.70 ps          -5.6 ps (2 endpoints)
Hold after repair                  +7.6 ps           +10.0 ps
Instances                          83,002            84,754
Stage time                         629 s             598 s
=================================  ================  ================

The usage per layer is given below.

.. code-block:: text

   M2              682286        314852           46.15%             0 /  0 /  0
   M3              973385        470083           48.29%             0 /  0 /  0
   M4              998754        460343           46.09%             0 /  0 /  0
   M5              806571        193947           24.05%             0 /  0 /  0
   M6              611853        177469           29.01%             0 /  0 /  0
   M7              613972         17806            2.90%             0 /  0 /  0
   Total          4686821       1634500           34.87%             0 /  0 /  0

4 Detailed route
================

The first chunk routes every net with the settings of the router's own
iteration 0, in single-step mode, and then runs repair steps in the same
process, so that no check step is needed (route_chunk.tcl). On the
platform's gcd example the first step gave exactly the violations and the
wire per layer of a standard iteration 0.

The first step took 18 min 47 s on twelve threads (r07: 39 min 57 s) and
left 35,723 violations (r07: 42,689), with 945,857 um of wire and a peak of
29.4 GB.

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0      0    616      0    609      0
   EOL                  0      0   1799      0    503      0    517      0     56
   Metal Spacing      170      0    906      0   1583      0   1663      0    255
   Recheck             21      0   3807      0   2256      0    719      0    201
   Short                0      2   3626    184    861     28   2012     68    149
   eolKeepOut           0      0   8640      0   1702      0   2272      0    233

The repair steps then ran in the same process, with the costs and window
offsets of route_chunk.tcl. The count fell to 9 in three steps and to one
in six, and the last 34 steps could not move it.

======  ===========  ==========  ==========
Step    Window       Violations  Time
======  ===========  ==========  ==========
first   iteration 0  35,723      18 min 47 s
1       offset 0     15,517      33 min 32 s
2       offset -1    620         16 min 11 s
3       offset -2    9           3 min 24 s
4       offset -3    4           68 s
5       offset -4    4           51 s
6       offset -5    1           5 min 23 s
7-40    all offsets  1           under 5 s each, costs up to x32
======  ===========  ==========  ==========

The violation left is an M4 spacing at the west pin edge of
``u_return_buffer.gen_data_macro[1]``, between ``net10805`` and the macro's
own shapes:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:net10805 inst:u_return_buffer.gen_data_macro\[1\].u_sram.u_macro
           bbox = (58.2520, 118.0320) - (58.3200, 118.0560) on Layer M4

The route stage took 4,993 s in all, pin access and the database write
included. With a violation left, the route's end skipped antenna repair
(FLW-0986) and the ECO stage kept the database (FLW-0979), which was then
filled and streamed to GDS (``make flow-all`` at f7712da, 242 s for the
finishing stage).

.. image:: pictures/r08_route.png
   :width: 640

5 First whole sign-off run
==========================

``signoff run signoff/maracayo_ckc.toml -j 8 --record`` ran on that GDS and
database in both modes and at every corner, in 21 minutes. Every check ran.
Eighteen checks failed only because their pending rows, written before any
routed database existed, no longer had anything under them. The real misses
are listed below.

==========  ====================================================================
Check       Miss
==========  ====================================================================
routing     one M4 spacing violation at ``u_return_buffer.gen_data_macro[1]`` (the
            route's last one)
slack       setup at SS -70.4 ps, 472 of 28,069 endpoints, -8.651 ns in all (worst
            ``u_mac_engine.inline_done_id[2]`` to ``u_return_buffer`` stage heads);
            hold at FF -1.0 ps on 4 SRAM write-data pins of
            ``u_trial_queue.gen_macro[2]``, in both modes
electrical  slew over 0.32 ns on 66 pins at SS (worst 0.385 ns) and 11 at TT and FF
clocks      clock slew over 60 ps at TT on 12 of 13,291 clock pins (worst 70.8 ps)
ir          static drop 5.61% on VDD and 6.14% on VSS (limit 3%), both at the
            status SRAM ``u_return_buffer.u_status_sram``
==========  ====================================================================

The run recorded these figures in runs/signoff.csv: 12,425 um2 of cells,
948,217 um of wire and 66.6 mW. DRC ran the deck on 76 of the die's 378
windows and found nothing outside the rules that stock blocks break. The
LVS check traced the GDS's metal and vias to the cells' pins (the kit has no
LVS deck). Port skew passed (23.9 ps at SS against 47.05 ps).

The project's own checks ran on the same database, and every one passed.
The scan shift simulation went through all 17 chains on the final netlist
(13,283 flops, 1,628 shift cycles) in 307 s, and each check's bad-input run
failed as it must.

==============================  ==============================================
Own check                       Result
==============================  ==============================================
Floorplan, outline, chains      19 passed on the final database
Slices after routing            100% of 3,072 registers within 1 um
SLVT share                      8.9% of 80,904 cells
Scan shift, final netlist       17 chains of 401 to 806 flops shift correctly
==============================  ==============================================

The routed clock spread was measured with the final extraction
(``flow-skew`` with SKEW_SPEF). Over the clk flops it is 49.5 ps at SS and
32.4 ps at FF, against 20.9 ps at SS estimated after the tree, so the 30 ps
target is missed. ring_clk spreads 9.5 ps.

.. code-block:: text

   SKEW clk      flops 12886  SS late   467.3 ..   516.8 ps  spread   49.5 ps   FF early   246.2 ..   278.6 ps  spread   32.4 ps
   SKEW ring_clk flops   405  SS late   137.0 ..   146.5 ps  spread    9.5 ps   FF early    64.4 ..    70.4 ps  spread    5.9 ps

The setup miss follows from the routed tree. The worst path launches at
493.5 ps and is captured by a clock that arrives at 419.9 ps with OCV, so the
tree takes 74 ps of the period from it, and the path itself crosses the die
from the MAC engine to the return buffer through a chain of placement
buffers. The IR drop at the status SRAM points at the grid around the one
64x28 macro, which sits on a single M6 strap pair.

6 Timing ECO on the routed database
===================================

With one violation left, the ECO stage first kept the database as it was
(f7712da). It now repairs a route that left at most 50 violations, on the
judge's extraction (5_4_routed.spef), and routes the nets at those
violations again with the changed ones (c2d4e20). Each attempt below stopped
on a problem that the next change to ``flow/scripts/eco.tcl`` met.

==========  ==========================================================  ===============================================
Attempt     What stopped it                                             Change
==========  ==========================================================  ===============================================
1           signal 11 in the router's pin access (``FlexPA``), called   setup repair without buffer removal
            from the setup repair
2           GRT-0116 at the end of the incremental global route: the    ``global_route -end_incremental -allow_congestion``
            routed wires count as used, so 1,955 changed nets met full
            bins
3           the router's own schedule: its first pass over the whole    single router steps as in the route stage, the
            die left 8,129 violations at 60%, and its next two passes   first with iteration 0's settings, then repair
            rip up every net in each window (stopped)                   steps at the violations only (attempt 4)
==========  ==========================================================  ===============================================

In attempts 2 to 4 the repair itself ran to its end on the extraction.

.. code-block:: text

   repair_design: 11 slew violations, 19 buffers in 11 nets
   setup:  -70.395 ps, 526 endpoints  ->  -14.439 ps, 11 endpoints, TNS -22.7 ps
           (577 cells resized, 69 buffers, 11 clones, 95 pin swaps)
   hold:   1 buffer, -2.511 ps at u_trial_queue.gen_macro[2] wd_in[202] (RSZ-0064)

On gcd, attempt 4's script repaired a route with 63 violations left: the
28 nets at them were routed again, 94 violations after the first step and
none after the next. On r08 its first step did not keep the routed wires.
It had 53,613 violations at 60% of the die after 14 minutes, where the
router's own first pass in attempt 3 had 8,129, so it was rerouting the
whole block. The run was stopped there, and no ECO database was written.
The next change is a first step that keeps the wires (the router's own
first pass, or the incremental check step of the route stage's later
chunks) ahead of the single repair steps.

7 Not checked
=============

No sign-off run has been made on a repaired database, since no ECO run has
finished. ``make signoff`` was not run as one command. Its steps ran one by
one on r08, from an empty build folder. The DRC deck ran on 76 of the
die's 378 windows, as it draws them.

=========================================================
r10: make signoff with leaf drivers moved and a clock trim
=========================================================

.. ---------------------------------------------------------------------------
.. r10_make_signoff.rst
.. The second make signoff from a clean checkout: the ECO's DRT-1231 retry,
.. leaf clock drivers moved to their flops, and the clock spread trim
.. ---------------------------------------------------------------------------

1 Cause
=======

r09 left three things open (runs/r09_make_signoff.rst, sections 6 and 10).

* Its timing ECO stopped on DRT-1231 in its route, so ``make signoff`` did
  not reach GDS as one command. The ECO has since retried after DRT-1231
  (3133c5a), which had not run on the block.
* Six clock pins at TT were over the 60 ps clock slew limit, worst 90.0 ps
  at ``u_input.gen_entry[5].addr[31]``. On r09's final database that flop's
  leaf net is driven by a BUFx8 60 um away, beside the clock gate; the
  flop's clock pin had 88 to 90 ps of slew at TT while the buffer's output
  had 20 ps, and the net's wire ran about 56 um on M2 and 21 um on M3. The
  route guides showed why: of 2,716 clock nets, 472 had more than 10 um of
  guide on M1 to M3, 41% of all clock guide length. The platform's clock
  layers (M4 to M7) bind only the clock nets that drive other clock cells;
  a net that reaches a flop is routed like a signal. The tree builder had
  left 14 leaf buffers of the gated input entries 57 to 62 um from their
  flops.
* The clk flops spread 47.6 ps at SS on the routed extraction against the
  30 ps target, where the tree stage's balancing had estimated 24.0 ps with
  the M5 wire model on every clock net. On r09's routed database the
  arrivals spread 455 to 485 ps for all but about 1,000 flops; the late
  ones sat under the gated slice trees of ``gen_slice[8]`` (up to 498 ps),
  and under the far leaf buffers above.

2 Change
========

r10 is ``make signoff THREADS=8`` on a clean clone of a652d54 with an empty
build folder. Three things differ from r09.

Leaf drivers (c641ec3)
----------------------

Before the groups are balanced (post_cts.tcl), every buffer that drives a
leaf clock net and stands more than 15 um from the centre of its flops moves
there, with the tree builder's dummy loads on its net. The long wire is then
the buffer's input net, which drives only clock cells and is routed on the
clock layers. On r09's placed database the tree stage moved 59 drivers
(farthest 62.3 um) and balanced to 22.4 ps at SS (24.0 ps in r09), with the
same setup and hold repair as r09's (377 and 379 setup endpoints before
repair, 8,215 and 8,214 hold buffers).

Clock spread trim (a652d54)
---------------------------

A new stage between the ECO and finishing (``make flow-trim``,
clock_trim.tcl) extracts the ECO's database and, in rounds, swaps to its
SLVT twin every LVT clock buffer or clock gate whose whole subtree ends
above a window 28 ps deep from the earliest flop, as long as its earliest
flop stays in the window. The twins have the same footprint and pins, so no
wire or cell moves. At most one cell on any path from the root to a flop is
swapped in a round. A round that leaves setup or hold below its floor (the
worse of the value before the trim and 2 ps) is undone and the rounds stop.
A second run reads the ECO's database afresh and makes the listed swaps, as
extraction drops the router's patches from the database in memory.

On r09's routed database (without the ECO's repair) the trim made 246 swaps
in four rounds: the clk flops spread 27.5 ps at SS and 27.4 ps at FF
(47.6 and 34.2 before), worst setup went from -59.3 to -56.2 ps and worst
hold stayed at -7.9 ps. clock_skew.tcl on the applied database, with the
same extraction, gave the same spread.

ECO retry (3133c5a)
-------------------

On DRT-1231 in its route, the ECO reads the pin from the step's log,
destroys the wires of that pin's net too and routes again from its first
step, up to five times.

A first start of the same command on the same commit was stopped in its
detailed route when its machine shut down. Every figure it had reached
(the tree, the global route's 1,078,031 um and 152 hold buffers, and the
36,534 violations of the first routing step) came out the same in the
second start, on a new machine at the same thread counts. The figures
below are the second start's.

3 Flow stages
=============

The stages before the route ran in 25 minutes (synthesis 2 min, floorplan
51 s, placement 5 min 15 s, scan stitching under a minute, tree 5 min 55 s,
global route 9 min 49 s, the last two while a CI run shared the machine).

=================================  ================  ================
After the tree                     r09               r10
=================================  ================  ================
Leaf drivers moved (FLW-0954)      none              59, farthest 62.3 um
Delay buffers (FLW-0952)           --                1,087
Spread over the clk flops, SS      24.0 ps           22.4 ps
Setup after repair                 -14.9 ps (4)      -14.9 ps (4 endpoints)
Hold after repair                  +10.0 ps          +10.0 ps
Hold buffers inserted (RSZ-0032)   8,214             8,215
=================================  ================  ================

=================================  ================  ================
After global route                 r09               r10
=================================  ================  ================
Overflow                           0                 0
Wire                               1,079,248 um      1,078,031 um
Setup after repair                 -8.5 ps (2)       -11.2 ps (2 endpoints)
Hold after repair                  +10.0 ps          +10.0 ps (152 buffers)
=================================  ================  ================

The worst setup endpoint after both stages is the enable of the clock gate
``u_return_buffer.gen_stage_slice[6].u_next_gate``.

4 Detailed route
================

The route stage ran as in r09: one chunk, the first step with iteration
0's settings, then repair steps in the same process. It reached no
violation after nine steps (the last two with doubled costs), and the
route's end found no antenna violation. The stage took about 2 hours
15 minutes (r09: 6,321 s).

======  ===================  =================  =========================
Step    Window               r09 violations     r10 violations
======  ===================  =================  =========================
first   iteration 0          35,674             36,534 (21 min 16 s)
1       offset 0             15,149             16,152 (43 min 52 s)
2       offset -1            1,033              964 (21 min 0 s)
3       offset -2            32                 51 (4 min 50 s)
4       offset -3            14                 8 (20 min 6 s)
5       offset -4            14                 7 (5 min 44 s)
6       offset -5            8                  7 (4 min 50 s)
7       offset -6            0                  1 (10 min 43 s)
8       offset 0, cost x2    --                 1 (40 s)
9       offset -1, cost x2   --                 0 (2 min 3 s)
======  ===================  =================  =========================

5 Timing ECO
============

The ECO's judge extracted the routed database and timed both corners:
setup -80.6 ps at the slow corner (TNS -9.967 ns) and hold -9.2 ps at the
fast corner (at ``u_return_buffer.gen_data_macro[1]``'s ``addr_in[3]``),
so it chose a repair. The repair ran on that extraction.

.. code-block:: text

   repair_design: 10 slew violations, 14 buffers in 10 nets
   setup:  -80.6 ps, 528 endpoints  ->  -1.286 ps, 4 endpoints, TNS -1.3 ps
           (362 cells resized, 246 of them to a faster threshold, 26 buffers,
           38 pin swaps)
   hold:   -9.2 ps, 289 endpoints  ->  +7.0 ps, 3 buffers (RSZ-0064: short of
           the 10 ps margin, at u_trial_queue.gen_macro[2]'s wd_in[251])
   1,298 changed nets routed again

The first route step kept every other wire and left 12,274 violations
(r09: 9,344).
The repair steps then reached no violation after six steps (5,007, 205, 17,
4, 4, 0), with no DRT-1231, so the retry of 3133c5a was not needed and is
still untried on the block. The stage took 80 minutes, with a peak of about
32 GB.

The ECO's own report extracted the repaired, rerouted database and timed it
again:

.. code-block:: text

   ECO after repair, corner slow: worst setup -32.2 ps, worst hold 14.5 ps
   ECO after repair, corner fast: worst setup 190.1 ps, worst hold 4.9 ps
   setup TNS -984.2 ps
   FLW-0973: setup or hold is still under its trigger after one repair

Setup at -32.2 ps is worse than the resizer's -1.3 ps in its own view: the
1,298 rerouted nets and the wires routed around them came out longer than
the repair's estimate, and the ECO makes one repair only.

6 Clock spread trim
===================

The trim stage extracted the ECO's database and swapped 76 LVT clock cells
to their SLVT twins in two rounds; neither round was undone.

.. code-block:: text

   clk before the trim: SS arrival 452.1 to 491.0 ps, spread 39.0 ps; setup -32.2 ps, hold 4.9 ps
   round 1 (72 swaps): SS arrival 452.1 to 484.4 ps, spread 32.3 ps
   round 2 (4 swaps):  SS arrival 452.1 to 479.8 ps, spread 27.7 ps; setup -32.2 ps, hold 4.9 ps

The tree after the route spread 39.0 ps at SS (r09: 47.6 ps), so moving the
leaf drivers took about 9 ps off the routed spread, and the trim took it
below the 30 ps target in the trim's own view. The stage took under three
minutes.

7 The command as a whole
========================

``make signoff THREADS=8`` reached GDS as one command: ``flow-all`` passed
in 15,084 s (4 hours 11 minutes), and the whole command took 280 min 35 s
(signoff: 15 passed, 1 failed). The one failed step is the sign-off run
(section 8). Every check of the project's own passed, and every bad-input
step failed its check as it must (section 9).

.. image:: pictures/r10_route.png
   :width: 640

8 Whole sign-off run
====================

Within ``make signoff``, ``signoff run signoff/maracayo_ckc.toml -j 8`` ran
on the GDS and final database in both modes and at every corner, in 18
minutes, and every check ran. Its verdict was SIGNOFF FAIL: slack and
clocks failed because the r09 rows for hold and clock slew had nothing
under them any more (both now pass), record failed because runs/signoff.csv
still held r09's setup figure, and electrical was OPEN under its r09 row.

==========  =====================================  =====================================
Check       r09 (ECO not applied)                  r10
==========  =====================================  =====================================
setup, SS   -59.3 ps, 256 endpoints, -4.342 ns     -32.2 ps, 104 endpoints, -1.005 ns
hold        -3.3 ps SS, -4.1 ps TT, -4.5 ps FF     passes, worst +8.2 ps
electrical  42 slew pins at SS, 25 TT, 28 FF       3 at SS, 1 at TT, 16 at FF
                                                   (worst 0.348 ns at place14459/A)
clocks      6 clock pins over 60 ps at TT          passes
routing     0 violations, passes                   0 violations, passes
ir          2.25%, passes                          passes
drc         passes (76 of 378 windows)             passes (76 of 378 windows)
==========  =====================================  =====================================

Lock, placement, size, structure, grid, design, crossings, equivalence,
parasitics, corners, coverage, LVS, bench, macros, power, IR drop,
constraints, exceptions, SDC, gate simulation, routing, DRC, mutants, RTL
and goals pass. The figures: 12,356 um2 of cells, 949,380 um of wire,
66.1 mW, line interval 2 cycles, latency 14 cycles.

The worst setup path runs from ``u_mac_engine.inline_done_id[1]`` to
``u_return_buffer.gen_stage_slice[6].head[49]``: 863 ps from the launch
clock pin to the D pin, through 16 cells, seven of them buffers (on nets of
fanout 18 and 44 among others). The launch clock reaches its flop at
473.6 ps; the capture clock, through the slice's head clock gate, reaches
``head[49]`` at 403.8 ps in the report's capture view, so the path loses
about 70 ps to the clock before the 28 ps uncertainty. That capture figure
is below the 452.1 ps that clock_skew.tcl gives as the earliest clk flop at
SS; the difference between the two views has not been traced.

signoff/pending was then rewritten for r10's misses (setup at SS and data
slew), and the whole sign-off run was made again on the same database with
``--record`` (section 10).

9 The project's own checks
==========================

Each ran within ``make signoff`` on the final database, and each bad-input
step failed its check as it must.

==============================  ==============================================
Own check                       Result
==============================  ==============================================
Floorplan, outline, chains      passed on the floorplan and the final database
Slices after routing            100% of 3,072 registers within 1 um
SLVT share                      9.2% of 80,152 cells (limit 32%)
Scan shift, final netlist       17 chains of 401 to 806 flops shift correctly
                                (13,283 flops, 1,628 shift cycles)
Four-state reset check          no unknown control output
LANES 5 bench                   passes
==============================  ==============================================

The clock spread was measured after the command (``make flow-skew`` on
6_final with the finishing stage's extraction, clock_skew.tcl):

.. code-block:: text

   SKEW clk      flops 12886  SS late   452.1 ..   479.8 ps  spread   27.7 ps   FF early   236.8 ..   259.4 ps  spread   22.6 ps
   SKEW ring_clk flops   405  SS late   135.6 ..   145.5 ps  spread    9.9 ps   FF early    64.3 ..    69.7 ps  spread    5.4 ps

The clk flops spread 27.7 ps at SS and 22.6 ps at FF, within the 30 ps
target (r09: 47.6 and 34.2 ps).

10 Sign-off run with r10's pending rows
=======================================

With signoff/pending holding only the rows for setup at SS and data slew,
``signoff run signoff/maracayo_ckc.toml -j 8 --record`` ran again on the
same GDS and database from the same clone, in 18 min 13 s, and wrote
runs/signoff.csv. Every check ran. Verdict:

.. code-block:: text

   SIGNOFF OPEN maracayo_ckc (not signed off): 26 passed; open: slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Each open item stands under its pending row. Hold, clock slew, routing, IR
drop, LVS and DRC pass.

11 Misses and their causes
==========================

* Setup at SS, -32.2 ps on 104 endpoints (TNS -1.005 ns). The ECO's repair
  reached -1.3 ps in the resizer's view, and rerouting its 1,298 changed
  nets left -32.2 ps; the ECO repairs once. On the worst path the capture
  clock of ``u_return_buffer.gen_stage_slice[6]``'s head gate arrives about
  70 ps before the launch clock of ``u_mac_engine`` in the report's view
  (section 8).
* Data slew: 3 pins at SS, 1 at TT and 16 at FF over 0.32 ns, worst
  0.348 ns. These nets were not traced in this run.
* The design is above its planned size: 80,152 cells in the final database
  without taps and fill, against about 48,000 planned (ceiling 96,000).

12 Not checked
==============

The ECO's DRT-1231 retry (3133c5a) did not run, since no DRT-1231 came. The
DRC deck ran on 76 of the die's 378 windows, as it draws them. The block is
flat, so the flat-timing script across a hierarchy does not apply and was
not run. The difference between the capture clock arrival in the sign-off
report and clock_skew.tcl's earliest flop (section 8) was not traced.

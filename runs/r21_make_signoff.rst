======================================================================
r21: make signoff of the scripted clock tree, and its ECO from routing
======================================================================

.. ---------------------------------------------------------------------------
.. r21_make_signoff.rst
.. The new flow through detailed routing, the ECO and sign-off
.. ---------------------------------------------------------------------------

1 Run
=====

r21 is one ``make signoff THREADS=8`` in the checkout of bf72ebc with an
empty build folder, started at 20:04. Its flow is that of r19 (port buffers
at their pins, the clk tree built by script with gate clones, scan chains
walked by clock leaf) with the ECO and trim of r20. It was stopped in the
ECO's second pass, after the ECO's route had met DRT-1231 on the block and
its retry had left 4,178 violations (section 3). r21b is the same build
continued from the routed database with the ECO of 6ffea29 (section 4).

2 Stages to the ECO
===================

Every stage up to global route gave r19's figures at the pinned thread
counts: 3,023 hold cells after the tree and 88 at global route, 1,078,410
um of global route with no overflow. The detailed route took six single
steps and 44 minutes (r16: seven steps and 125 minutes).

.. code-block:: text

   [INFO FLW-0984] Route chunk: first routing step, 31511 violations, 732 s
   [INFO FLW-0985] Route chunk: step 1 (offset 0, cost x1), 11098 violations, 1140 s
   [INFO FLW-0985] Route chunk: step 2 (offset -1, cost x1), 279 violations, 391 s
   [INFO FLW-0985] Route chunk: step 3 (offset -2, cost x1), 10 violations, 42 s
   [INFO FLW-0985] Route chunk: step 4 (offset -3, cost x1), 3 violations, 5 s
   [INFO FLW-0985] Route chunk: step 5 (offset -4, cost x1), 3 violations, 0 s
   [INFO FLW-0985] Route chunk: step 6 (offset -5, cost x1), 0 violations, 61 s

The stage times were synthesis 142 s, floorplan 51 s, placement 366 s,
scan stitching 59 s, the tree 358 s, global route 682 s and detailed route
2,624 s.

3 ECO, first course
===================

The routed database started the ECO 95.7 ps short of setup at SS (r16:
76.0 ps) and 14.4 ps short of hold at FF (r16: 9.8 ps).

.. code-block:: text

   ECO routed: worst setup -95.7 ps, worst hold -14.4 ps, setup TNS -10385.5 ps
   ECO swap round 1: 1329 cells to SLVT, 0 undone for hold; setup -50.1 ps, hold -14.4 ps
   ECO swaps: 1341 cells, 10 of them slew drivers; 43 pins over their slew limit
   ECO repair, estimated, corner fast: worst setup 185.5 ps, worst hold -4.1 ps
   ECO: 2215 changed nets and 0 nets at route violations to route again
   ECO: wires of 2896 unchanged nets put back
   ECO route: first step, 6732 violations
   ECO route: step 1, 4178 violations
   [ERROR DRT-1231] Pin u_input.gen_entry\[6\].gen_slice\[6\].slice\[34\]$_DFF_P_/SE does not have access point
   ECO route: DRT-1231 at u_input.gen_entry\[6\].gen_slice\[6\].slice\[34\]$_DFF_P_/SE, attempt 1; the wires of net15534 are destroyed and the route runs again
   ECO route: first step, 8046 violations
   ECO route: step 1, 7411 violations
   ECO route: step 2, 4410 violations
   ECO route: step 3, 4179 violations
   ECO route: step 4, 4178 violations
   ...
   ECO route: step 40, 4178 violations
   ECO extracted: worst setup -0.1 ps, worst hold -1.1 ps, setup TNS -0.1 ps

The hold repair left an SRAM data input of ``u_trial_queue.gen_macro[2]``
at -4.1 ps at FF (RSZ-0064), with 139.4 ps of setup to spare at SS.

The router stopped in its second step with DRT-1231 on a scan enable pin
that the repair had not touched, the first on the block since r09. The
retry read the pin, escaped brackets and all, destroyed the wires of its
net and routed again in the same session. That session still held the
failed step's partial wires, and from its fourth step the route stayed at
exactly 4,178 violations (1,988 shorts, 1,125 end-of-line keep-outs and
others) for 36 steps. The step then wrote its database anyway, since only
unrouted nets stopped it. The run was stopped in the second pass.

4 ECO from the routed database (r21b)
=====================================

The route step now stops on DRT-1231 after listing the pin's net, and
eco_loop.sh runs it again in a new session, which reads the unrouted
database afresh and destroys that net's wires as well (621accc). A route
that ends with any violation fails the step. The repair also places a
delay cell in front of each endpoint that ``repair_timing`` leaves under
half its hold margin, where setup has room (6ffea29); in this run that
step found no endpoint, because it took the path's last pin (the clock
port) for the endpoint, which 38d6c7d corrects. ``make flow-all
THREADS=8`` then continued the build from the routed database at 22:42.

The ECO's first pass repeated r21's course up to the error (1,341 swaps,
2,215 changed nets, 6,732 violations after the first route step), and the
route step then stopped and ran again in a new session:

.. code-block:: text

   [ERROR FLW-0987] ECO route: DRT-1231 at u_input.gen_entry\[6\].gen_slice\[6\].slice\[34\]$_DFF_P_/SE; net15534 is listed for the next route session
   eco_loop: route attempt 1 stopped on DRT-1231: net15534 listed, route again
   [WARNING FLW-0988] ECO route: wires of net15534 destroyed after DRT-1231
   [INFO FLW-0980] ECO route: first step, 6739 violations
   [INFO FLW-0980] ECO route: step 1, 4156 violations
   [INFO FLW-0980] ECO route: step 2, 367 violations
   [INFO FLW-0980] ECO route: step 3, 0 violations
   eco_loop: pass 1, repair at margin 3 ps: estimate 6.1 ps, extracted setup -1.2 ps, hold -1.3 ps, gap 7.3 ps
   eco_loop: pass 2, swaps: setup 5.5 ps, hold -1.3 ps, repair
   ECO repair, estimated: worst setup 10.8 ps, worst hold 2.9 ps, setup TNS 0.0 ps
   ECO: 137 changed nets and 0 nets at route violations to route again
   ECO route: first step, 257 violations ... step 3, 0 violations
   eco_loop: pass 2, repair at margin 10.3 ps: estimate 10.8 ps, extracted setup 10.8 ps, hold 0.0 ps, gap 0.0 ps
   eco_loop: pass 3: last pass, stopped
   eco_loop: final: setup 10.8 ps, hold 0.04 ps

The message numbers above are those of 6ffea29. The route step's
messages 988 to 990 and the hold step's 991 and 992 clashed with those of
other scripts, and are 909, 910, 919, 920 and 925 since.

The ECO stage took 100 minutes (r16: 87). Its own extraction ended at
+10.8 ps of setup at SS and +0.04 ps of hold at FF, under the hold trigger
of 1 ps. Both repairs ended with RSZ-0064, the hold endpoints it could not
lift being data inputs of ``u_trial_queue.gen_macro[2]``'s SRAM, whose
clock arrives late (section 7). The repeat of the first pass from the same
routed database gave the same swaps, changed nets and first-step count as
r21, but 2,892 wires put back against 2,896, so the set of wires that the
repair and the incremental global route drop still varies between runs;
the routes' equal first steps suggest that the put-back leaves the same
database, but the two pre-route databases were not compared.

The spread trim then took the clk flops from 54.2 to 28.0 ps at SS, and
raised hold at FF to +6.0 ps at a cost of 1.9 ps of setup:

.. code-block:: text

   clk before the trim: 12886 flops, SS arrival 391.5 to 445.7 ps, spread 54.2 ps; setup 10.8 ps, hold 0.0 ps
   clk after trim round 1 (325 swaps): 12886 flops, SS arrival 390.8 to 439.0 ps, spread 48.3 ps; setup 15.3 ps, hold 2.9 ps
   clk after trim round 2 (34 swaps): 12886 flops, SS arrival 388.1 to 428.8 ps, spread 40.7 ps; setup 10.9 ps, hold 6.0 ps
   clk after trim round 3 (37 swaps): 12886 flops, SS arrival 388.0 to 422.0 ps, spread 34.0 ps; setup 8.9 ps, hold 6.0 ps
   clk after trim round 4 (9 swaps): 12886 flops, SS arrival 388.0 to 418.1 ps, spread 30.1 ps; setup 8.9 ps, hold 6.0 ps
   clk after trim round 5 (2 swaps): 12886 flops, SS arrival 388.0 to 416.0 ps, spread 28.0 ps; setup 8.9 ps, hold 6.0 ps
   Trim: 407 clock cells swapped to SLVT

5 Sign-off run
==============

``signoff run signoff/maracayo_ckc.toml -j 11`` ran on r21b's GDS and final
database in both modes and at every corner, from 00:28 to 00:47 (1,074 s),
with signoff/pending empty and the lock compared:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 60.403 ps (at most 60), u_input.gen_sample_slice[0].slice[62]$_DFF_P_/CLK; 3 of 13291 pins over
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 1 pins over; worst u_input.u_syndrome_context_gate.u_cell/SE 0.3232 ns (at most 0.32)
   FAIL  record       15 of 17 items passed
         fail cell_area_um2: 11785, recorded as 12365 (within 247)
         fail excepted_endpoints: 5744, recorded as 5718 (within 0.02)
   SIGNOFF FAIL maracayo_ckc (not signed off): 26 passed; failed: clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The three flops over the clock slew limit are among the 64 of
``u_input.gen_sample_slice[0]``, whose slice clock root is one BUFx16f. The
test enable net of ``u_input.u_syndrome_context_gate`` reaches 12 gate SE
pins over 145 um from one BUFx24; the ECO's third pass swapped that driver
for slew, which was not enough. Both need a stage that buffers the net,
which no stage of the flow has. The record fails because the design
changed from release 1.1's, as the plan intended; it is settled by a
``--record`` run once the rest passes.

The table sets r21b's figures against release 1.1's (r16), each from its
sign-off run unless named.

=====================================  ====================  ====================
Figure                                 r16                   r21b
=====================================  ====================  ====================
Setup WNS, SS / TT / FF                +5.5 / +130.5 /       +8.9 / +130.7 /
                                       +186.5 ps             +185.1 ps
Hold WNS, SS / TT / FF                 +11.0 / +11.5 /       +24.0 / +14.1 /
                                       +2.6 ps               +6.7 ps
Mean clk arrival, port registers, SS   433.2 ps              376.6 ps
Port skew at SS                        12.3 ps               16.3 ps
Spread, clk flops, SS late             27.8 ps               28.0 ps
Latest late to earliest early, SS      87.3 ps               83.2 ps
Padding, free / gated flops, SS        163 / 118 ps          57.8 / 40.1 ps
Clock slew at TT                       51.8 ps               60.4 ps (limit 60)
SLVT swaps of the ECO                  1,489                 1,343
Clock cells swapped by the trim        148                   407
Hold cells (hold_classes.py)           8,646                 4,217
Placed cells, cell area                80,208, 12,365 um2    74,493, 11,785 um2
SLVT share                             11.0%                 11.6%
Wire                                   949,232 um            954,085 um
Power at the workload, TT              66.28 mW              66.65 mW
Clock power at the workload            8.20 mW               8.64 mW
IR drop, VDD / VSS                     2.26% / 2.09%         2.26% / 2.10%
Worst output wire, driver to pin, SS   35.7 ps               1.6 ps
=====================================  ====================  ====================

Padding is the tree builder's delay buffers and the flow's balancing
buffers, read by scripts/analysis/clock_insertion.tcl on the sign-off run's
own timing; r21b has no delay buffer from the tree builder. The hold cells
of r21b by class and stage of insertion (hold_classes.py) are given below.

=======================  ======  =======  =====  ======
Class                    Tree    Global   ECO    Total
=======================  ======  =======  =====  ======
Scan hop, same leaf      0       2        59     61
Scan hop, other leaf     1,979   39       62     2,080
Scan input port          21      3        0      24
SRAM input               329     47       234    610
Input port to flop       1,377   8        0      1,385
Flop to flop             29      16       12     57
All                      3,735   115      367    4,217
=======================  ======  =======  =====  ======

hold_classes.py counts 3,735 cells from the tree stage where the tree
stage's repair reported 3,023 hold buffers; the difference was not traced.
The six SRAM clock pins arrive at 396.0 to 471.1 ps at SS against 388.0
to 416.0 ps for the flops, so the SRAMs' data inputs need delay for hold,
most of all those of ``u_trial_queue.gen_macro[2]``, and the ECO added 234
cells there.

6 The project's own checks
==========================

These ran by hand on r21b's final database, not within ``make signoff``.

==============================  ==================================================
Own check                       Result
==============================  ==================================================
Floorplan, outline, chains      19 passed, 0 failed on the final database
Slices after routing            100.0% of 3,072 registers within 1 um
SLVT share                      11.6% of 74,493 cells (8,608 SLVT; limit 32%)
Hand-off views                  ``handoff check: PASS``; the abstract with
                                ``rd_data[0]`` on the north edge fails it
Models against the database     ``handoff compare: 64 figures, 0 failed``; every
                                output group within 0.7 ps at SS and FF
Comparison's bad input          the arc of ``cr_data[402]`` moved by 10 ps fails
                                it (+9.4 ps, bound 5 ps)
Output wires (port_wires.tcl)   558 outputs, worst 1.6 ps at SS, 2.7 um from the
                                pin (``cr_data[402]``)
==============================  ==================================================

Not run on r21b: the scan shift simulation, the four-state reset check, the
LANES 5 bench and the bad inputs of the floorplan, slice and SLVT checks.

The port budgets as met (scripts/analysis/port_slack.tcl) leave the least
room on ``cr_ready`` setup at SS (23.7 ps; r16 16.1 ps), ``ring_in_valid``
hold at FF (11.6 ps) and ``rd_rank`` hold at FF (13.9 ps).

7 Misses and what was not done
==============================

Against the release 1.2 plan, r21b misses the mean clk arrival at the port
registers (376.6 ps, target 370 ps), the clock power (8.64 mW, target below
8.20 mW), the hold cells (4,217, target 4,000), the clock slew at TT (60.4
ps, limit 60) and one data slew (0.3232 ns, limit 0.32), and the power aim
(66.65 mW, aim below 64 mW). It meets the padding (under half of r16's),
the spread (28.0 ps), the output wires (1.6 ps) and the models' agreement
(0.7 ps). Setup at SS is +8.9 ps against the aim of +15 ps.

Each miss has had one attempt, this run; none has had the three that a
listed miss needs. r21b is not a clean ``make signoff`` (it was continued
from r21's routed database with a changed ECO), and the ECO's hold step of
6ffea29 did nothing in it (section 4). The ECO and the trim have not been
run twice to their end from one database.

.. image:: pictures/r21b_route.png
   :width: 640

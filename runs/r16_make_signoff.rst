======================================================================
r16: make signoff from a clean checkout with the clock trim of aaec253
======================================================================

.. ---------------------------------------------------------------------------
.. r16_make_signoff.rst
.. One make signoff from a clean clone with an empty build folder
.. ---------------------------------------------------------------------------

1 Cause
=======

Release 1.0 (run r14, commit 7466464) missed the project's clock spread
target, 46.7 ps at SS against 30 ps, because its trim round was undone for
hold. Two changes to the trim followed (5b0d33a: an input's launch is its
reference register's clock, and a swap undone for hold is not tried again;
aaec253: the trim window starts again at the earliest flop after each
round). Run r15 applied them to r14's ECO database only. r16 is one ``make
signoff THREADS=8`` in a clean clone of f13d1f1 (the flow of aaec253 and
the records of r15) with an empty build folder, from 03:51 to 08:29 (278 minutes).

2 Stages to the ECO
===================

Every stage before the ECO's reroute gave r14's figures, at the pinned
thread counts: 8,215 hold buffers at the tree and 179 at global route,
1,077,368 um of global route with no overflow, and the detailed route's
steps left 36,238, 15,832, 976, 56, 22, 22 and 0 violations (route stage
04:19 to 06:24). The stage times were close to r14's (synthesis, floorplan
and placement 8 minutes, scan stitching 1, the tree 7, global route 11,
detailed route 125).

3 Timing ECO
============

.. code-block:: text

   ECO routed: worst setup -76.0 ps, worst hold -9.8 ps, setup TNS -7948.6 ps
   ECO swap round 1: 1488 cells to SLVT, 0 undone for hold; setup -45.4 ps, hold -9.8 ps
   ECO repair, estimated: worst setup 3.3 ps, worst hold 5.7 ps, setup TNS 0.0 ps
   ECO: 593 changed nets and 0 nets at route violations to route again
   ECO route: first step, 6196 violations
   ECO route: step 1, 2232 violations
   ECO route: step 2, 119 violations
   ECO route: step 3, 5 violations
   ECO route: step 4, 0 violations
   ECO extracted: worst setup 1.8 ps, worst hold 2.3 ps, setup TNS 0.0 ps
   ECO swap round 1: 1 cells to SLVT, 0 undone for hold; setup 6.3 ps, hold 2.3 ps
   ECO decision after swaps: keep

The reroute of the 593 nets took r13's course (6,196, 2,232, 119, 5 and 0
violations, final setup +6.3 ps), not r14's (6,197, 2,129, 59, 8, 8 and 0,
+3.7 ps). Of three runs with the same inputs at the same thread counts, two
followed one course and one the other, so the ECO's reroute is not
repeatable; its cause was not found. The ECO stage took 87 minutes.

4 Clock spread trim
===================

.. code-block:: text

   clk before the trim: 12886 flops, SS arrival 450.3 to 496.9 ps, spread 46.6 ps; setup 6.3 ps, hold 2.3 ps
   Trim round 1: 1 swaps on the launch clocks of hold paths undone; setup 3.5 ps, hold 2.3 ps
   clk after trim round 1 (72 swaps): 12886 flops, SS arrival 447.4 to 487.7 ps, spread 40.3 ps; setup 3.5 ps, hold 2.3 ps
   clk after trim round 2 (52 swaps): 12886 flops, SS arrival 447.0 to 483.2 ps, spread 36.2 ps; setup 5.5 ps, hold 3.7 ps
   clk after trim round 3 (19 swaps): 12886 flops, SS arrival 447.1 to 477.7 ps, spread 30.7 ps; setup 5.5 ps, hold 3.7 ps
   clk after trim round 4 (5 swaps): 12886 flops, SS arrival 446.9 to 474.7 ps, spread 27.8 ps; setup 5.5 ps, hold 3.7 ps
   Trim, corner slow: worst setup 5.5 ps, worst hold 15.8 ps
   Trim, corner fast: worst setup 192.9 ps, worst hold 3.7 ps
   Trim: 148 clock cells swapped to SLVT

The trim reached 27.8 ps at SS within the same run that built the block,
as r15 did on r14's database (147 swaps there).

5 Sign-off run
==============

Within ``make signoff``, ``signoff run signoff/maracayo_ckc.toml -j 8`` ran
on r16's GDS and final database in both modes and at every corner, in
1,144 s, with signoff/pending empty and the lock beside the clone:

.. code-block:: text

   SIGNOFF PASS maracayo_ckc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Then ``signoff run signoff/maracayo_ckc.toml --release -j 6`` ran on the
same build from the same clone, from 08:15 to 08:39, while the last of the
project's checks ran:

.. code-block:: text

   SIGNOFF PASS maracayo_ckc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release (``"release": true``, nothing
unrun). Release 1.1 is this build. A third run, ``signoff run
signoff/maracayo_ckc.toml --record -j 8`` (08:54 to 09:16), wrote r16's
figures to runs/signoff.csv in place of r11's, and itself passed (28
passed; its record check is not applicable while it writes the record).

=======================  ==============================================================
Item                     r16 (sign-off run's report.json)
=======================  ==============================================================
setup/func/SS            +5.5 ps, ``inline_done_id[0]`` to ``gen_stage_slice[0].head[58]``
setup/func/TT, FF        +130.5 ps, +186.5 ps (``cr_ready`` to a slice gate enable)
hold/func/SS, TT, FF     +11.0 ps, +11.5 ps, +2.6 ps (FF: ``scan_in[0]`` to
                         ``u_input.sample_tag[1]``'s scan input)
output hold, FF          +38.1 ps (``scan_out[14]``)
slew, SS / TT / FF       0 pins over, worst 0.291 / 0.268 / 0.273 ns (limit 0.32)
capacitance              0 pins over, worst 17.9 fF at FF (limit 23.04)
clock slew at TT         51.8 ps (limit 60)
port skew, clk           12.3 ps at SS (limit 47.1), mean arrival 433.2 ps
                         (TT 329.5, FF 270.7); ``ring_clk`` 131.9, 96.4, 76.2 ps
IR drop                  2.255% VDD (15.8 mV), 2.091% VSS (14.6 mV)
routing, DRC, LVS        pass, 0 router violations, 949,232 um of wire, 974,865 vias
power, workload at TT    66.28 mW (macros 33.31, clock 8.20, leakage 1.00)
placed cells             80,208 (cell area 12,365 um2, utilization 58.6%)
bench, coverage          2.0-cycle line interval, 14-cycle latency; 100% lines,
                         99.2% branches; mutants 29 of 30 and 18 of 20
=======================  ==============================================================

6 Clock arrival and port budgets
================================

scripts/analysis/clock_view.tcl read the sign-off run's own timing setup of
mode ``func`` (libraries, extraction, constraints and derates) at SS and FF.
Over the 12,886 clk flops:

=========  ==================  ==================  ==============
Corner     Late arrival        Early arrival       Spread
=========  ==================  ==================  ==============
SS         446.9 to 474.7 ps   387.4 to 418.7 ps   27.8 ps (late)
FF         276.1 to 304.0 ps   242.0 to 266.0 ps   24.0 ps (early)
=========  ==================  ==================  ==============

The late spread at SS equals the trim's figure (section 4) and meets the
30 ps target; r14's was 46.7 ps. The 10,018 flops behind clock gates spread
27.6 ps at SS and the 2,868 free ones 24.4 ps. With the 5% derates, the
latest late and the earliest early arrival lie 87.3 ps apart at SS (r14:
100.3 ps). The sign-off run's port skew check gave 12.3 ps at SS around a
mean arrival of 433.2 ps (limit 47.1 ps).

scripts/analysis/port_slack.tcl gave the worst slack of each port group at
SS, TT and FF in the same setup; the table stands in Maracayo-CKC
Integration Notes, section 12. The least room: ``cr_ready`` setup at SS,
16.1 ps; ``scan_in`` hold at FF, 2.6 ps; ``ring_in_data`` hold at FF,
10.5 ps.

7 The project's own checks
==========================

Each ran within ``make signoff`` on r16's final database, and each
bad-input step failed its check as it must.

==============================  ==================================================
Own check                       Result
==============================  ==================================================
Floorplan, outline, chains      pass on the floorplan and on the final database
Scan shift, final netlist       17 chains of 401 to 806 flops (13,283), 1,628 shift
                                cycles at 100 MHz; the swapped pair is caught
Four-state reset check          no unknown control output; the bad input, with
                                ``cr_valid``'s reset taken out, is caught
LANES 5 bench                   passes
Slices after routing            100.0% of 3,072 registers within 1 um; the sites
                                moved 2 um east give 0.0%
SLVT share                      11.0% of 80,208 cells (8,855 SLVT; limit 32%);
                                the same database fails a 1% limit
Hand-off views                  ``handoff check: PASS`` (GDS, LEF with 1,228 south
                                and 58 west pins in order, Liberty SS and FF,
                                netlists, SPEF, SDC); the abstract with
                                ``rd_data[0]`` on the north edge fails it
Clock spread (clock_view.tcl)   27.8 ps at SS, target 30 ps (section 6)
==============================  ==================================================

8 The command as a whole
========================

``make signoff THREADS=8`` ran from 03:51 to 08:29 (278 minutes) and ended
``signoff: 18 passed, 0 failed``. ``flow-all`` took 14,504 s and the
sign-off run 1,144 s.

.. image:: pictures/r16_route.png
   :width: 640

9 Where the clock insertion goes
================================

``scripts/analysis/clock_insertion.tcl`` walks the clock path of every
``clk`` flop back to the port in the sign-off run's own timing setup (its
libraries, extraction, constraints and 5% derates) and puts each stage's
delay, wire and cell together, in a class. It ran on r15's database, whose
tree up to the ECO is r14's (the same stages with the same results), at SS
and FF.

=====================================  ==============  ==============
Mean over the flops, SS (FF), ps       free (2,868)    gated (10,018)
=====================================  ==============  ==============
Arrival                                466.3 (285.0)   461.2 (289.2)
Tree buffers above any gate            302.6 (183.2)   244.8 (159.8)
Tree builder's delay buffers           133.0 (82.2)    85.0 (51.9)
Clock gate                             --              22.6 (12.5)
Flow's balancing buffers               29.8 (18.8)     32.8 (19.9)
Tree buffers below the gate            --              74.5 (43.4)
=====================================  ==============  ==============

Without the two kinds of delay buffer, the gated flops' paths would reach
them at 311.8 to 393.7 ps at SS and the free flops' at 292.3 to 318.5 ps.
The tree builder pads every path up to the slowest, and the flow's balancing
adds about 30 ps more to bring the groups into their window, so 115 to
163 ps of the insertion is padding. The slowest unpadded paths end at the
gated flops with three buffer levels below their gate: 861 flops of
``u_input.gen_entry[]``, 122 of ``u_input`` and 382 of
``u_trial_sequencer``. The
next group, ``u_input.gen_line_slice[]``, reaches 371.9 ps. The free flops'
own tree has nine levels (two root buffers, two roots of the register tree
and five levels down to the leaves).

So the insertion is set by the deepest gated subtree and by the six levels
of the trunk above the gates (245 ps at SS). Lowering it needs those largest
gated subtrees split so that none needs a third level, which would take the
slowest unpadded path to about 372 ps, and a shallower trunk; both are
changes to the tree step that need a run of their own. Neither was made.

11 The Liberty models' clock-to-output residue
===============================================

r14's model comparison left a residue of up to 30.3 ps at SS on
``cr_valid`` (runs/r14_handoff_models.rst). In one OpenROAD session with
r15's database, its SS extraction and the models' constraints, with the
derates set to 1, ``report_checks -to cr_valid`` gives the path below (the
clock part shortened), and ``write_timing_model`` in the same session gives
the same ``cr_valid`` arc as the hand-off model (634.7 ps at 5 fF).

.. code-block:: text

   431.883   u_return_buffer.cr_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   537.235 v u_return_buffer.cr_valid$_SDFF_PP0_/QN
   567.430 ^ _057365_/Y (INVx1_ASAP7_75t_L)
   629.649 ^ output1283/Y (BUFx2_ASAP7_75t_L)    21.9 fF, slew 148.6 ps
   665.338 ^ cr_valid (out)                        slew 180.1 ps

The port buffer ``output1283`` sits 128.1 um from the ``cr_valid`` pin, and
its wire to the pin takes 35.7 ps. The model carries that wire only as the
pin's capacitance (16.9 fF); its arc ends at the buffer with the wire as a
lumped load (about 5 ps more in the buffer), so it reads 30.6 ps less than
the database. ``scripts/analysis/port_wires.tcl`` times every output's wire
so on r15: 30 of the 558 outputs have more than 10 ps between their driver
and their pin and 7 more than 20 ps, all ``cr_data``, ``cr_valid`` and
``queue_almost_full`` with their port buffers 45 to 128 um from the pin.
The residue is therefore the port nets' wire delay. ``make
handoff-compare`` on r16's views, after ``make signoff``, gave ``handoff
compare: 40 figures, 0 failed``, with ``cr_valid`` at 635.0 ps in the SS
model against 698.6 ps in the database, as on r14. The parent should take
the clock-to-output of these outputs from the database's figures or add the
wire; placing the port buffers at their pins is the fix in the block, and
was not made.

12 Misses and what was not checked
==================================

* Setup +5.5 ps at SS and hold +2.6 ps at FF are thin, and the ECO's
  reroute does not repeat exactly from the same inputs (section 3).
* The clock insertion, about 433 ps at SS, was not lowered (section 9).
* The models' clock-to-output arcs leave out the port buffers' wires
  (section 11); the port buffers were not moved to their pins.
* Hold cells: 8,215 at the tree, 179 at global route and 7 in the ECO,
  with the placed scan order and the 10 ps hold margin kept (r12).
* Size: 80,208 placed standard cells against about 48,000 planned
  (ceiling 96,000).

Not checked or not run:

* The insertion and port-wire analyses (sections 9 and 11) ran on r15's
  database, not on r16's; r16's tree up to the ECO is the same, and its
  trim swapped 148 cells where r15's swapped 147.
* The ECO's retry after DRT-1231 did not run, since no DRT-1231 came.
* The block is flat, so the flat-timing script across a hierarchy does not
  apply and was not run.

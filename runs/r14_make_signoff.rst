=====================================================================
r13 and r14: make signoff from a clean checkout, the release run
=====================================================================

.. ---------------------------------------------------------------------------
.. r14_make_signoff.rst
.. One make signoff from a clean clone with an empty build folder
.. ---------------------------------------------------------------------------

1 Cause
=======

r11 signed off, but its stages up to the route were r10's, so the block
had not been built and signed off by one command on the current flow. Two
such runs were made, each ``make signoff THREADS=8`` in a clean clone with
an empty build folder.

r13, 0bba88e
   The wire model of r12a and the placed scan order (``SCAN_LEAF_ORDER =
   0``, since the leaf order cost about 20 ps of setup at global route in
   r12c). The run reached the end of its flow, and its sign-off run had
   passed every check it had reached when the machine it ran on was shut
   down. Its build folder was lost with the machine, so its figures below
   are those read from its logs while it ran, and none of its checks can be
   read again.
r14, 7466464
   r13's flow with one change to the clock spread trim (section 5), which
   runs after the ECO. Every stage before the trim has the same inputs as
   r13's, and at the pinned thread counts each came out the same up to the
   ECO's reroute, which did not (section 4). r14 is the release run of the
   block.

2 Stages to global route
========================

Both runs went through the same stages with the same results up to the
ECO's reroute. The times are r14's (synthesis 2 min 6 s, floorplan under a minute,
placement 4 min 37 s, scan stitching 39 s, tree 5 min 35 s, global route
10 min 20 s).

=================================  ==================================
After the tree                     r13 and r14
=================================  ==================================
Leaf drivers moved (FLW-0954)      59, farthest 62.3 um
Delay buffers (FLW-0952)           1,087
Spread over the clk flops, SS      22.4 ps (466.8 to 489.2 ps)
Scan order                         as placed (FLW-0905)
Hold buffers inserted (RSZ-0032)   8,215
=================================  ==================================

=================================  ==================================
After global route                 r13 and r14
=================================  ==================================
Overflow                           0
Wire                               1,077,368 um
Slew repair                        20 buffers in 11 nets
Setup after repair                 -19.6 ps (8 endpoints)
Hold after repair                  +10.0 ps (179 buffers)
=================================  ==================================

These are r12a's figures: the stages before the route are r12a's with the
placed scan order. The worst setup endpoint is the enable of the clock gate
``u_return_buffer.gen_stage_slice[6].u_next_gate``.

3 Detailed route
================

The route ran as one chunk in single router steps, as in r10, and reached
no violation after six steps with no antenna repair needed. r13 and r14
gave the same counts step by step. The steps took 7,213 s in r14, and the
whole stage 6,953 s in r13.

======  ===================  ==========  ========
Step    Window               Violations  Time
======  ===================  ==========  ========
first   iteration 0          36,238      1,114 s
1       offset 0             15,832      2,634 s
2       offset -1            976         1,298 s
3       offset -2            56          282 s
4       offset -3            22          435 s
5       offset -4            22          381 s
6       offset -5            0           1,069 s
======  ===================  ==========  ========

Routed wire: 945,810 um after the first step (r10: 36,534 violations
after its first step). The leaf scan order, which halved the tree's hold
cells in r12c, is off (section 1), so the route carries the 8,394 hold
cells of the tree and global-route repairs.

4 Timing ECO
============

The ECO stage ran in passes (eco_loop.sh). The log of its passes, with
r13's figures as read while it ran:

.. code-block:: text

   judge, routed extraction:  setup -76.0 ps (TNS -7,948.6 ps) at SS, hold -9.8 ps at FF
   pass 1, swaps:             1,496 cells to SLVT (8 slew drivers), setup -45.4 ps, hold -9.8 ps; repair
   pass 1, repair at 3 ps:    53 buffers in 31 slew nets, 2 cells resized, 7 hold buffers;
                              estimate setup +3.3 ps, hold +5.7 ps; 593 nets routed again
   pass 1, extracted:         setup -1.9 ps, hold +2.3 ps (gap 5.2 ps)      r13: +1.8 ps, +2.3 ps
   pass 2, swaps:             1 cell to SLVT, setup +3.7 ps, hold +2.3 ps; keep   r13: +6.3 ps, +2.3 ps

The two runs part at the ECO's reroute of the 593 nets, which is the first
step of the flow that did not repeat exactly at the pinned thread count:
r14's route steps left 6,197, 2,129, 59, 8, 8 and 0 violations, r13's
6,196, 2,232, 119, 5 and 0. The extraction after it differed by 3.7 ps of
setup, and the second pass's swap closed both.

After the swaps, the worst path of pass 1 (read on r13, whose ECO was the
same up to that point) ran from
``u_mac_engine.inline_done_id[0]`` to ``gen_stage_slice[6].head[33]``, through
a placement buffer (``place12562``, BUFx12f) that sits about 18 um west of
the nearest of its 28 loads and drives 37 fF of wire; the repair's slew
buffers split such nets. The ECO stage took 4,510 s in r13 and about
83 minutes in r14.

5 Clock spread trim
===================

The trim (clock_trim.tcl) extracts the ECO's database and, in rounds,
swaps LVT clock cells whose subtrees end late to their SLVT twins. Its
floors are the worse of the value before and 2 ps. In r13 its only round
was undone whole, and 7466464 made the trim undo only the swaps above the
launch clocks of the failing hold paths. In r14 that undo found nothing,
and the round was again undone whole:

.. code-block:: text

   clk before the trim: 12886 flops, SS arrival 450.3 to 497.0 ps, spread 46.7 ps; setup 3.7 ps, hold 2.3 ps
   Trim window 450.3 to 478.3 ps; floors: setup 2.0 ps, hold 2.0 ps
   Trim round 1 undone: its 73 swaps left setup 2.5 ps, hold 1.0 ps
   Trim: 0 clock cells swapped to SLVT

So the final database keeps the routed tree's spread of 46.7 ps at SS
(r13: 46.6 ps), against the 30 ps target.

Cause. A copy of the plan step that reported the hold paths under the floor
(on r14's ECO database, in a folder of its own) found one path:
``scan_in[0]`` to ``u_input.sample_tag[1]``'s scan input, at +1.0 ps at
FF. The input delays name a port register's clock pin as their
``-reference_pin`` (``u_input.gen_entry[3].gen_slice[6].slice[62]``, the
register nearest the mean arrival), so an input is launched when the clock
reaches that register. Round 1 swapped ``clkbuf_0`` of that slice's gated
clock to SLVT, which launched every input earlier and took 1.3 ps of hold
from the shortest input path. The undo of 7466464 skipped paths that start
at a port, so it found no swap to undo.

Change after r14. The trim now takes an input's launch to be its reference
register's clock, and leaves a swap that was undone for hold out of later
rounds (5b0d33a, after the release). Its plan step on r14's ECO database,
in a separate folder and not through ``make signoff``:

.. code-block:: text

   Trim round 1: 1 swaps on the launch clocks of hold paths undone; setup 2.5 ps, hold 2.3 ps
   clk after trim round 1 (72 swaps): 12886 flops, SS arrival 447.4 to 487.8 ps, spread 40.4 ps
   clk after trim round 2 (53 swaps): 12886 flops, SS arrival 447.4 to 482.8 ps, spread 35.4 ps
   clk after trim round 3 (7 swaps):  12886 flops, SS arrival 447.4 to 481.5 ps, spread 34.2 ps
   clk after trim round 7 (2 swaps):  12886 flops, SS arrival 447.4 to 478.2 ps, spread 30.8 ps
   Trim, corner slow: worst setup 2.4 ps, worst hold 16.0 ps
   Trim, corner fast: worst setup 190.7 ps, worst hold 2.3 ps
   Trim: 134 clock cells swapped to SLVT

Rounds 4 to 6 each swapped one cell and undid it for hold. The spread came
to 30.8 ps, still 0.8 ps over the target, because the window stayed
anchored at the first round's earliest flop while round 1 moved that flop
2.9 ps earlier, and after round 7 no subtree was left whose earliest flop
would stay in the window.

A second change after r14 (aaec253) starts the window again at the
earliest flop after each round. Its plan step on the same database:

.. code-block:: text

   clk after trim round 1 (72 swaps): 12886 flops, SS arrival 447.4 to 487.8 ps, spread 40.4 ps; setup 2.5 ps, hold 2.3 ps
   clk after trim round 2 (52 swaps): 12886 flops, SS arrival 446.8 to 483.2 ps, spread 36.3 ps; setup 2.4 ps, hold 3.7 ps
   clk after trim round 3 (20 swaps): 12886 flops, SS arrival 446.9 to 477.8 ps, spread 30.9 ps; setup 2.4 ps, hold 3.7 ps
   clk after trim round 4 (3 swaps):  12886 flops, SS arrival 446.9 to 474.7 ps, spread 27.8 ps; setup 2.4 ps, hold 3.7 ps
   Trim, corner slow: worst setup 2.4 ps, worst hold 15.8 ps
   Trim, corner fast: worst setup 192.9 ps, worst hold 3.7 ps
   Trim: 147 clock cells swapped to SLVT

Neither change ran within r14, so the release database is r14's,
untrimmed. Run r15 then took r14's build folder from its ECO
database on, with a clone moved to aaec253: ``make flow-all THREADS=8``
redid only the trim (the same plan as above, 147 swaps) and the finishing
stage, and ``make signoff-run THREADS=8`` ran the whole sign-off on the
result in 21 minutes:

.. code-block:: text

   SIGNOFF PASS maracayo_ckc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

======================  =====================  =====================
Figure                  r14 (release)          r15 (trimmed)
======================  =====================  =====================
setup/func/SS           +3.7 ps                +2.4 ps
hold/func/SS, TT, FF    +13.8, +13.9, +2.1 ps  +11.0, +11.3, +2.6 ps
clk late spread, SS     46.7 ps                27.8 ps
clk early spread, FF    28.5 ps                24.2 ps
late to early, SS       100.3 ps               87.4 ps
port skew, clk, SS      20.3 ps                12.2 ps
mean arrival, clk, SS   443.8 ps               433.1 ps
IR drop, VDD            2.255%                 2.255%
power at TT             66.18 mW               66.28 mW
======================  =====================  =====================

The spreads are clock_view.tcl's on each run's sign-off timing setup. r15
meets the 30 ps target at SS. It is not a ``make signoff`` from a clean
checkout, and the project's own checks (scan shift, slices, SLVT share,
floorplan, hand-off views) were not run on its database.

6 Sign-off run
==============

Within ``make signoff``, ``signoff run signoff/maracayo_ckc.toml -j 8`` ran
on r14's GDS and final database in both modes and at every corner, in
1,233 s, with signoff/pending empty:

.. code-block:: text

   SIGNOFF PASS maracayo_ckc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had no lock to compare with from the clone's folder, so it
was not applicable there; the release run below compared it. r13's run had
passed lock, placement, size, structure, grid, crossings, design, equiv,
parasitics, electrical, slack (42 of 42), bench, corners, macros, coverage,
LVS and power when its machine was shut down; its remaining checks never
ran.

Then ``signoff run signoff/maracayo_ckc.toml --release -j 6`` ran on the same
build from the same clone, with the lock beside it, in 24 minutes:

.. code-block:: text

   SIGNOFF PASS maracayo_ckc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures below are r14's sign-off run's own (report.json).

=======================  ==============================================================
Item                     r14
=======================  ==============================================================
setup/func/SS            +3.7 ps, ``inline_done_id[0]`` to ``gen_stage_slice[0].head[58]``
setup/func/TT, FF        +128.8 ps, +185.0 ps (both at ``cr_ready`` to a slice gate enable)
hold/func/SS, TT, FF     +13.8 ps, +13.9 ps, +2.1 ps (FF: ``scan_in[0]`` to
                         ``u_input.sample_tag[1]``'s scan input)
output hold, FF          +35.5 ps (``scan_out[14]``)
slew, SS / TT / FF       0 pins over, worst 0.296 / 0.268 / 0.274 ns (limit 0.32)
capacitance              0 pins over, worst 17.9 fF at FF (limit 23.04)
clock slew at TT         51.8 ps (limit 60)
port skew, clk           20.3 ps at SS (limit 47.1), mean arrival 443.8 ps
IR drop                  2.255% VDD (15.8 mV), 2.091% VSS (14.6 mV)
routing, DRC, LVS        pass, 0 router violations, 949,261 um of wire, 974,866 vias
power, workload at TT    66.18 mW (macros 33.31, clock 8.11, leakage 0.99)
placed cells             80,208 (cell area 12,365 um2, utilization 58.6%)
record                   every figure within 2% of runs/signoff.csv (r11's)
=======================  ==============================================================

The worst setup path runs from ``u_mac_engine.inline_done_id[0]`` into the
return buffer's stage slices, the class that has bound since r10. The hold
figure at FF is the path of section 5: the scan input of chain 0 into the
first flop of the chain, an input launched at its reference register.

7 Clock arrival and port budgets
================================

scripts/analysis/clock_view.tcl read the sign-off run's own timing setup of
mode ``func`` (libraries, extraction, constraints and derates) at SS and FF.
Over the 12,886 clk flops:

=========  ==================  ==================  ==============
Corner     Late arrival        Early arrival       Spread
=========  ==================  ==================  ==============
SS         450.3 to 497.0 ps   396.7 to 432.9 ps   46.7 ps (late)
FF         276.8 to 312.2 ps   244.0 to 272.5 ps   28.5 ps (early)
=========  ==================  ==================  ==============

The late spread at SS equals the trim's figure (section 5), and misses the
30 ps target. The 10,018 flops behind clock gates spread 40.4 ps at SS and
the 2,868 free ones 34.2 ps. The sign-off run's port skew check, over the
1,258 port registers of ``clk``, gave 20.3 ps at SS against its limit of
47.1 ps, around a mean arrival of 443.8 ps (TT 335.6 ps, FF 273.9 ps;
``ring_clk`` 131.9, 96.4 and 76.2 ps).

scripts/analysis/port_slack.tcl gave the worst slack of each port group at
SS, TT and FF in the same setup; the table stands in Maracayo-CKC
Integration Notes, section 12. The least room: ``cr_ready`` setup at SS,
13.5 ps; ``scan_in`` hold at FF, 2.1 ps; ``ring_in_data`` hold at FF,
10.5 ps.

8 The project's own checks
==========================

Each ran within ``make signoff`` on r14's final database, and each
bad-input step failed its check as it must.

==============================  ==================================================
Own check                       Result
==============================  ==================================================
Floorplan, outline, chains      pass on the floorplan and on the final database
                                (die 265.68 x 133.92 um, 51.8% starting
                                utilization, 1,228 south and 58 west pins in order)
Scan shift, final netlist       17 chains of 401 to 806 flops (13,283), 1,628 shift
                                cycles at 100 MHz; the swapped pair is caught
Four-state reset check          no unknown control output; the bad input, with
                                ``cr_valid``'s reset taken out, is caught
LANES 5 bench                   passes
Slices after routing            100.0% of 3,072 registers within 1 um
SLVT share                      10.9% of 80,208 cells (8,707 SLVT; limit 32%)
Hand-off views                  ``handoff check: PASS``; the abstract with
                                ``rd_data[0]`` on the north edge fails it
==============================  ==================================================

The clock spread is the project's own target and is not met (section 7).

9 The command as a whole
========================

``make signoff THREADS=8`` ran from 22:08 to 02:47 (278 minutes) and ended
``signoff: 18 passed, 0 failed``. ``flow-all`` took 14,439 s and the
sign-off run 1,233 s.

.. image:: pictures/r14_route.png
   :width: 640

10 Misses and what was not checked
==================================

* The clock spread at SS, 46.7 ps against the project's 30 ps target
  (sections 5 and 7). The two trim changes after r14 reach 27.8 ps in the
  plan step on r14's database and have not run through a whole ``make
  signoff``.
* Setup +3.7 ps at SS and hold +2.1 ps at FF are thin. The ECO's reroute
  did not repeat exactly between r13 and r14 at the same thread counts
  (section 4).
* Hold cells: 8,215 at the tree, 179 at global route and 7 in the ECO,
  with the placed scan order and the 10 ps hold margin kept (r12).
* Size: 80,208 placed standard cells against about 48,000 planned
  (ceiling 96,000).

Not checked or not run:

* r13's sign-off run stopped with its machine; its checks after power
  never ran, and its figures cannot be read again.
* The lock check was not applicable in the run within ``make signoff``,
  whose clone had no lock beside it; the release run compared it.
* The ECO's retry after DRT-1231 did not run, since no DRT-1231 came.
* The trim changes after r14 were judged by their plan step and by r15's
  sign-off run; the project's own checks were not run on r15's database,
  and no ``make signoff`` from a clean checkout has run with them.
* The clock-to-output residue of the models (runs/r14_handoff_models.rst)
  was not traced.
* The block is flat, so the flat-timing script across a hierarchy does not
  apply and was not run.

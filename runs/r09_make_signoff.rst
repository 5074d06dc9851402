=======================================================
r09: one make signoff, the ECO's route, the status grid
=======================================================

.. ---------------------------------------------------------------------------
.. r09_make_signoff.rst
.. The first make signoff from a clean checkout, the ECO's first route step,
.. and a supply grid of its own for the status SRAM
.. ---------------------------------------------------------------------------

1 Cause
=======

r08 left two things that a rerun of the same flow could not change
(runs/r08_spread_placement.rst, sections 5 and 6).

* The timing ECO on the routed database stopped in its routing. Its first
  single router step ran in ripup mode 1, which reroutes every net in each
  window, and had 53,613 violations at 60% of the die, so no repaired
  database was written.
* The static drop was 5.61% on VDD and 6.14% on VSS at the status SRAM, the
  one 64x28 macro, against 3%. The signoff run's current file showed the
  macro's whole current (2.6 and 2.3 mA from the two sides) coming along a
  single M6 strap from the nearest M7 straps, up to 10 um away, and down
  through three M5 straps. Every other pin in the block stayed within 2.3%.

2 Change
========

r09 is ``make signoff THREADS=8`` on a clean clone of a3171fd with an empty
build folder: the whole flow to GDS with the timing ECO, the whole sign-off
run, and every check of the project's own. Two things changed from r08.

ECO route (ade31f7)
-------------------

The ECO's first route step now has the settings of the router's own first
pass on a routed database, in its incremental ripup mode (mode 3): it routes
the nets without wires and keeps every other wire. On the platform's gcd
example, with the wires of every tenth signal net destroyed, the step gave
49 violations, exactly the router's own first pass (``detailed_route
-droute_end_iter 0``), in 8.9 s against 9.5 s; the same step in ripup mode
1 gave 78 in 14.9 s. Both then reached no violation in one repair step.

Status SRAM grid (a3171fd)
--------------------------

The 64x28 now sits under an M8 pair of the mesh (place_macros.tcl, 7 um
lower than in r08) and has a grid of its own up to it (pdn.tcl): M5 straps
at 0.675 um pitch, four M6 pairs and five M7 pairs over the macro, joined to
the M8 pair right above it. The variants were compared on r08's floorplan
with OpenROAD's own drop analysis, the macros alone drawing current at the
slow corner (0.63 V) and the M9 straps as sources. This analysis gave 5.85%
for r08's grid, against the sign-off run's 5.61% on the whole design.

=====================================================  =========  =========
Grid over the 64x28 (macros alone, slow corner)        VDD        VSS
=====================================================  =========  =========
r08: M5 at 5.4 um on the core's single M6 pair         5.85%      6.36%
M5 at 1.35 um                                          5.01%      5.45%
M5 at 0.675 um                                         4.88%      5.25%
under an M8 pair, own M5, M6 and M7 up to it (r09)     1.35%      1.26%
=====================================================  =========  =========

With the r09 grid the worst macro pin is no longer the status SRAM but
``u_trial_queue.gen_macro[1]`` (1.35%), and the floorplan check passes (18
items).

3 ECO probe on r08
==================

The new first step ran once on r08's routed database, beside r09's first
stages. The repair was r08's (1,955 changed nets, 1 net at a route
violation). The first step took 17 min 56 s on ten threads and left 14,831
violations (13,029 at 100% of its windows), where the ripup-mode-1 step had
53,613 at 60%. The kernel then stopped the probe for lack of memory (35 GB)
when r09's detailed route started beside it, so its repair steps were not
seen. A script meant to hold r09's route while the probe ran matched the
wrong command line and held nothing.

4 Flow stages
=============

The stages before the route ran in 27 minutes. The tree and global route
came out close to r08's; the status SRAM's move changed the placement around
the return buffer, where the worst setup endpoint after the tree is a clock
gate's enable.

=================================  ================  ================
After the tree                     r08               r09
=================================  ================  ================
Setup after repair                 +0.05 ps          -14.9 ps (4 endpoints)
Hold after repair                  +10.0 ps          +10.0 ps
Hold buffers inserted (RSZ-0032)   3,605             8,214
SRAM clock pin spread, SS          20.9 ps           24.0 ps
Stage time                         416 s             363 s
=================================  ================  ================

=================================  ================  ================
After global route                 r08               r09
=================================  ================  ================
Overflow                           0                 0
Wire                               1,078,052 um      1,079,248 um
Setup after repair                 -5.6 ps           -8.5 ps (2 endpoints)
Hold after repair                  +10.0 ps          +10.0 ps (159 buffers)
Stage time                         598 s             700 s
=================================  ================  ================

5 Detailed route
================

The route stage ran as in r08: one chunk, the first step with iteration 0's
settings, then repair steps in the same process. It reached no violation
after seven steps, and the route's end found no antenna violation, so no
repair round was needed. The stage took 6,321 s (r08: 4,993 s), with a peak
of 33.4 GB.

======  ===========  =================  =================
Step    Window       r08 violations     r09 violations
======  ===========  =================  =================
first   iteration 0  35,723             35,674 (19 min 43 s)
1       offset 0     15,517             15,149 (35 min 6 s)
2       offset -1    620                1,033 (18 min 10 s)
3       offset -2    9                  32 (4 min 3 s)
4       offset -3    4                  14 (6 min 16 s)
5       offset -4    4                  14 (5 min 4 s)
6       offset -5    1                  8 (10 min 43 s)
7       offset -6    1                  0 (20 s)
======  ===========  =================  =================

6 Timing ECO
============

The ECO's judge extracted the routed database and timed both corners:
setup -59.3 ps at the slow corner (TNS -4.342 ns) and hold -7.9 ps at the
fast corner, so it chose a repair. The repair ran on that extraction.

.. code-block:: text

   repair_design: 5 slew violations, 8 buffers in 5 nets
   setup:  -59.314 ps, 265 endpoints  ->  -4.060 ps, 5 endpoints, TNS -4.6 ps
           (274 cells resized, 10 buffers, 2 clones, 14 pin swaps)
   hold:   -7.936 ps  ->  +6.529 ps, 2 buffers (RSZ-0064: short of the 10 ps margin)
   1,203 changed nets routed again

The first route step kept every other wire and left 9,344 violations; the
first repair step left 3,594.
The second repair step then stopped the router at 70% of its windows, after
8 min 53 s:

.. code-block:: text

   [ERROR DRT-1231] Pin u_input.gen_entry\[3\].rebuilt\[54\]$_DFF_P_/D does not have access point
   Error: eco.tcl, 350 DRT-1231

That flop's net was not among the 1,203 that the repair changed: the wires
routed around it left its pin no access point. The ECO stage failed, so
``make flow-all`` failed, and every later step of ``make signoff`` that
needs the final database failed with it (signoff: 9 passed, 7 failed, in
200 min 44 s). The steps that need no final database passed: the floorplan
check and its bad input, the chain check on the stitched database and its
bad input, the LANES 5 bench, and the four-state reset check and its bad
input. Two bad-input steps, scan-shift-fails and slvt-fails, also passed,
but only because the missing final database made their checks fail: neither
tells that failure from the one it is meant to see (slvt-fails does not
read the reason, and scan-shift-fails accepts any line that starts with
``FAIL scan-shift``). Each now requires the failure it looks for: a share
over the limit, and a flop of chain 5 holding another position's bit. Each
was then seen to fail with a missing database or netlist, and to pass on its
real bad input with r09's final database.

``flow/scripts/eco.tcl`` now catches DRT-1231, reads the pin from the
step's log, destroys that net's wires too and runs the route again from its
first step (3133c5a). That retry has not yet run on the block.

7 The routed database without the ECO
=====================================

So that every later check could run on r09's routed database, the ECO stage
ran again in the same build folder with both triggers at -1000 ps
(``ECO_SETUP_TRIGGER=-1000 ECO_HOLD_TRIGGER=-1000 make flow-all``). Its judge
then kept the routed database, and the finishing stage filled and streamed
it. The whole sign-off run and the project's own checks ran on that
database, each as one command, as ``make signoff`` would have run them.
These figures are therefore those of the route without the timing repair.

.. image:: pictures/r09_route.png
   :width: 640

8 Whole sign-off run
====================

``signoff run signoff/maracayo_ckc.toml -j 8 --record`` ran on that GDS and
database in both modes and at every corner, in 18 minutes, from the same
clean clone. Every check ran. Its verdict was SIGNOFF FAIL: ir and routing
failed only because their pending rows, written for r08, had nothing under
them any more (both now pass), and slack failed on hold misses at SS and TT
that no pending row covered.

==========  =====================================  =====================================
Check       r08                                    r09
==========  =====================================  =====================================
routing     1 M4 spacing violation                 0 violations, passes
ir          5.61% VDD, 6.14% VSS (status SRAM)     2.25% (15.8 mV), passes
setup, SS   -70.4 ps, 472 endpoints, -8.651 ns     -59.3 ps, 256 endpoints, -4.342 ns
hold        -1.0 ps at FF (4 SRAM pins)            -3.3 ps SS, -4.1 ps TT, -4.5 ps FF,
                                                   scan_in[0] to u_input.sample_tag[1] SI
electrical  66 slew pins at SS, 11 at TT and FF    42 at SS, 25 at TT, 28 at FF
                                                   (worst 0.405 ns)
clocks      12 clock pins over 60 ps at TT         6 over 60 ps at TT (worst 90.0 ps)
drc         passes (76 of 378 windows)             passes (76 of 378 windows)
==========  =====================================  =====================================

Function, bench, coverage, mutants, equivalence, gate simulation, netlist,
structure, grid, placement, macros, power, crossings, constraints, LVS and
DRC pass. The recorded figures (runs/signoff.csv): 12,320 um2 of cells,
948,683 um of wire, 66.0 mW, line interval 2.0 cycles and latency 14
cycles. The cells are 79,848 without taps and fill.

signoff/pending now holds rows for these misses only. A partial run
(``--only slack,electrical,clocks,ir,routing``) on the same database with
the new rows gave SIGNOFF PARTIAL: ir and routing pass, and slack,
electrical and clocks are OPEN, each miss under its row.

9 The project's own checks
==========================

Each ran as one command on the final database, and each bad-input run
failed as it must.

==============================  ==============================================
Own check                       Result
==============================  ==============================================
Floorplan, outline, chains      passed on the final database
Slices after routing            100% of 3,072 registers within 1 um
SLVT share                      9.1% of 79,848 cells (limit 32%)
Scan shift, final netlist       17 chains of 401 to 806 flops shift correctly
                                (13,283 flops, 1,628 shift cycles)
Clock spread, final extraction  clk 47.6 ps at SS, 34.2 ps at FF (target 30);
                                ring_clk 9.6 ps at SS
==============================  ==============================================

.. code-block:: text

   SKEW clk      flops 12886  SS late   451.3 ..   498.9 ps  spread   47.6 ps   FF early   236.1 ..   270.3 ps  spread   34.2 ps
   SKEW ring_clk flops   405  SS late   136.0 ..   145.6 ps  spread    9.6 ps   FF early    64.5 ..    69.8 ps  spread    5.2 ps

10 Misses and their causes
==========================

* Setup and hold, and the data slews: these are the route's figures without
  the timing repair, which stopped on DRT-1231. The repair on the same
  extraction had reached setup -4.1 ps (5 endpoints) and hold +6.5 ps in the
  resizer's view before its route stopped (section 6). The hold misses sit
  on one scan input path into ``u_input.sample_tag[1]``.
* Clock slew: on r08's final database the worst clock pins are all flops of
  the gated ``u_input.gen_entry[N].context_clk`` trees. Their leaf buffers
  (BUFx8, six to eight flops each) stand 46 to 53 um from the centre of
  their flops, near the clock gates, so each leaf net runs that far; 56 of
  3,076 clock nets have a driver over 20 um from their sinks' centre. r09's
  worst pins are flops of the same trees. A fix is to move such leaf buffers
  to their sinks before the tree is balanced (post_cts.tcl); it has not been
  made.
* Clock spread: 47.6 ps at SS on the routed extraction against 24.0 ps
  estimated after the tree, on the same M5 wire model as r08.

11 Not checked
==============

``make signoff`` did not reach GDS as one command: its ECO stage stopped, and
the sign-off run and the project's own checks ran afterwards on the routed
database without the repair, each as one command. The ECO's DRT-1231 retry
(3133c5a) has not run on the block. The DRC deck ran on 76 of the die's 378
windows, as it draws them. The drop analysis of section 2 ran on the macros
alone; the sign-off run measured the whole design.

=====================================================================
r23: make signoff with leaves of at most 32 flops under each gate
=====================================================================

.. ---------------------------------------------------------------------------
.. r23_make_signoff.rst
.. Clean make signoff of the gate leaves of 32 flops
.. ---------------------------------------------------------------------------

1 Cause and fix
===============

A clean ``make signoff`` of 95ed754 fails sign-off on three clk flop pins
with 60.4 ps of slew at TT against 60 ps, all among the 64 flops of
``u_input.gen_sample_slice[0]``, and on the record. The tree script let a
clock gate's buffer drive up to 64 flops within 20 um on one net (a
BUFx16f), and the router puts the nets that reach flops on M2 and M3, so
such a net's slew follows its span and load rather than its driver. On
r23's tree database with placement parasitics, a BUFx24 in place of the
BUFx16f moved the worst of those pins by 2 ps only (33.7 to 31.7 ps at TT),
so a stronger driver was not taken.

8282906 splits every gate's flops into leaves of at most 32 within 20 um,
each under a BUFx12 at their centre, as the specification's level table
gives. The tree then has 1,479 leaf buffers (r21: 1,425), and before and
after balancing the flops span about what they did in r18:

.. code-block:: text

   [INFO FLW-0958] Clock tree of clk: 16 regions, 435 gates, 2868 free flops, 1479 leaf buffers, 1 repeaters over 196 um from the pin
   [INFO FLW-0951] clk before balancing: 637 groups, 12886 flops, SS arrival 338.2 to 415.3 ps, spread 77.1 ps
   [INFO FLW-0951] clk with the SRAMs placed: 652 groups, 12886 flops, SS arrival 396.2 to 418.9 ps, spread 22.7 ps

2 Run
=====

r23 is one ``make signoff THREADS=8`` in a clean clone of f27f3bc with an
empty build folder, started at 14:17. The flow took 10,248 s: synthesis
127 s, floorplan 45, placement 69, scan stitching 51, the tree 330, global
route 524 (1,079,143 um, no overflow), detailed route 2,276 in six single
steps, the ECO 6,250, the trim 112 and the finishing stage 242.

The routed database started the ECO 114.8 ps short of setup at SS (r21:
95.7 ps). The first pass's route met DRT-1231 on a scan enable pin that
the repair had not touched, and the route ran again in a new session, as
the ECO is meant to:

.. code-block:: text

   [ERROR FLW-0987] ECO route: DRT-1231 at u_mac_engine.inline_partial\[37\]$_DFFE_PP_/SE; net15441 is listed for the next route session
   eco_loop: route attempt 1 stopped on DRT-1231: net15441 listed, route again
   [INFO FLW-0980] ECO route: first step, 8548 violations
   ...
   [INFO FLW-0980] ECO route: step 10, 0 violations
   eco_loop: pass 2, repair at margin 8.4 ps: estimate 9.227174616832109 ps, extracted setup -27.206903505572583 ps, hold 2.127298345984527 ps, gap 36.4 ps
   eco_loop: pass 3, swaps: setup -0.3881339709598615 ps, hold 2.127298345984527 ps, repair
   eco_loop: final: setup -0.3881339709598615 ps, hold 2.127298345984527 ps

The second pass's extraction came 36.4 ps under its estimate, and the ECO
ended 0.4 ps short of setup on its own extraction. The trim then took the
clk flops from 50.9 to 28.0 ps of spread at SS and setup to +17.6 ps
(582 clock cells to SLVT).

3 Sign-off
==========

The sign-off run within ``make signoff`` (with signoff/pending empty)
gave:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 236 s
         fail slew/func/TT: 7 pins over; worst u_input.gen_entry[5].gen_slice[7].u_gate.u_cell_clone_2/SE 0.322 ns (at most 0.32), ...
         fail slew/func/FF: 16 pins over; worst u_input.gen_entry[5].gen_slice[7].u_gate.u_cell_clone_2/SE 0.3368 ns (at most 0.32), ...
         fail slew/shift/TT: 7 pins over; ...
         fail slew/shift/FF: 16 pins over; ...
   PASS  clocks       16 of 16 items passed, 947 s
   FAIL  record       15 of 17 items passed, 0 s
         fail cell_area_um2: 11788, recorded as 12365 (within 247)
         fail excepted_endpoints: 5744, recorded as 5718 (within 0.02)
   SIGNOFF FAIL maracayo_ckc (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The clock slew at TT is 45.1 ps (r21b: 60.4 ps). The record held release
1.1's figures (r16). ``signoff run signoff/maracayo_ckc.toml --record`` on
r23's build gave the same figures and wrote them to runs/signoff.csv, and a
third run on the build, with the electrical row below in signoff/pending,
gave:

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL maracayo_ckc (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN maracayo_ckc (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every pin over the slew limit is a test enable pin of a cloned clock gate
on one net, net20109. One BUFx24 (``wire20110``, a buffer of the flow's
repair after the tree) drives 75 gate SE pins of
``u_input.gen_entry[0..6].gen_slice[6..7]`` and three gates of
``u_trial_sequencer`` over 33.5 fF of routed wire. The driver's own slew is
12 ps at FF and the pins' slews run from 31 to 337 ps with their distance
along the wire, so the wire's resistance sets them. The net was buffered on
placement estimates after the tree, and no later stage buffers it on routed
wires. This miss stands in signoff/pending.

4 The project's own checks
==========================

Every check of the project's own in ``make signoff`` passed, and each
failed on its bad input: the floorplan, outline and chains on the
floorplan and the final database, the LANES 5 testbench, the four-state
reset check, the starvation release check, the scan shift simulation (17
chains of 401 to 806 flops), the slice measure (100.0% of 3,072 registers
within 1 um), the SLVT share (11.9% of 74,489 cells), the hand-off views
(``handoff check: PASS``) and the models against the database
(``handoff compare: 64 figures, 0 failed``). ``make signoff`` ended at
18:04, 227 minutes after its start, with ``signoff: 21 passed, 1 failed``,
the failed step being the sign-off run.

5 Figures
=========

The table sets r23 against r21b, the continued build of the same flow
before the change, each from its sign-off run.

=====================================  ====================  ====================
Figure                                 r21b                  r23
=====================================  ====================  ====================
Setup WNS, SS / TT / FF                +8.9 / +130.7 /       +17.6 / +123.9 /
                                       +185.1 ps             +174.5 ps
Hold WNS, SS / TT / FF                 +24.0 / +14.1 /       +24.1 / +14.8 /
                                       +6.7 ps               +7.7 ps
Clock slew at TT (limit 60 ps)         60.4 ps               45.1 ps
Spread, clk flops, SS late             28.0 ps               28.1 ps
Mean clk arrival, port registers, SS   376.6 ps              373.9 ps
Port skew at SS                        16.3 ps               14.2 ps
Data slew pins over 0.32 ns            1 at SS               7 at TT, 16 at FF
Placed cells, cell area                74,493, 11,785 um2    74,489, 11,788 um2
SLVT share                             11.6%                 11.9%
Wire                                   954,085 um            955,519 um
Power at the workload, TT              66.65 mW              66.73 mW
Clock power at the workload            8.64 mW               8.69 mW
IR drop, VDD                           2.26%                 2.26%
=====================================  ====================  ====================

6 Not done
==========

The test enable net was not repaired, since a stage that buffers it on the
routed database would need a run of its own. The ECO's estimate missed its
extraction by 36.4 ps in the second pass, which was not traced. The hold
cells by class (hold_classes.py) were not counted for this record.

.. image:: pictures/r23_route.png
   :width: 640

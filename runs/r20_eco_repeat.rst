======================================================
r20: the timing ECO and the clock trim repeated on r16
======================================================

.. ---------------------------------------------------------------------------
.. r20_eco_repeat.rst
.. Repeat runs of the ECO and the trim, causes and fixes
.. ---------------------------------------------------------------------------

1 Cause
=======

From the same routed database at the same thread counts, the timing ECO
took r13 and r16 to +6.3 ps of setup and r14 to +3.7 ps. r14's build folder
still holds its databases, and every one of them from synthesis to
``5_4_routed.odb`` is byte-identical to r16's. The logs of the two ECO
repairs agree line for line up to the router's first step, which left
6,197 violations in r14 (one more Recheck on M2, two more vias) and 6,196
in r16. A later run with r16's ECO course swapped 151 clock cells in its
trim where r16 swapped 148.

r20 ran the ECO's steps and the trim by hand in a build folder of its own,
with the make command line that flow.mk builds (``FLOW_ECO_RUN`` and
``FLOW_TRIM_RUN``, ten threads), on copies of r16's routed database and of
r16's ECO database. Only one of its runs routed at a time, and none while
another detailed route ran on the machine.

2 The ECO before the reroute
============================

The judge and the first swap pass gave r16's figures, and the judge's
extraction was r16's to the byte apart from its date line:

.. code-block:: text

   ECO routed: worst setup -76.0 ps, worst hold -9.8 ps, setup TNS -7948.6 ps
   ECO swap round 1: 1488 cells to SLVT, 0 undone for hold; setup -45.4 ps, hold -9.8 ps
   ECO repair, estimated: worst setup 3.3 ps, worst hold 5.7 ps, setup TNS 0.0 ps
   ECO: 593 changed nets and 0 nets at route violations to route again

The repair step then ran five times from that one swap-pass database, each
stopped where the route begins. Its log was the same line for line each
time, and so were the list of the 593 nets, the netlist
(``write_verilog``), the route guides (``write_guides``, 801,203 guides at
the router) and the preferred access point of each of the 269,522 pins. The
nets left without wires were not, as the next table shows.

=====  ==========================  ===========================================
Run    Signal nets without wires   Beyond the 593 changed nets
=====  ==========================  ===========================================
a, b   1,694                       the same 1,101
c      1,699                       those and five nets at
                                   ``u_input.gen_sample_slice[8].slice[12]``
d      1,699                       those and five others, among them
                                   ``clknet_3_0__leaf_u_input.gen_entry[3].rebuilt_clk``
e      1,694                       the same 1,101 as a and b
=====  ==========================  ===========================================

Counted after each command of the step (runs d and e), the wires go in
three places: ``repair_design`` leaves 101 to 106 nets without wires,
``repair_timing -hold`` 660 to 666 more and ``global_route
-end_incremental`` 911 to 917 more. The changed nets have all lost theirs
by then. The five extra nets of run d lose their wires in
``repair_design`` while their pins and cells end as they were, so they are
never counted as changed. The route takes every net without wires, so
r16's route rerouted 1,694 nets, not the 593 that its log names, and a run
that drops five more starts the router from another database.

3 The router from one database
==============================

The route's first step (the ``route`` proc of eco.tcl, up to its first
count) ran three times, each in a session of its own: twice on run a's
database and once on run b's, whose file differs from a's only in a few
lists of object ids.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6196.
   Recheck              2    297      0    230      0    128      0     36      0      5      0
   Total number of vias = 973512.
   [INFO FLW-0980] ECO route: first step, 6196 violations

The DEF after the step (100,043,780 bytes) and the violation report were
byte-identical in all three, and r16's first step gave the same count and
layer table. From one database the router repeats at ten threads. The
dropped wires are the one difference found before the route, and they
change what the router is given, so they are taken as the cause of the two
courses. r14's own pre-route database was not kept, so this is not shown
for r14 itself.

4 Changes
=========

The repair step of eco.tcl now puts back the wires of every signal net that
lost them but is not among the changed nets, copied from the database that
the step read (``5_5_eco.odb``, held in a second database object). The
route then gets exactly the changed nets, as the script's description
always said. The repair writes its result as ``5_4_eco_unrouted.odb`` with
the list ``5_4_eco_reroute.nets``, and a new step, ``route``, reads it in a
session of its own, routes, repairs antennas, fills and writes
``5_5_eco.odb``. eco_loop.sh runs it after each repair, and the DRT-1231
retry reads that step's own log. A route can now be repeated or compared
from the file.

The trim's ``subtree_ranges`` sorted each level's cells with ``lsort
-unique`` on their database handles. A handle holds the object's address,
which changes from session to session (three sessions gave
``_a831faab6d550000_p_odb__dbDatabase``, ``_a8513556a9550000_...`` and
``_a8a1705de4550000_...``). That order decides the order of candidates of
equal earliest arrival, which is the usual case for a cell and its parent
because they share their earliest flop, and the first of the two to be
swapped marks the other. Each level now keeps the order in which its cells
were reached, which follows the clock pins' order. Taking such ties in name
order instead, as a probe, swapped the root buffer ``clkbuf_0_clk`` in the
first round and ended at 24 swaps (spread 26.7 ps, hold 2.0 ps), so the tie
order is far from neutral.

5 Results
=========

The table gives each item before and after the changes, from one input
database each time.

==============================  ================================  ================================
Item                            Before                            After
==============================  ================================  ================================
Nets without wires at the       1,694 or 1,699, three different   593 in both runs, the changed
route (5 repair runs / 2)       sets                              nets exactly
Pre-route DEF                   a and b identical, c and d not    byte-identical (99,064,410
                                                                  bytes), 1,110 and 1,101 nets
                                                                  put back
Wires put back against the      not applicable                    80,426 nets as before the
swap-pass database                                                repair; 23 list their pins in
                                                                  another order, same wires
Route, first step               6,196 (r13, r16), 6,197 (r14)     3,926 (one run)
Route, later steps              r16: 2,232, 119, 5, 0             1,279, 45, 3, 3, 0
Setup, hold after the route     r16: +1.8 ps, +2.3 ps             -2.2 ps, +2.8 ps
After the second swap pass      r16: +6.3 ps, +2.3 ps (1 swap)    +2.1 ps, +2.8 ps (1 swap)
Trim swap list, r16's ECO       148 in r16 and in two repeats,    141 (27.8 ps, setup 5.5 ps,
database                        151 in a later run                hold 3.7 ps), one run
==============================  ================================  ================================

The route with the changes ran once, on the second repair's database, in
the build folder's own ECO steps (judge and swap pass as above, repair,
then the new route step). With 593 nets to route instead of 1,694, its first step left
3,926 violations and its next steps 1,279, 45, 3, 3 and 0:

.. code-block:: text

   [INFO FLW-0986] ECO: wires of 1101 unchanged nets put back
   [INFO FLW-0980] ECO route: first step, 3926 violations
   [INFO FLW-0980] ECO route: step 5, 0 violations
   ECO extracted: worst setup -2.2 ps, worst hold 2.8 ps, setup TNS -2.8 ps
   ECO swap round 1: 1 cells to SLVT, 0 undone for hold; setup 2.1 ps, hold 2.8 ps
   ECO extracted: worst setup 2.1 ps, worst hold 2.8 ps, setup TNS 0.0 ps

The ECO ends at +2.1 ps of setup and +2.8 ps of hold, against r16's +6.3
and +2.3 ps, so setup is 4.2 ps thinner than r16's course. The route
step's log ends with a Tcl error on its last line (``invalid command name
"ute"``) after the database was written, because eco.tcl's header comment
was edited while the step ran; the report steps ran after it by hand.
The trim with the reached order ran once on r16's ECO database: rounds of
72, 45, 19 and 5 swaps (r16: 72, 52, 19 and 5), 141 in all, with r16's
figures (spread 27.8 ps at SS, setup 5.5 ps, hold 3.7 ps).

6 DRT-1231 retry
================

The retry after DRT-1231 has still not run on a real router error: no
planted case was built in the time. Two of its parts were checked in a
one-line session: ``utl::error DRT 1231 "Pin a/D does not have access
point"`` is caught with the message ``DRT-1231``, which the retry's match
accepts, and its log line ``[ERROR DRT-1231] Pin a/D does not have access
point`` is the form that the retry's pattern reads the pin from. The
retry stays unrun on a route.

7 What was not checked
======================

* The changed ECO routed once, so a second full run from the same
  database was not compared. The evidence of repeatability rests on the
  byte-identical pre-route DEF of two repairs and on the router's three
  identical first steps from one database (section 3), which ran before
  the change on the 1,694-net database. Its setup (+2.1 ps) is below
  r16's +6.3 ps; no trim, finishing or sign-off run followed.
* The trim with the reached order ran once; a second run for the repeat
  was not made. The later run's 151 swaps could not be traced to the
  handle order or to a different ECO database, because that run's
  database was not kept.
* Why ``repair_design`` and hold repair drop the wires of nets that they
  leave unchanged, and why the set varies, was not traced inside the
  tool; the installed OpenROAD has no source.
* The put-back wires were compared with the swap-pass database by DEF
  only, not by extraction.
* The DRT-1231 retry (section 6).
* No sign-off run was made on any r20 database.

=======================================================================
r22: output load in the hand-off models, and the DRT-1231 retry planted
=======================================================================

.. ---------------------------------------------------------------------------
.. r22_models_drt1231.rst
.. Model output load fault and the ECO route retry on a planted case
.. ---------------------------------------------------------------------------

1 Models: the output load counted twice
=======================================

On r16's views, ``make handoff-compare`` (bound 5 ps) failed six output
groups at SS. Three of them read later in the model than in the database
(``scan_out`` +15.1 ps, ``ring_out_*`` +13.7 ps, ``cr_tag`` +12.7 ps)
although their port buffers stood at their pins. The paths were the same in
both: the launching flop, the clock latency and the input arcs agreed to
0.0 ps.

The cause lies in the model session. ``read_sdc`` times the design to find
the clock arrivals, which puts the SDC's 5 fF on every port driver. With a
SPEF loaded, OpenSTA keeps that load in the drivers' delays through a later
``set_load`` and through ``write_timing_model``. The model writer then takes
out each driver's own delay at the port net's capacitance only (0.22 fF on
``scan_out[9]``), and the table adds the load again, so 5 fF is counted
twice. On ``scan_out[9]`` at SS every point of the model's table equals
602.34 ps plus the BUFx2 driver's own table delay at that load, to 0.01 ps.
In the same session, ``set_load 0`` after ``read_sdc`` still showed 5.22 fF
on that driver and gave a byte-identical model; reading the SPEF again
cleared it.

A netlist of one flop driving a BUFx2 to a port (0.22 fF of net in its
SPEF, 5 fF of load, SS) shows it alone.

==============================================  ===================
Case                                            Clock to output
==============================================  ===================
Database                                        82.51 ps
Model written after a timing update             96.39 ps
Model written with no timing before it          82.34 ps
Model at ``set_load 0``, SPEF read again        82.34 ps
Same netlist without SPEF, any load             equal
==============================================  ===================

The model has one arc per output for late and early paths alike, so on
release 1.1 the error is pessimistic for the parent's setup and optimistic
for its hold: 10.7 to 16.8 ps at SS and 5.9 to 11.5 ps at FF on all 558
outputs.

handoff_model.tcl now sets the outputs' load to 0 after the SDC and reads
the SPEF again before writing the model (18a47b6). A second fault lay in
the comparison: the tables are indexed by the driver's whole load, and the
model gives the port net's capacitance as the pin's, which OpenSTA adds to
the parent's load. handoff_compare.py read the tables at 5 fF only; it now
reads them at 5 fF plus the pin's capacitance (7e1590c). That accounted for
most of the early residue on ``cr_data``, ``cr_valid`` and
``queue_almost_full``, whose pins carry 13 to 17 fF of net.

The fixed scripts rewrote r16's models and compared them with r16's
database (largest difference of a bit, ps):

======================  =========  =========  =========  =========
Output group            SS before  SS after   FF before  FF after
======================  =========  =========  =========  =========
``cr_data``             -26.3      -2.8       -12.0      -4.0
``cr_valid``            -30.6      -4.4       -14.0      -6.0
``queue_almost_full``   -20.7      -3.5       -9.5       -4.1
``cr_tag``              +12.7      -1.4       +5.9       -1.2
``cr_status``           +4.8       -1.3       +2.2       -1.1
``cr_device``           +3.7       -1.5       +1.7       -1.3
``ring_out_*``          +13.7      -1.0       +6.4       -0.9
``scan_out``            +15.1      -0.3       +6.8       -0.3
======================  =========  =========  =========  =========

.. code-block:: text

   FAIL ff: output cr_valid differs by -6.0 ps at cr_valid (fall), bound 5 ps
   handoff compare: 64 figures, 1 failed

The one miss left is ``cr_valid`` at FF, whose port buffer stood 128 um from
its pin on r16; the wire's resistance is not carried by a lumped pin
capacitance. The flow now places the port buffers at their pins (r17). The
input setup and hold rows and the insertion rows stayed at 0.0 ps, and
``make handoff-compare-fails`` still failed on its planted arc, for that
arc (``FAIL ss: output cr_data differs by +7.7 ps at cr_data[452]``).
Whether other timers add an output pin's capacitance to the load as
OpenSTA does was not checked; one that does not would read these models
early by the port net's own delay.

2 DRT-1231 retry in a new session
=================================

The ECO's route step no longer routes again in the session that met
DRT-1231 (621accc). On r21 that retry kept the partial wires of the failed
router step, and 4,178 violations stayed through 40 router steps. The step
now lists the pin's net in ``5_4_eco_retry.nets`` and stops with FLW 987.
``route_step`` in eco_loop.sh then runs it again, up to five attempts, and
each new session reads ``5_4_eco_unrouted.odb`` afresh and destroys the
wires of every listed net before it routes.

drt1231_retry.sh shows this on the platform's gcd example at three
threads. drt1231_plant.tcl gives ``place90/Y`` a truncated M1 wire end of
its own net beyond the first step's window edge (x = 3990), away from all
76 access points on its shapes. The planted database is copied to
``5_4_eco_unrouted.odb`` with ``5_route.sdc`` as its constraints, so the
results folder holds what the ECO's repair step leaves. The driver reads
``route_step`` and ``log`` from eco_loop.sh and lets them run eco.tcl's
route step through ORFS's run target, as the block's flow does, with both
files unchanged. A last session reads ``5_5_eco.odb`` and checks that the
planted net and every other net are routed and that the route step's
violation report is empty.

The two route sessions and the check logged these lines:

.. code-block:: text

   [ERROR DRT-1231] Pin place90/Y does not have access point
   [ERROR FLW-0987] ECO route: DRT-1231 at place90/Y; net90 is listed for the next route session
   eco_loop: route attempt 1 stopped on DRT-1231: net90 listed, route again
   [WARNING FLW-0909] ECO route: wires of net90 destroyed after DRT-1231
   [INFO FLW-0980] ECO route: first step, 4 violations
   [INFO FLW-0980] ECO route: step 1, 0 violations
   [INFO FLW-0927] DRT-1231 retry: 0 violations, net net90 and every other net routed

The driver fails unless the first session's log holds the DRT-1231 line
and the FLW 987 error for the planted pin, ``5_4_eco_retry.nets`` holds
exactly its net, the second session's log holds no DRT-1231 and ends at 0
violations, ``route_step`` finishes in two sessions and the check passes.
With the routed database copied unplanted in place of the planted one, it
failed: the first session routed to 0 violations, no net was listed and
the driver printed ``drt1231_retry: FAIL``. The check alone failed with
FLW 928 on a violation report that held one violation.

The table compares the retry inside the session (31ae8ab, eco.tcl's former
``route_retrying``) with the retry in a new session, each on the same
planted database.

=============================  ==========================  ==========================
Item                           In the session (31ae8ab)    New session
=============================  ==========================  ==========================
Sessions                       1                           2
Database routed after error    the failed step's state     read afresh
Wires of ``net90`` destroyed   after the error             before the route
First router step              4 violations                4 violations
Router steps to 0 violations   1                           1
=============================  ==========================  ==========================

Two runs of the driver from empty folders gave the same lines, and their
routed gcd, planted and ECO databases are byte-identical. The second
route session peaked at 805 MB.

The gcd case does not reproduce r21's course, since both forms of the
retry reach 0 violations there after one step. It shows the listing, the
stop, the rerun on the database read afresh and the clean end. Every net
of the planted database has its wires, where the block's unrouted database
lacks those of the ECO's changed nets, and the planted pin's name holds no
escaped bracket, unlike r09's flop pin. On the block it ran in r21b, on
a scan enable pin with escaped brackets, and routed clean in its second
session (runs/r21_make_signoff.rst, section 4).

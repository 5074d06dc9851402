===================================================
r14: hand-off views and their models against timing
===================================================

.. ---------------------------------------------------------------------------
.. r14_handoff_models.rst
.. Liberty models of the release database against its own timing
.. ---------------------------------------------------------------------------

1 Run
=====

``make signoff`` of r14 (runs/r14_make_signoff.rst) ended with ``make
handoff`` and ``make handoff-fails`` on its final database. Every view
passed its check, and the check failed as it should on the abstract with
``rd_data[0]`` moved to the north edge:

.. code-block:: text

   PASS lef: pins by edge and layer: south M5 614, south M7 614, west M4 29, west M6 29
   PASS lef: VDD USE POWER, 16 shapes on M9
   PASS lef: VSS USE GROUND, 17 shapes on M9
   PASS gds: 6 SRAM instances, empty cells fakeram7_64x256 fakeram7_64x28
   PASS netlist: 80214 cells, 0 physical, 1286 port bits
   PASS physical netlist: 191657 cells, 111443 fill, tap and decap, 1288 port bits
   PASS liberty maracayo_ckc_ss.lib: arcs: hold_rising 722, rising_edge 558, setup_rising 722
   PASS liberty maracayo_ckc_ff.lib: library maracayo_ckc_ff, cells maracayo_ckc, 0.77 V, 0.0 C
   PASS liberty: FF clock-to-output below SS's on 558 of 558 outputs
   PASS spef maracayo_ckc_ss.spef: design maracayo_ckc, 81024 nets, 81024 closed
   PASS sdc maracayo_ckc_func.sdc: clocks clk 941 ps, ring_clk 10000 ps, 2560 port delays
   handoff check: PASS

Each Liberty model is written in an OpenROAD session of its own with only
its corner loaded, so the FF model carries FF clock-to-output (the FF arcs
lie below the SS arcs on all 558 outputs).

2 Models against the database
=============================

``make handoff-compare`` then timed the same database with the same
extraction in OpenROAD, one corner a session, and compared it with each
model's arcs (``handoff compare: 40 figures, 0 failed``). The figures are the
worst over the pins of a group and both edges, in ps, with clock to output
at the SDC's 5 fF load. Figures through the SRAMs are estimates, since the
SRAM views are typical only; none of the groups below passes through an
SRAM.

======  ===========================  ========  =========  ==========
Corner  Figure                       Model     Database   Difference
======  ===========================  ========  =========  ==========
SS      setup rd_data (640)          -186.4    -126.7     -59.7
SS      hold rd_data                 298.8     336.1      -37.3
SS      setup / hold rd_valid        -10.1 /   48.1 /     -58.2 /
                                     268.0     306.2      -38.2
SS      setup / hold cr_ready        -57.5 /   -3.1 /     -54.4 /
                                     306.0     342.2      -36.1
SS      setup / hold ring_in         415.9 /   473.7 /    -57.8 /
                                     45.4      62.2       -16.8
SS      clock to cr_data             682.7     728.4      -45.7
SS      clock to cr_valid            635.0     698.6      -63.6
SS      clock to queue_almost_full   559.4     609.1      -49.7
SS      clock to ring_out            293.0     295.3      -2.3
SS      clk insertion, early / late  395.6 /   375.9 /    +19.8 /
                                     481.1     505.1      -24.1
SS      ring_clk insertion, e / l    96.0 /    91.2 /     +4.8 /
                                     111.3     116.9      -5.6
FF      setup / hold rd_data         -143.9 /  -97.5 /    -46.4 /
                                     198.4     224.2      -25.8
FF      setup / hold cr_ready        -45.7 /   -0.3 /     -45.4 /
                                     190.3     215.6      -25.2
FF      setup / hold ring_in         215.7 /   260.1 /    -44.4 /
                                     35.8      49.0       -13.2
FF      clock to cr_data             413.6     435.5      -21.8
FF      clock to cr_valid            381.1     414.8      -33.7
FF      clock to queue_almost_full   333.7     360.3      -26.6
FF      clock to ring_out            157.0     158.2      -1.2
FF      clk insertion, early / late  236.9 /   225.1 /    +11.8 /
                                     290.6     305.2      -14.5
======  ===========================  ========  =========  ==========

3 Causes
========

The models are written without the constraints' derates and uncertainty,
as in r11. The input checks therefore differ from the database's by the
28 ps (setup) or 8 ps (hold) of uncertainty plus the 5% derates on the
clock and data paths, and the insertion figures by the derates exactly
(375.9 / 0.95 = 395.7, 505.1 / 1.05 = 481.0). The parent must apply its own
OCV and uncertainty.

Clock to output: with the 5% late derate divided out of the database's
figure, a residue remains of up to 30.3 ps at SS (``cr_valid``: 698.6 / 1.05
= 665.3 against 635.0) and about 11 ps on ``cr_data``. r11 found the same
residue (30 ps on ``cr_valid``) in a separate session with the derates set
to 1; that session was not repeated on r14, and the residue's cause has not
been found.

The models' insertion is the extreme over every clock sink, which falls on
SRAM clock pins. The database mean in handoff-compare's own figures
(429.7 ps at SS, 267.4 ps at FF, over the port registers) is measured in the
session of the model's constraints, which take the driving cell off the
clock ports; sign-off, with the BUFx2 driver on ``clk``, reports 443.8 ps
and 273.9 ps. The difference, 14.1 ps at SS and 6.5 ps at FF, is of the size
of that driver's delay; this was reasoned, not checked separately. The port
budgets count from sign-off's figure.

==================================================
r11: hand-off views and their models against timing
==================================================

.. ---------------------------------------------------------------------------
.. r11_handoff_models.rst
.. Liberty models of r11's final database against its own timing
.. ---------------------------------------------------------------------------

1 Run
=====

``make handoff``, ``make handoff-fails`` and ``make handoff-compare`` ran on
r11's final database (runs/r11_eco_passes.rst) with the scripts of 5699c24.
Every view passed its check (``handoff check: PASS``), and the check failed
as it should on the abstract with ``rd_data[0]`` moved to the north edge:

.. code-block:: text

   FAIL lef: rd_data[0] is on the north edge, pin order wants south
   handoff check: FAIL, lef

2 Models against the database
=============================

``make handoff-compare`` times the same database with the same extraction
in OpenROAD and compares it with the arcs of each model. The figures are
the worst over the pins of a group and both edges, in ps, with clock to
output at the SDC's 5 fF load.

======  ===========================  ========  =========  ==========
Corner  Figure                       Model     Database   Difference
======  ===========================  ========  =========  ==========
SS      setup rd_data (640)          -177.6    -118.8     -58.8
SS      hold rd_data                 280.9     317.1      -36.2
SS      setup / hold cr_ready        -47.6 /   6.4 /      -54.0 /
                                     300.1     336.0      -35.8
SS      setup / hold ring_in         414.9 /   472.6 /    -57.7 /
                                     45.4      62.2       -16.8
SS      clock to cr_data             670.2     706.9      -36.7
SS      clock to cr_valid            629.8     692.8      -63.0
SS      clock to queue_almost_full   553.4     600.2      -46.8
SS      clock to ring_out            293.9     296.2      -2.3
SS      clk insertion, early / late  383.6 /   364.4 /    +19.2 /
                                     475.4     499.2      -23.8
FF      setup rd_data                -141.0    -95.0      -46.0
FF      hold rd_data                 193.5     218.9      -25.4
FF      clock to cr_data             407.9     430.1      -22.2
FF      clk insertion, early / late  232.0 /   220.4 /    +11.6 /
                                     288.8     303.3      -14.4
======  ===========================  ========  =========  ==========

3 Causes
========

The models are written without the SDC's derates and uncertainty, so the
setup and hold checks at the inputs come out 28 ps (setup) or 8 ps (hold)
of uncertainty plus the derates on the clock and data paths away from the
database's, and the insertion figures differ by the 5% derates exactly
(364.4 / 0.95 = 383.6). The parent must apply its own OCV and uncertainty.
For clock to output, a residue of up to 30 ps at SS (``cr_valid``) remains
with the derates set to 1 in a separate session, and its cause has not been
found. The models' insertion is the extreme over every clock sink, which
falls on SRAM clock pins, while the port budgets count from the mean arrival
at the port registers (sign-off: 429.4 ps at SS). Every arc through an SRAM
rests on the SRAM's typical-only view and is an estimate.

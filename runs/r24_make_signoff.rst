=====================================================================
r24: the test enable slew on routed wires at every corner
=====================================================================

.. ---------------------------------------------------------------------------
.. r24_make_signoff.rst
.. The ECO's view of each corner, and the load split of nets over a limit
.. ---------------------------------------------------------------------------

1 Cause
=======

r23's sign-off failed its electrical check on 16 test enable (SE) pins of
cloned clock gates at FF (worst 0.3368 ns) and 7 at TT, against the
0.32 ns limit, all on one net that a BUFx24 drives to 75 gate SE pins.
The ECO's last swap step had logged no pin over its slew limit. Two
causes were found on r23's final database.

- The ECO, the clock trim and clock_skew.tcl loaded SS and FF in one
  session and read the extraction with one ``read_spef``. With several
  corners defined, that gave the fast corner other parasitics than a
  session with the fast corner alone. At
  ``u_input.gen_entry[5].gen_slice[7].u_gate.u_cell_clone_2/SE`` the slew
  at FF read 308.6 ps with both corners and one read, and 336.8 ps with the
  fast corner alone, with a read for each corner (``read_spef -corner``),
  and in sign-off's own timing report. SS read 316.8 ps either way. The
  ECO's repair therefore never saw the 16 pins.
- TT was not loaded in any stage, and the ECO's judge step asked only
  setup, hold and route violations, so a routed database with setup and
  hold met would have kept every electrical miss.

2 Changes
=========

3f77fa7:

- flow/scripts/corners.tcl reads one SPEF into each corner of a session,
  and lists the pins over a slew, capacitance or fanout limit at any loaded
  corner from the timer's own report; a line of that report that names a
  violation and can't be read stops the session. The ECO, the trim,
  clock_skew.tcl and the analysis scripts that load several corners use it.
- The ECO and the trim load SS, TT and FF (``FLOW_ROUTED_CORNERS`` in
  flow.mk); the stages before them keep SS and FF.
- The ECO's judge step decides to repair when a pin is over an electrical
  limit, its passes go on while one is, and its report step names each such
  pin (FLW 939). The trim undoes a round that adds such a pin.

On r23's final database, loaded with SS, TT and FF and read for each
corner, the list named exactly the 16 pins of sign-off's FF report.

eeca783 and 1467b0c (after r24's first ECO pass, section 3): the ECO's
repair step splits the loads of each net that has a pin over an
electrical limit on the routed extraction and more than 16 loads, by
place, into groups of at most 16, each behind a BUFx4 moved to its
group's centre, halving the group along its wider side. In a session on
r24's database after its first ECO pass (a probe outside the flow), the
split made 8 groups of 9 to 11 gate SE pins, and a legalization with
every other cell locked moved the 8 buffers by 1.4 um at most. In
eeca783 the split came before repair_design; 1467b0c puts it after the
first repair_design and runs repair_design again when it inserted a
buffer (section 4).

3 Run r24
=========

r24 is ``make signoff THREADS=8`` in a clean clone of e8fd8f5 (3f77fa7
with signoff/pending emptied) with an empty build folder, started at
19:03. Synthesis to detailed route took the same course as r23: 3,606 s in
all (the tree 296 s, global route 538 s, detailed route 2,291 s), and the
ECO's first swap step gave r23's figures to the digit (setup -45.7 ps).

The ECO's judge, now at SS, TT and FF on the routed extraction:

.. code-block:: text

   [INFO FLW-0975] ECO routed, corner slow: worst setup -114.8 ps, worst hold 2.9 ps
   [INFO FLW-0975] ECO routed, corner typical: worst setup 112.2 ps, worst hold -0.3 ps
   [INFO FLW-0975] ECO routed, corner fast: worst setup 176.4 ps, worst hold -5.8 ps
   [INFO FLW-0930] ECO routed: 116 pins over their slew, capacitance or fanout limit

The first pass's swaps left 92 pins over, and its repair found 48 nets over
the slew limit (with its 10% margin) and put 75 buffers on 47 of them. The
route met DRT-1231 on r23's pin, listed net15441 and routed again in a new
session to 0 violations. The extraction after it:

.. code-block:: text

   eco_loop: pass 1, repair at margin 3 ps: estimate 3.0074831634243964 ps, extracted setup -13.16469161170123 ps, hold 2.53128075068424 ps, 30 pins over an electrical limit, gap 16.2 ps

All 30 pins are SE pins of the cloned gates, on the same net. The repair
had put a new BUFx24 (``wire19745``) at its end of the chain from the
port, so the net kept its 75 loads and its 32.2 fF of wire on M2 and M3,
and the slew at the pin above reached 361.9 ps at SS, 370.8 ps at TT and
388.9 ps at FF. repair_design judges a net's new wires on the global
route's estimate, which gave no miss. The run was stopped in its second
pass at 21:39, since the net would have stayed as it was, and the split of
eeca783 was written.

4 Run r24b
==========

r24b is the ECO's repair, route and report steps of 1467b0c, each run once
through the flow's ``make run`` on six threads with SS, TT and FF loaded
and the setup margin of r24's second pass (19.2 ps), on r24's database
after its first pass (its second swap step's result, with its first
pass's extraction). It stands for the second pass of a run with the split,
without eco_loop.sh.

A continuation of r24's build with eeca783 had stopped first: its repair
step, with the split ahead of repair_design, ended with signal 8 in the
legalizer inside ``insert_buffer`` (``dpl::Opendp::pointOffMacro``). The
same call after a repair in the session had run before (the hold cells of
38d6c7d), and 1467b0c moves the split after the first repair_design and
runs repair_design again when it inserted a buffer. In r24b the repair
step then ended:

.. code-block:: text

   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
   [INFO FLW-0950] ECO split: net19927, 65 loads in 5 groups of at most 16
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO FLW-0971] ECO: 120 changed nets and 0 nets at route violations to route again

The first repair_design had given 10 of the net's 75 loads a buffer of
their own; the split put the other 65 behind five BUFx4 (16, 16, 16, 9
and 8 gate SE pins). The route went from 497 violations to 0 in five
steps, and the extraction after it:

.. code-block:: text

   [INFO FLW-0975] ECO extracted, corner slow: worst setup -5.4 ps, worst hold 24.6 ps
   [INFO FLW-0975] ECO extracted, corner typical: worst setup 125.8 ps, worst hold 14.3 ps
   [INFO FLW-0975] ECO extracted, corner fast: worst setup 178.7 ps, worst hold 2.5 ps

with no pin over a slew, capacitance or fanout limit at SS, TT or FF
(``5_4_eco.figures``: 0). A session on that database with the three
corners read for each (a probe outside the flow) gave the highest slew at
any clock gate's SE pin as 308.8 ps, at SS on
``u_erasure.u_gate.u_cell_clone_6/SE``, a net of 40 loads under a BUFx24
in the same chain from the port, which is under the limit and so not
split. Setup at -5.4 ps is what the third pass's swap step of a full ECO
takes up (section 5).

The picture shows the net's routed wires on r24's database after its
first pass (left: one net of 75 gate SE pins, driver in red) and after
r24b's route (right: the trunk from the driver to five BUFx4 in blue and
their nets of 8 to 16 pins), on one scale; M2 grey, M3 green, M4 orange,
M5 red, M6 purple. It was drawn by scripts/analysis/net_boxes.py and
net_picture.py.

.. image:: pictures/r24b_se_nets.png
   :width: 640

5 Run r24c
==========

r24c takes r24b's database on by hand, with the scripts of efead96: the
ECO's third swap step and its report step (as ``make run`` steps of
eco.tcl), the trim's plan and apply steps, the finishing stage
(``do-finish``, ``do-gds``) and then ``make signoff-run THREADS=8`` in the
same clone. The swap step made 2 swaps (setup -5.4 to +13.0 ps, no pin
over a limit), and the trim took the clk flops from 52.3 to 28.0 ps of
spread at SS with 521 clock cells to SLVT, ending at setup +22.2 ps and
hold +5.3 ps on its own extraction. The sign-off run gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 215 s
   PASS  slack        42 of 42 items passed, 217 s
   PASS  clocks       16 of 16 items passed, 999 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS maracayo_ckc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The highest slew of any pin is 0.3088 ns at SS, 0.3041 ns at TT and
0.3055 ns at FF, each at ``u_erasure.u_gate.u_cell_clone_6/SE`` (limit
0.32 ns), from the sign-off run's max_slew reports. The record compared
r24c with r23's figures in runs/signoff.csv and was not renewed, since
r24c is not a clean run. Of the project's checks, the floorplan check on
the final database, the chains check, the slice measure (100.0% of 3,072
within 1 um), the SLVT share (11.9% of 74,401 cells) and the scan shift
simulation passed on r24c's result; their bad inputs, the hand-off views
and the models' comparison were not run.

=====================================  ====================  ====================
Figure                                 r23                   r24c
=====================================  ====================  ====================
Setup WNS, SS / TT / FF                +17.6 / +123.9 /      +22.2 / +122.9 /
                                       +174.5 ps             +174.2 ps
Hold WNS, SS / TT / FF                 +24.1 / +14.8 /       +24.3 / +13.9 /
                                       +7.7 ps               +5.3 ps
Highest data slew (limit 0.32 ns)      0.3368 ns at FF       0.3088 ns at SS
Clock slew at TT (limit 60 ps)         45.1 ps               45.1 ps
Spread, clk flops, SS late             28.1 ps               26.9 ps
Mean clk arrival, port registers, SS   373.9 ps              374.5 ps
Port skew at SS                        14.2 ps               14.9 ps
Placed cells, cell area                74,489, 11,788 um2    74,401, 11,780 um2
SLVT share                             11.9%                 11.9%
Wire                                   955,519 um            955,575 um
Power at the workload, TT              66.73 mW              66.70 mW
Clock power at the workload            8.69 mW               8.67 mW
IR drop, VDD                           2.26%                 2.26%
=====================================  ====================  ====================

.. image:: pictures/r24c_route.png
   :width: 640

6 Not done
==========

r24, r24b and r24c are not a clean ``make signoff`` of one commit: r24 was
stopped in its ECO, r24b ran two of the ECO's steps on its database by
hand, and r24c the rest. The clean run of efead96 or later, and the
record's renewal on it, are open. The ECO's last pass is a swap step, so
a net that the second pass's route leaves over a limit gets only its
driver swapped before the ECO ends; its pins are then named in the final
report step's warnings (FLW 939). The split takes nets over the limit
only: nets under it, such as the 40-load net at 308.8 ps, are left as
they are.

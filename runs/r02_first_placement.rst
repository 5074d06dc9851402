=======================================
r02 First floorplan and placement
=======================================

.. ---------------------------------------------------------------------------
.. r02_first_placement.rst
.. First placement at 941 ps
.. ---------------------------------------------------------------------------

1 Run
=====

``make place`` at commit b48af36 took the synthesized netlist of r01 through
the scripted floorplan, pin placement, macro placement, power grid, slice
placement, scan-flop swap, global and detailed placement, on six threads.

.. image:: pictures/r02_placed.png
   :width: 640

The picture shows the macros in blue, the input registers in red along the
south-east edge, the trial register in light blue beside the trial queue
macros, and the cipher-state slices in green.

2 Floorplan
===========

The outline follows from the synthesized area, as listed below.

======================================  ================  ==========
Item                                    Count or size     Area um2
======================================  ================  ==========
Standard cells after synthesis          62,681            9,161.4
Growth for SDFH scan flops              13,283            968.3
Macros (LEF outline)                    6                 7,868.3
Core                                    263.52 x 131.76   34,721.4
Die                                     265.68 x 133.92   35,579.9
Utilization at the floorplan                              51.8%
======================================  ================  ==========

The north row of four 64x256 macros with their west pin channels takes
200.6 um of the 263.5 um edge and leaves 62.9 um between the two groups.
1,228 south pins sit at a 0.213 um pitch on M5 and M7, and 58 west pins at
2.28 um on M4 and M6.

3 Timing and routability
========================

Worst setup slack by path class after detailed placement is given below, with
ideal clocks and before any setup repair.

=============================  =========  ==================================================
Path class                     Slack ps   Worst path
=============================  =========  ==================================================
Flop to flop                   -0.2       ``u_mac_engine.inline_done_id[0]`` to output stage
Into a clock-gate enable       +113.4     from ``cr_ready``
From an SRAM output            +435.3
Into an SRAM input             +54.2
From an input port             +113.4
To an output port              +297.1
=============================  =========  ==================================================

The worst path is the verdict: the compare register's line-buffer index
selects the line, and the result loads the output stage. It is within 1% of
the period, inside the 5% allowed at this stage. A global-route probe on this
database found no overflow at 29.9% usage and 884,809 um of wire.

The first placement ran the global placer in routability mode, which took
1,288 s and did not reach its density target. With routability mode off, the
same floorplan placed in 572 s with 7% less wire and no overflow in the probe,
so it stays off. Detailed placement first failed on 144 cells (DPL-0036)
because the channel and hold-buffer blockages are hard to it. They are now
released just before detailed placement. The 64x28 was first left off the
grid (PSM-0069) and is now centred on an M6 strap pair.

4 Not checked
=============

No clock tree, routing, hold repair or scan stitching has been run. Placement
left 69,696 instances (65,848 cells, 3,842 taps, 6 macros) at 53.2%
utilization. The slice measure is 100% of 3,072 registers within 1 um at
placement. It is to be measured after routing, as the target requires.

=====================================================================
r18: scripted clock tree with gate clones, judged at global route
=====================================================================

.. ---------------------------------------------------------------------------
.. r18_clock_tree.rst
.. Baseline of release 1.1 and the clock tree built by script
.. ---------------------------------------------------------------------------

1 Baseline
==========

Release 1.1 (run r16, commit f13d1f1) is the baseline of this work. Its
figures below were read from r16's build: the clock insertion by part with
scripts/analysis/clock_insertion.tcl on sign-off's timing folders, the hold
cells with scripts/analysis/hold_paths.tcl and hold_classes.py, the output
wires with scripts/analysis/port_wires.tcl, and the rest from the sign-off
report.

The clk insertion at SS and FF is split as follows (mean over the flops of
each kind, ps, sign-off derates).

=======================  =========  =========  =========  =========
Part                     Free, SS   Gated, SS  Free, FF   Gated, FF
=======================  =========  =========  =========  =========
Trunk                    302.6      244.9      183.2      159.8
Tree builder's delay     133.0      85.0       82.2       51.9
Gate                     0.0        22.5       0.0        12.5
Flow's balancing         29.9       32.7       18.8       19.9
Below the gate           0.0        74.4       0.0        43.4
Flop arrival             466.3      461.2      285.0      289.2
=======================  =========  =========  =========  =========

The flops are 2,868 free and 10,018 gated. The mean arrival at the port
registers is 433.2 ps at SS, the spread 27.8 ps at SS, and the padding
(tree builder's delay and the flow's balancing) 163 ps on a free flop and
118 ps on a gated one.

The hold cells of the final database are counted below by the class of the
endpoint whose worst hold path they lie on, and by the stage that inserted
them (hold_classes.py names cells that start with ``hold``; 153 cells lie on
no endpoint's worst path and are classed by their fanout).

=======================  ======  =======  =====  ======
Class                    Tree    Global   ECO    Total
=======================  ======  =======  =====  ======
Scan hop, same leaf      0       0        0      0
Scan hop, other leaf     6,534   83       136    6,753
Scan input port          24      0        1      25
SRAM input               144     54       42     240
Input port to flop       1,378   4        2      1,384
Flop to flop             134     38       71     243
Other                    1       0        0      1
All                      8,215   179      252    8,646
=======================  ======  =======  =====  ======

The remaining figures are these.

=====================================  ==================================
Figure                                 r16
=====================================  ==================================
Setup WNS, SS / TT / FF                +5.5 / +130.5 / +186.5 ps
Hold WNS, SS / TT / FF                 +11.0 / +11.5 / +2.6 ps
SLVT swaps of the ECO                  1,488
Cells, cell area                       80,208, 12,365 um2
Power at the workload, TT              66.28 mW (clock 8.20, SRAM 33.31)
Outputs with driver-to-pin wire        558 outputs, 30 over 10 ps, 7 over
(SS, derates 1)                        20 ps, worst 35.7 ps (cr_valid,
                                       buffer 128.1 um from its pin)
=====================================  ==================================

2 Cause
=======

In r16 the tree builder built the whole clk tree. The clock pin lies at the
south-west corner of the die (0, 2 um), and the tree reached the gates
through six levels (two repeaters on the pin net, the root and three levels
of an H-tree whose leaf buffers each drove up to four gates over as much as
94 um), and the free flops through nine (an H-tree of seven levels under
its own root). Below each gate it built two or three more levels, three for
the gates of more than about 100 flops (``u_input.gen_entry[]``'s context
gates, ``u_input``'s syndrome context gate, ``u_trial_sequencer``'s feeder
and context gates). Its delay buffers and then the flow's balancing padded
every path up to those, which put 115 to 163 ps of padding on every path.

3 Change
========

The tree of clk is built by flow/scripts/pre_cts.tcl before the tree
builder runs, which then builds only ``ring_clk``'s tree (``-clk_nets
ring_clk``). Its levels are given in Maracayo-CKC Specification, section
13.6. A gate with more than 64 flops, or flops more than 45 um apart, is
cloned, each share of its flops getting a gate of its own at its centre,
unless its enable has less than 200 ps of setup slack before the tree (the
output stage's gates). Leaves hold at most 32 (gated) or 24 (free) flops
within 20 um. post_cts.tcl is unchanged in its balancing, buffers the
enable nets again (``repair_design``) before the setup and hold repair, and
names the SRAM tap nets apart from their buffers (the tap's instance and
net had one name, which the netlist reader of the equivalence check
refuses). scripts/analysis/clock_insertion.tcl times a stage database as
the tree stage does (``CLOCK_VIEW_DB``).

The tree builder's own padding could not be taken out by its settings. A
delay-buffer derate of 0, given as the option (whose test in the installed
command reads ``info exists info exists``) or set directly, left its 28
delay buffers in place, and ``-no_insertion_delay`` merged the gates into
the register tree (gated flops at 445 ps mean, free at 348 ps).

4 Probes at the tree
====================

Each probe built the tree on r16's stitched placement and ran post_cts.tcl
up to its balancing (no repair), timed by clock_insertion.tcl at SS with
placement parasitics and the SDC's derates. The table gives the range of
flop arrivals before the balancing (unpadded) and after it.

=====  ===========================================================  ===============  ===============
Probe  Tree                                                         Unpadded (ps)    Balanced (ps)
=====  ===========================================================  ===============  ===============
r16    Tree builder, as released                                    394.3 to 487.1   466.8 to 489.2
p1     Gates over 80 flops cloned, one per 64                       398.7 to 471.4   450.8 to 472.7
p2     p1 with ``-no_insertion_delay``                              335.7 to 516.2   not balanced
p6     p1 with the tree builder's delay buffers removed             338.9 to 488.2   467.0 to 489.2
p7     p6 with gate clusters of 4 within 25 um                      339.8 to 504.2   483.9 to 505.2
p9     Scripted trunk to gate drivers, tree builder below gates     271.5 to 513.4   494.9 to 514.4
p10    Scripted tree, each gate driving its leaves                  296.1 to 576.2   543.0 to 602.2
p11    p10 with region buffers and a buffer beside each gate        313.5 to 470.1   439.8 to 490.5
p12    p11 with leaves bounded to 20 um                             304.7 to 459.3   437.1 to 462.9
p13    p12 with clones bounded to 30 um, one repeater               324.7 to 412.5   384.7 to 416.4
p14    p13 with clones bounded to 45 um                             320.0 to 413.6   392.6 to 414.6
c7     p14 with the review's fixes (the change above)               320.0 to 413.2   393.2 to 414.3
=====  ===========================================================  ===============  ===============

In p6 and p9 the slowest paths ran through gate leaves of the tree
builder's gate tree that drove gates up to 94 um apart (+133 ps in one
stage), and in p10 through ICGx1 cells driving leaves far away (+122 ps).
The clones of p13 (526) cost more gates than the 30 ps they saved over the
bound of 45 um (p14, 292 clones). A fixed pair of delay buffers in front of
each region's free flops raised the slowest free leaves above the gated
ones (446.5 ps), and delay shared by all leaves of a driver left the
balancing at 42.8 ps of spread, so neither was kept.

5 Tree and global route on r16's placement
==========================================

The change (c7) ran the whole tree stage and global route on r16's stitched
placement, beside r16's own stages. Insertion by part is the mean over the
flops of each kind at the tree stage (ps, SS, placement parasitics, the
SDC's derates), by clock_insertion.tcl.

=============================  ==============  ==============
Figure                         r16             c7
=============================  ==============  ==============
Free flops: trunk              322.5           333.2
Free flops: padding            161.6           72.5
Free flops: arrival            484.5           406.6
Gated flops: trunk             256.1           287.7
Gated flops: gate              23.1            22.9
Gated flops: below the gate    77.3            57.4
Gated flops: padding           122.1           39.5
Gated flops: arrival           479.5           408.5
Mean padding, all flops        130.9           46.8
Clock gates                    155             438
Setup WNS after the tree       -14.9           -1.1
Hold cells after the tree      8,215           8,147
Setup WNS after global route   -19.6           -20.0
Hold cells at global route     179             225
Global-route wire (um)         1,077,368       1,079,124
Overflow                       0               0
Clock slew, worst (TT)         42.6            60.1
Clock power, default activity  10.43 mW        10.95 mW
=============================  ==============  ==============

The worst setup after global route is in both at an output-stage gate's
enable (``gen_stage_slice[6].u_head_gate``), from ``cr_ready``. The clock
slew and power rows come from the global-route databases at TT with
placement parasitics and the tool's default activity (not the workload, so
they compare the two trees only). By class the clock power is 1.79 mW of
delay buffers (863), 0.19 mW of gates and 8.45 mW of tree buffers in r16,
and 3.17 mW (1,082), 0.48 mW and 7.30 mW in c7. The worst clock slew was
a leaf of four context flops spread over 90 um, so leaves are now halved
down to single flops where their flops spread over more than 20 um.

6 r18: both changes from an empty build folder
==============================================

r18 is ``make flow-grt`` on main at 5b2ac0d (the port buffers of r17 and
the tree above) from an empty build folder, 17:01 to 17:35, the stages on
their pinned thread counts. Synthesis, floorplan and placement match r17.
The figures are from the stage logs, from clock_insertion.tcl on
4_cts.odb, from port_wires.tcl on 5_1_grt.odb (SS, derates at 1) and, for
clock slew and power, from the global-route database at TT as in section 5.

.. code-block:: text

   [INFO FLW-0956] Clock gates cloned: 105, clones added: 280
   [INFO FLW-0958] Clock tree of clk: 16 regions, 435 gates, 2868 free flops, 1425 leaf buffers, 1 repeaters over 196 um from the pin
   [INFO FLW-0951] clk before balancing: 637 groups, 12886 flops, SS arrival 338.2 to 416.9 ps, spread 78.7 ps
   [INFO FLW-0951] clk with the SRAMs placed: 655 groups, 12886 flops, SS arrival 397.6 to 419.2 ps, spread 21.6 ps
   [INFO FLW-0952] Clock delay buffers inserted: 1414
   PORTWIRES 558 outputs, over 5 ps: 0, over 10 ps: 0, over 20 ps: 0, driven by a fixed cell: 558

=============================  ==============  ==============  ==============
Figure                         r16             r17             r18
=============================  ==============  ==============  ==============
Free flops: arrival (tree)     484.5                           412.5
Free flops: padding (tree)     161.6                           70.8
Gated flops: arrival (tree)    479.5                           413.0
Gated flops: padding (tree)    122.1                           42.4
Setup WNS after the tree       -14.9           +0.2            +0.8
Hold cells after the tree      8,215                           7,316
Setup WNS after global route   -19.6           +1.4            +0.2
Hold cells at global route     179                             138
Global-route wire (um)         1,077,368                       1,075,758
Overflow                       0               0               0
Worst output wire, SS          45.3 ps         1.1 ps          1.1 ps
Clock slew, worst (TT)         42.6                            42.6
Clock power, default activity  10.43 mW                        11.31 mW
=============================  ==============  ==============  ==============

The mean padding over all flops falls from 130.9 ps to 48.7 ps at the tree
stage, and the mean arrival by 66 to 72 ps. By class the clock power is
3.33 mW of delay buffers (1,155), 0.49 mW of gates (435) and 7.48 mW of
tree buffers, 0.88 mW more than r16's tree in all, mostly in the delay
buffers that lift the free flops to the gated ones.

7 Not checked, and misses
=========================

* No detailed route, ECO, trim or sign-off run has been made with the new
  tree, so the insertion at the port registers (target 370 ps at SS), the
  spread after routing (30 ps), the clock slew at sign-off (60 ps at TT),
  hold at FF and the clock power at the workload (target below r16's
  8.20 mW) are not measured. The tree stage's figures use placement
  parasitics, which r16's own tree stage read 15 to 20 ps above its routed
  arrivals.
* At global route with the tool's default activity the tree costs 0.88 mW
  more clock power than r16's, so the clock power target is likely missed.
  Padding each region once, rather than each free leaf, was tried twice at
  the tree stage (section 4) and not kept.
* Hold cells are 7,454 after global route (7,316 and 138), against the
  target of 4,000; the scan order by clock leaf and the repairs' margins by
  class have not been tried with this tree.
* Gates that the balancing splits into leaves still keep an unpadded clock
  pin (review finding 20); the output stage's gates are kept whole, so its
  enables are not loaded by clones, but balancing at a split gate's clock
  pin is not done.
* The equivalence check of the sign-off was run on r18's global-route
  database against its synthesized netlist (``signoff run --only equiv``:
  ``PASS equiv 6 of 6 items passed``), which compares with scan_en and
  test_mode at 0 only, so the clones' test inputs rest on the scan shift
  simulation, which has not run on the new tree.

8 After r18: free leaves and scan order
=======================================

Two changes were probed on r18's stitched placement. With the free flops'
leaves on BUFx4 instead of BUFx12 (p17, against the same probe of r18's
tree, p18) the free paths arrive later, so fewer delay buffers lift them.
With the scan chains walked again by clock leaf (h1, ``SCAN_LEAF_ORDER =
1``, the tree stage and global route in full) neighbours on a chain mostly
share a leaf, and the hold repair has far less to do.

=============================  ==============  ==============  ==============
Figure                         p18 (r18)       p17             h1
=============================  ==============  ==============  ==============
Balanced arrival (tree, ps)    397.6 to 419.2  396.2 to 418.9  as r18
Delay buffers                  1,155           1,025           as r18
Clock power, default activity  11.25 mW        10.06 mW        not read
Clock slew, worst (TT)         42.5 ps         42.5 ps         not read
Scan hops between leaves       8,690                           2,697
Scan wire between flops        23,984 um                       35,202 um
Hold cells after the tree      7,316                           2,724
Setup WNS after the tree       +0.8                            +0.6
Hold cells at global route     138                             153
Setup WNS after global route   +0.2                            +0.0
Global-route wire (um)         1,075,758                       1,078,760
=============================  ==============  ==============  ==============

The clock power of p17 and p18 is read from the probe databases before
repair, with placement parasitics at TT and the default activity, so it
compares the two probes only. r12 traced the setup cost of the leaf order to the longer scan hops,
which load flop outputs that also drive the output stage's gate enables
from ``cr_ready``; with r17's port buffers those paths have more margin,
and after h1's repairs setup is met at the tree and at global route, but
how much of the repairs' work the longer hops cost was not measured. Both
changes are on main from dc9c52a, which r19 runs.

9 r19: the flow of dc9c52a to global route
==========================================

r19 is ``make flow-grt`` on main at dc9c52a in r18's build folder, so
synthesis to scan stitching are r18's (their inputs are unchanged) and the
tree and global route ran again, 18:09 to 18:30. Figures are taken as in
section 6.

.. code-block:: text

   [INFO FLW-0949] Scan hops between clock leaves: 8690 in the placed order, 2697 after reordering; flop-to-flop distance 23984 um before, 35202 um after
   [INFO FLW-0952] Clock delay buffers inserted: 1317
   [INFO RSZ-0032] Inserted 3023 hold buffers.
   [INFO RSZ-0032] Inserted 88 hold buffers.
   [INFO GRT-0018] Total wirelength: 1078410 um

=============================  ==============  ==============
Figure                         r16             r19
=============================  ==============  ==============
Free flops: arrival (tree)     484.5           408.5
Free flops: padding (tree)     161.6           54.1
Gated flops: arrival (tree)    479.5           410.6
Gated flops: padding (tree)    122.1           39.9
Mean padding, all flops        130.9           43.1
Setup WNS after the tree       -14.9           +0.6
Hold cells after the tree      8,215           3,023
Setup WNS after global route   -19.6           +1.2
Hold cells at global route     179             88
Global-route wire (um)         1,077,368       1,078,410
Overflow                       0               0
Standard cells at global route 79,903          74,039
Cell area at global route      12,329 um2      11,731 um2
Worst output wire, SS          45.3 ps         1.1 ps
Clock slew, worst (TT)         42.6 ps         42.6 ps
Clock power, default activity  10.43 mW        10.31 mW
=============================  ==============  ==============

By class the clock power is 2.93 mW of delay buffers (1,025), 0.51 mW of
gates (435) and 6.87 mW of tree buffers. The hold cells at global route,
3,111 in all, are within the target of 4,000, but the routed and ECO
figures are not yet known. Section 7's list of what is not checked holds
for r19 as well.

runs/pictures/r19_units.png shows r19's global-route database coloured by
unit (``make unit-picture`` on 5_1_grt.odb).

==================================================================
r12: wire model and scan order by clock leaf, judged at global route
==================================================================

.. ---------------------------------------------------------------------------
.. r12_grt_probes.rst
.. Global-route probes of the corrected wire model and the leaf scan order
.. ---------------------------------------------------------------------------

1 Cause
=======

Two causes found on r10's databases call for changes before the route,
where only a new full run can show their effect.

* Route correlation. On the 200 worst setup endpoints at SS of r10's
  routed database, the global-route estimate was 61 ps optimistic on
  average (90th percentile 89 ps), and 94% of that was in the data paths:
  both clock ends came out 26 to 28 ps earlier when routed and mostly
  cancelled. Per routed layer, the extraction read 17% more capacitance
  than the estimate on nets mostly on M4, 16% on M6 and 1 to 7% on the
  others, while resistance came out 0 to 25% lower. Global route put 58%
  more signal length on M2 than the router did. The two figures of r10
  also sat at different endpoints: -11.2 ps after the global-route repair
  at a gate enable of ``gen_stage_slice[6]``, and -80.6 ps routed at
  ``gen_stage_slice[1].head[56]``, which the estimate had at +15.7 ps.
* Hold cells. Of r10's 8,623 hold cells, 6,737 sat on scan hops between
  flops on different clock leaves, 1,380 on input ports and 244 on SRAM
  inputs. No hop between flops of one leaf needed a cell (at least 14 ps of
  hold at FF without one). The chains were stitched by location before the
  tree, and 9,646 of their 13,266 hops crossed leaves.

2 Probes
========

Each probe ran the flow from synthesis to global route in its own build
folder, at the pinned thread counts, from a checkout of the commit named.

r12a, 0489dd9 (rc.tcl)
   The signal layers' capacitances were raised by the measured ratios and
   their resistances kept, since the fitted lower values made the estimate
   of the critical paths more optimistic. On r10's own global route that
   takes the 200-path gap from 61 to 41 ps on average. The clock wire model
   keeps the platform's M5 values. Synthesis to the tree were unchanged
   (8,215 hold cells after the tree).
r12b, leaf order by mean position
   post_cts.tcl reordered each chain by leaf, leaves in the order of their
   flops' mean position. Leaf-crossing hops fell to 2,589 and tree-stage
   hold cells to 3,209, but the scan wire between flops grew from 24,209 to
   98,460 um. Global route grew by 10% to 1,190,168 um and its repair found
   299 slew violations and -43.9 ps of setup. The probe was stopped in its
   hold repair.
r12c, 9ca7ef1 (leaf order by greedy walk)
   Each chain is walked from its first flop to the nearest flop left, with
   a flop on another leaf counted 10 um further. The chains' ends stay.
r12d, 9ca7ef1 with HOLD_SLACK_MARGIN = 4
   As r12c, with the hold margin of the tree and global-route repairs at
   4 ps instead of 10 (in the probe's checkout only, not committed).

3 Results
=========

The table compares the probes after the global-route repair.

=================================  =============  =============  =============  =============
After global route                 r10            r12a           r12c           r12d
=================================  =============  =============  =============  =============
Leaf-crossing scan hops            9,646          9,646          2,802          2,802
Scan wire between flops            24,209 um      24,209 um      37,354 um      37,354 um
Hold cells after the tree          8,215          8,215          4,025          3,021
Setup after the tree's repair      -14.9 ps (4)   as r10         -36.8 ps (176) not read
Wire after global route            1,078,031 um   1,077,368 um   1,086,677 um   1,085,067 um
Overflow                           0              0              0              0
Setup after repair                 -11.2 ps (2)   -19.6 ps (8)   -38.5 ps (14)  -41.5 ps (14)
Hold after repair                  +10.0 ps       +10.0 ps       +10.0 ps       +4.0 ps
Hold cells added                   152            179            103            142
=================================  =============  =============  =============  =============

The worst setup endpoint is a gate enable of ``gen_stage_slice`` in every
probe. r12a's figure is not comparable with r10's, because the estimate it
comes from is the corrected one. The leaf order of r12c halves the hold
cells and adds 0.9% of wire, but costs about 20 ps of setup at the tree
stage, where the scan hops that now run further load the flops' outputs
that also drive the gate-enable paths.

The chain check passes on r12c's global-route database (17 chains of 401 to
806 flops), and so does the scan shift simulation of a netlist written from
it against scan_chains_cts.txt (17 chains, 13,283 flops, 1,628 shift
cycles).

4 Not checked
=============

* Neither change has been routed. Whether the routed setup of r12c is
  within the reach of the ECO's swaps (89 ps in r11) is open.
* The committed hold margin stays at 10 ps. The measured drift of hold from
  the tree stage to sign-off on endpoints within 12 ps of the margin is at
  most -2.9 ps at FF, which supports about 4 ps. r12d shows the cells that
  4 ps saves at the tree (1,004 more), but no routed hold figure yet.

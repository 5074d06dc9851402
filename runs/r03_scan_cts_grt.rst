==============================================
r03 Scan chains, clock tree and global route
==============================================

.. ---------------------------------------------------------------------------
.. r03_scan_cts_grt.rst
.. Scan stitching, clock tree and global route
.. ---------------------------------------------------------------------------

1 Run
=====

The placed database of r02 was taken through scan stitching, clock-tree
synthesis with timing and hold repair, and global routing with repair, on six
threads. The scripts were those of commit 83b68f9, except that ``post_cts.tcl``
still chose the nearest leaf of any kind for the SRAM clock pins. That choice
was corrected after this run (section 4), and detailed routing was not started.

.. image:: pictures/r03_cts.png
   :width: 640

2 Results by stage
==================

The figures of each stage are listed below. Setup is at SS, hold at SS and FF,
with 5% OCV and the specification's uncertainty.

==============================  ========  ======================  ===============  =================================
Stage                           Time      Setup WNS / TNS (ps)    Hold WNS (ps)    Other
==============================  ========  ======================  ===============  =================================
Scan stitching                  125 s     -5.4 / -5.4 (ideal)     n/a              17 chains, 1,039 scan_en buffers
Clock tree and repair           718 s     -0.1 / -0.1             FF +8.5, SS +21  8,757 hold buffers
Global route, before repair     2,432 s   -129.3 / -8,450         n/a              0 overflow, 35.1% usage
Global route, after repair      stopped   +0.1                    SS -12.5         hold repair not finished
==============================  ========  ======================  ===============  =================================

The chains hold 12,882 clk flops in chains 0 to 15 (805 or 806 flops each)
and 401 ring_clk flops in chain 16. None ends on a synchronizer stage. The
scan shift simulation (``scripts/scan_shift.py``) passed on the stitched
netlist of this run, 17 chains in 1,628 shift cycles.

After the tree the clk latency spreads from 323 to 494 ps (171 ps with the
SRAM clock pins included), and ring_clk from 167 to 202 ps. There were no
slew, capacitance or fanout violations. The tree step placed 86,605
instances at 58% utilization. Of the 8,757 hold buffers most sit on scan-in
paths, which ASAP7's SDFH flops make short.

Global routing needed all 30 congestion iterations, with overflow falling
from 152 to 33, 12 and 0 (GRT-0096, total usage 35.11%). The hot spot lies at
x = 178 to 211 um beside the trial queue macros. The 1,058,173 um of wire
took the worst setup path to -129.3 ps, on return buffer 0's ``wd_in`` pins.

3 Causes
========

The first ``repair_design`` after stitching built ``scan_en`` as a chain of
about 60 buffers (-1,677 ps), because the functional constraints time it as a
data input. The flow now cuts ``scan_en`` and ``test_mode`` with a false path
in its own repair hook only, since both are constants by case analysis in
the two signed-off modes. The sign-off constraints are unchanged.

Two SRAM clock pins were hung on leaves of clock-gate branches, which arrive
about 100 ps early, and that cost the setup seen at global route on the
SRAM inputs. ``post_cts.tcl`` now skips clock gates when it chooses the leaf.

4 Not checked
=============

The corrected tree, detailed routing, GDS and every post-route check are not
run. Hold buffers are not yet kept south of the macros: 580 of them stand in
the west pin channels. The slice measure was 100% of 3,072 registers after the
tree, which is not the post-route figure that the target requires.

==========================================================
r11: timing ECO in passes on r10's route, and SIGNOFF PASS
==========================================================

.. ---------------------------------------------------------------------------
.. r11_eco_passes.rst
.. ECO passes of exact SLVT swaps and repair, traced misses of r10
.. ---------------------------------------------------------------------------

1 Cause
=======

r10 ended SIGNOFF OPEN on setup at SS (-32.2 ps, 104 endpoints) and on
data slew (3 pins at SS, 1 at TT, 16 at FF). Its timing ECO repaired once
on the routed extraction, to -1.3 ps in the resizer's view, and the reroute
of its 1,298 changed nets gave back -32.2 ps. Four things were traced on
r10's databases before the change.

* The LVT and SLVT twins of every ASAP7 cell have the same LEF shapes apart
  from the implant layers (all 212 masters compared), so a swap between
  them moves no wire and leaves the extraction exact. r10's ECO counted
  246 such swaps as changed nets and routed them again.
* The flow's extraction of r10's final database is byte-identical to the
  sign-off SPEF of every corner, so the ECO's figures are sign-off's. The
  2 ps that its triggers kept for an extraction gap were not needed.
* All 20 slew misses lay on three nets driven by placement buffers:
  ``net14287`` (BUFx10, 59 loads, 112 um mostly on M2 and M3, 3.9 kOhm to
  the far loads), ``net14459`` (BUFx6f SLVT, 11 loads, 204 um) and
  ``net12668`` (BUFx10, 22 loads, 194 um). The far-end slew is set by the
  wire, and FF shows more misses than SS because the FF tables give input
  pins 20 to 24% more capacitance on the same extraction. In a session with
  both corners loaded the flow saw only the 3 SS pins, because the fast
  corner is timed wrongly there (a one-corner session reproduces sign-off's
  0.338 ns exactly).
* The clock view is section 6.

2 Change
========

The ECO stage (eco_loop.sh and eco.tcl, 36cc92d, e892afb, f26c1ec) now runs
in passes on the routed database.

* A swap step times the current extraction, swaps to SLVT every LVT cell
  that drives a pin of a setup path under 3 ps, undoes swaps that take a
  hold path under its floor, tries LVT swaps on hold paths under 1 ps where
  setup has 20 ps to spare, and swaps the LVT drivers of nets over their
  slew limit. No wire moves, so its figures are exact.
* Where setup, hold or slew still misses, a repair step runs as in r10 but
  on the current extraction, with slew and capacitance repaired 10% inside
  their limits. Nets of cells that only changed threshold are not routed
  again. A report step extracts the result.
* The passes repeat until the swap step finds nothing to repair, a pass
  gains nothing or three passes have run. The next repair aims higher by
  the gap that the last one measured between its estimate and the
  extraction. The triggers are 1 ps.

r11 ran ``make flow-eco`` and ``make flow-all`` in a checkout of 36cc92d
with eco.tcl and eco_loop.sh of f26c1ec, on a copy of r10's build folder, so
every stage up to the route is r10's (a652d54). The sign-off run and the
project's checks followed on the final database.

Two starts failed before that one and are not counted as results. In the
first, eco_loop.sh's awk took ``>`` in a ``printf`` for a redirection, which
left the second pass's margin empty and stopped its repair with a Tcl error
(fixed in e892afb). In the second, the hold swap round read slacks while the
timer's paths from before a swap were still being walked, and OpenSTA
stopped on an assertion (fixed in f26c1ec by gathering the cells first).

3 ECO passes
============

The table gives the stage's own figures, worst over both corners.

==============================  =========  =========  ==========================
Step                            Setup      Hold       Changes
==============================  =========  =========  ==========================
judge, routed extraction        -80.6 ps   -9.2 ps    TNS -9.967 ns
pass 1, swaps                   +8.7 ps    -9.2 ps    1,951 cells to SLVT, 16
                                                      undone for hold, 9 slew
                                                      drivers; 32 slew pins left
pass 1, repair (estimate)       +8.9 ps    +7.0 ps    47 buffers on 35 slew nets,
                                                      2 hold buffers, 637 nets
                                                      routed again
pass 1, extraction              +11.0 ps   +1.8 ps    gap to the estimate: none
pass 2, swaps                   +11.0 ps   +1.8 ps    none needed: keep
==============================  =========  =========  ==========================

The repair's route kept every other wire and left 6,062 violations after its
first step, then 1,970, 103, 1, 1 and 0 (r10: 12,274 after the first step
and six repair steps). The route took 58 minutes and the stage 71 minutes,
with a peak of 35.2 GB. No DRT-1231 came, so the retry after it is still
untried on the block.

4 Clock spread trim and finishing
=================================

The ECO's swaps and buffers widened the routed spread of the clk flops to
47.5 ps at SS (r10 before its trim: 39.0 ps). The trim swapped 487 clock
cells in four rounds.

.. code-block:: text

   clk before the trim: SS arrival 443.4 to 490.9 ps, spread 47.5 ps; setup 11.0 ps, hold 1.8 ps
   round 1 (403 swaps): spread 43.1 ps; setup 3.3 ps, hold 4.4 ps
   round 4 (6 swaps):   spread 28.1 ps; setup 3.4 ps, hold 4.4 ps

The trim's first round cost 7.7 ps of setup, which its floor (2 ps)
allowed. Finishing took 227 s.

5 Sign-off run
==============

``signoff run signoff/maracayo_ckc.toml -j 8 --record`` on the final
database, with signoff/pending empty, took 18 minutes.

.. code-block:: text

   SIGNOFF PASS maracayo_ckc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures below are the run's own.

=======================  =============================================================
Item                     r11
=======================  =============================================================
setup/func/SS            +3.4 ps, inline_done_id[2] to gen_stage_slice[4].head[27]
setup/func/TT, FF        +128.3 ps, +180.8 ps
hold/func/SS, TT, FF     +4.1 ps, +8.5 ps, +7.4 ps
slew, SS / TT / FF       0 pins over, worst 0.293 / 0.263 / 0.269 ns
clock slew at TT         52.2 ps (limit 60)
port skew, clk at SS     12.1 ps (limit 47.1), mean arrival 429.4 ps
IR drop                  2.26% VDD, 2.09% VSS
routing, DRC, LVS        pass, 0 router violations, 949,145 um of wire
power, workload at TT    66.56 mW
placed cells             80,182 (cell area 12,359 um2, utilization 58.6%)
=======================  =============================================================

6 Clock view
============

On r10 the sign-off report showed the capture clock of ``head[49]`` at
403.8 ps and clock_skew.tcl gave 452.1 ps as the earliest clk flop. The
difference is the view, not the flops or the extraction. clock_skew.tcl
takes the late rising arrival with the late derate (x1.05) over all 12,886
clk flops, the 10,018 behind clock gates included. The capture side of a
setup check is the early arrival with the early derate (x0.95), and the
library's pin capacitance ranges make the early arrival 16 ps earlier still
at that flop. Path pessimism removal gives back only the common part of the
launch and capture clocks, which for flops under the two subtrees of the
root (``clk`` for the gates and SRAMs, ``clk_regs`` for the free flops) ends
at ``wire16303``: 8.5 ps at SS.

scripts/analysis/clock_skew_view.tcl reports both views. On r11's final
database:

=========  ==============  ==============  ==============  =============
Clock      Late spread     Early spread    Late to early   Less root CRPR
=========  ==============  ==============  ==============  =============
clk, SS    28.1 ps         28.8 ps         84.8 ps         76.3 ps
clk, FF    26.2 ps         23.4 ps         59.8 ps         54.5 ps
ring, SS   9.9 ps          8.4 ps          29.5 ps         21.8 ps
=========  ==============  ==============  ==============  =============

The project's spread measure (clock_skew.tcl) stays the late spread, which
is the tree's balance and the figure that the 30 ps target is compared with:
28.1 ps at SS and 23.4 ps (early) at FF. The late-to-early figure less the
late spread, 56.7 ps at SS, comes from the 5% derates on both sides of
about 430 ps of unshared insertion and from the early pin capacitances. It
is margin in the timing check and not skew of the tree.

7 Project checks
================

Each ran on r11's final database.

==============================  ======  =====================================
Check                           Result  Figure
==============================  ======  =====================================
floorplan-check-final           pass    19 passed
floorplan-check-chains          pass    17 chains
floorplan-check-chains-fails    pass    the broken chain is rejected
scan-shift                      pass    17 chains, 13,283 flops, 1,628 cycles
scan-shift-fails                pass    the swapped pair is rejected
slices, slices-fails            pass    100.0% of 3,072 within 1 um
slvt, slvt-fails                pass    12.0% SLVT of 80,182 cells
==============================  ======  =====================================

8 Misses and what was not checked
=================================

* r11 is not a ``make signoff`` from a clean checkout: its stages up to the
  route are r10's, and it ran the ECO and later stages of the commits above.
  The one-command run with the current flow has not been made.
* Setup at SS passes by 3.4 ps, with 12.0% SLVT cells against r10's 9.2%.
* The trim's first round took 7.7 ps of setup to narrow the spread.
* The hold swap round found no SLVT cell with setup room on the worst hold
  paths, so it has not yet changed a cell on the block.
* The swap step reads slew in a session with both corners loaded, which
  misses FF slews (section 1); the repair's 10% slew margin cleared them
  here.

.. ===========================================================================
   release.rst
   Release 1.0 of maracayo_ckc
   ===========================================================================

=========================
Maracayo-CKC Release 1.0
=========================

1 Release
=========

Release 1.0 of ``maracayo_ckc`` is the block built by ``make signoff
THREADS=8`` from a clean checkout of commit 7466464 with an empty build
folder, run r14 (runs/r14_make_signoff.rst). The RTL and the testbench
are those of commit 2c9eb0b, frozen since. The release run of the sign-off command on
that build gave the line below.

.. code-block:: text

   SIGNOFF PASS maracayo_ckc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run compared the lock, and its report marks the run as a
release (``"release": true``, nothing left unrun). Nothing was open:
signoff/pending is empty. The block is therefore signed off at its limits.
The one target of the project's own that it misses, the clock spread at SS
(46.7 ps against 30 ps), is not a sign-off limit and is listed in section 4.


2 What is signed off
====================

The sign-off command checked the items below on the release build, each at
its limit from the specification.

======================================  ===========================================
Item                                    Release build (r14)
======================================  ===========================================
Setup, 941 ps at SS / TT / FF           +3.7 / +128.8 / +185.0 ps
Hold at SS / TT / FF                    +13.8 / +13.9 / +2.1 ps
Data slew and capacitance               0 pins over at every corner
Clock slew at TT, port skew at SS       51.8 ps (limit 60), 20.3 ps (limit 47.1)
Port budgets, modes func and shift      met at every corner
Routing, DRC, LVS                       0 violations, pass, pass
Static IR drop                          2.26% VDD, 2.09% VSS (limit 3%)
Equivalence, structure, crossings       pass
Bench, coverage, mutants                pass (2.0-cycle interval, 14-cycle
                                        latency, 100% / 99.2%, 29 of 30 and
                                        18 of 20)
Die area                                35,580 um2 (limit 35,580)
======================================  ===========================================

The project's own checks passed on the same database, each also failing
on its bad input: the floorplan and chain check, the scan shift simulation
through all 17 chains, the four-state reset check, the LANES 5 bench, the
SLVT share, the slice measure and the hand-off view check. The project's
clock spread target is missed (section 4).


3 Views
=======

``make handoff`` builds the views into build/handoff/ from the final
database, and ``make signoff`` ends by building them. None of them is
committed. Their contents are given in Maracayo-CKC Integration Notes,
section 11, and the comparison of the Liberty models with the database's
own timing in runs/r14_handoff_models.rst.


4 Known misses and limitations
==============================

The release carries the limitations below.

* Three mutants survive, which no test can reach (Maracayo-CKC
  Specification, section 17.4). One is a division step used only to rebuild
  the check symbol, which feeds no output. One is the ``configured`` term of
  the flag, which ``enable`` implies. One is a snapshot arming bit that only
  a reset shorter than the 40 ns minimum could expose.
* The SRAM views are fakeram models with typical timing only, which serve
  every corner. Every path through an SRAM, and every figure of the Liberty
  models that rests on one, is an estimate. The macro powers of the power
  and IR analysis are the specification's estimates.
* The GDS holds no SRAM layout, because the kit has none, so DRC and LVS
  cover the standard cells and the routing around empty macro cells.
* The Liberty models carry no OCV derate and no clock uncertainty, and
  their clock-to-output arcs differ from the database's timing, with its
  derate divided out, by up to 30 ps at SS (``cr_valid``) for a cause not
  yet found (runs/r14_handoff_models.rst).
* The design is above its planned size: 62,681 synthesized cells against
  about 48,000 at LANES 4, and 80,208 standard cells in the final database,
  8,401 of them hold cells.
* The block's own clock spread target is missed: the late arrivals at SS
  over the clk flops spread 46.7 ps against 30 ps, because the spread trim
  after the ECO was undone (runs/r14_make_signoff.rst, section 5). The
  target is the specification's clocking section's, not a sign-off limit,
  and the port registers lie within 20.3 ps of their mean arrival.
* The margins are thin: setup +3.7 ps at SS and hold +2.1 ps at FF, on the
  scan input of chain 0. The parent should time hold at ``scan_in`` with
  the block's models and its own scan wiring.
* The ECO's retry after DRT-1231 has never run on the block.
* Commits after the release change the flow (5b0d33a and aaec253, the
  clock spread trim) and have not been run through a whole ``make
  signoff``; the release is the build of 7466464.

.. ===========================================================================
   release.rst
   Release 1.1 of maracayo_ckc
   ===========================================================================

=========================
Maracayo-CKC Release 1.1
=========================

1 Release
=========

Release 1.1 of ``maracayo_ckc`` is the block built by ``make signoff
THREADS=8`` from a clean checkout of commit f13d1f1 with an empty build
folder, run r16 (runs/r16_make_signoff.rst). The RTL and the testbench are
those of commit 2c9eb0b, frozen since. Within ``make signoff`` the sign-off
run, with the lock compared, gave the first line below, and the release run
of the sign-off command on the same build gave the second.

.. code-block:: text

   SIGNOFF PASS maracayo_ckc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS maracayo_ckc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run's report marks the run as a release (``"release": true``,
nothing left unrun). Nothing was open: signoff/pending of f13d1f1 is
empty. The block is signed off at its limits, and it meets the project's
own targets, including the clock spread at SS (27.8 ps against 30 ps).

Release 1.0 was run r14 (commit 7466464). It signed off the same way but
missed the clock spread target (46.7 ps at SS), because its spread trim
after the ECO was undone for hold. The flow of release 1.1 differs from
that of 1.0 only in the trim (commits 5b0d33a and aaec253), which swapped
148 clock cells of the tree to their SLVT twins after the ECO. Every stage
before the ECO's reroute gave the same results in both runs; the reroute
took another course in each (setup +6.3 ps before the trim in r16, +3.7 ps
in r14).


2 What is signed off
====================

The sign-off command checked the items below on the release build, each at
its limit from the specification.

======================================  ===========================================
Item                                    Release build (r16)
======================================  ===========================================
Setup, 941 ps at SS / TT / FF           +5.5 / +130.5 / +186.5 ps
Hold at SS / TT / FF                    +11.0 / +11.5 / +2.6 ps
Data slew and capacitance               0 pins over at every corner
Clock slew at TT, port skew at SS       51.8 ps (limit 60), 12.3 ps (limit 47.1)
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
SLVT share, the slice measure and the hand-off view check. The clock spread
over the clk flops, read by clock_view.tcl in the sign-off run's own timing
setup, is 27.8 ps at SS (late arrivals) and 24.0 ps at FF (early arrivals).


3 Views
=======

``make handoff`` builds the views into build/handoff/ from the final
database, and ``make signoff`` ends by building them. None of them is
committed. Their contents are given in Maracayo-CKC Integration Notes,
section 11, and the comparison of the Liberty models with the database's
own timing in runs/r14_handoff_models.rst and runs/r16_make_signoff.rst.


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
* The Liberty models carry no OCV derate and no clock uncertainty. Their
  clock-to-output arcs count the SDC's 5 fF output load twice, which puts
  every output 10.7 to 16.8 ps late at SS and 5.9 to 11.5 ps late at FF,
  and they leave out the wire from each output's port buffer to its pin,
  which pulls ``cr_valid`` 30.6 ps early at SS, its buffer sitting 128 um
  from its pin (runs/r22_models_drt1231.rst, section 1). This was found
  after the release. Models rebuilt by ``make handoff`` from a commit after
  18a47b6 agree with the database within 4.4 ps at SS and 6.0 ps at FF.
* The design is above its planned size: 62,681 synthesized cells against
  about 48,000 at LANES 4, and 80,208 standard cells in the final database,
  8,401 of them hold cells.
* The clock insertion is about 433 ps at SS, half the period; its cause is
  traced but it was not lowered (runs/r16_make_signoff.rst, section 9).
* The margins are thin: setup +5.5 ps at SS and hold +2.6 ps at FF, on the
  scan input of chain 0. The parent should time hold at ``scan_in`` with
  the block's models and its own scan wiring.
* The ECO's reroute does not repeat exactly from the same inputs (r14 and
  r16 differ by 2.6 ps of setup before the trim), so a rebuild of this
  release can differ by a few ps of slack.
* The ECO's retry after DRT-1231 has never run on the block.

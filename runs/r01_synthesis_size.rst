======================================
r01 First full synthesis and LANES
======================================

.. ---------------------------------------------------------------------------
.. r01_synthesis_size.rst
.. First synthesis and the choice of LANES
.. ---------------------------------------------------------------------------

1 Run
=====

The whole RTL (commit 58887e8) was synthesized by ``make synth`` with LVT
first and SLVT allowed, the stock adder map removed and ABC run on the flat
design. A copy of the top with ``LANES`` set to 5 was synthesized with the same
settings outside the repository.

2 Result
========

The cell counts of the two builds are compared below. Counts exclude the six
macros.

=======  ========  ============  =======  ==========
LANES    Cells     Area um2      Flops    SLVT share
=======  ========  ============  =======  ==========
4        62,681    9,161         13,291   14.2%
5        66,491    about 9,650   13,577   19.3%
=======  ========  ============  =======  ==========

The planned size is about 48,000 placed instances. LANES 4 comes nearer, so
the block is built with LANES 4, and LANES 5 is held to its testbench by
``make lanes5``. Both counts are above the plan. The flops alone are 13,291, of
which about 5,800 are the seven-entry line buffer and 2,000 the lane stages,
so the plan's estimate of 7,400 um2 of cells was low. No logic was removed
to approach the estimate.

3 What was found on the way
===========================

The line buffer was first inferred as seven memories with a clock each,
which Yosys left unmapped. ``SYNTH_SLANG_ARGS = --no-implicit-memories`` keeps
it as registers. The ring node's key writes, written as a part-select with the
register address as base, were lost by the synthesis front end, so every line
came back poisoned in a simulation of the RTL as Yosys reads it. They are now
decoded one byte at a time (commit 8eb7da6).

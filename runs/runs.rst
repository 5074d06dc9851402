=================
Maracayo-CKC runs
=================

.. ---------------------------------------------------------------------------
.. runs.rst
.. Table of flow runs
.. ---------------------------------------------------------------------------

1 Run table
===========

Every run that decided something is listed below, with the stage it reached
and its figures. Setup figures are at SS (0.63 V, 100 C) with 5% OCV and 28 ps
uncertainty. Runs before clock-tree synthesis use ideal clocks, so their hold
column is empty. Area is the standard-cell area without macros.

=====  =========  ==================  ========  ========  ======  ========  =====  ==========  ========
Run    Commit     Stage reached       WNS (ps)  TNS (ns)  Hold    Overflow  DRC    Cells       Area um2
=====  =========  ==================  ========  ========  ======  ========  =====  ==========  ========
r01    58887e8    synthesis           n/a       n/a       n/a     n/a       n/a    62,687      9,161
r02    b48af36    detailed placement  -0.2      -0.0002   n/a     0 [1]_    n/a    65,848      n/a
=====  =========  ==================  ========  ========  ======  ========  =====  ==========  ========

.. [1] From a global-route probe on the placed database before the clock tree,
   which is not a stage of the flow.

2 Records
=========

* ``r01_synthesis_size.rst``: the first full synthesis and the choice of LANES.
* ``r02_first_placement.rst``: the first floorplan and placement at 941 ps.

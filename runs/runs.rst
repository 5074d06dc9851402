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

=====  =========  ===================  ========  ========  ======  ========  =====  =============  ========
Run    Commit     Stage reached        WNS (ps)  TNS (ns)  Hold    Overflow  DRC    Cells          Area um2
=====  =========  ===================  ========  ========  ======  ========  =====  =============  ========
r01    58887e8    synthesis            n/a       n/a       n/a     n/a       n/a    62,687         9,161
r02    b48af36    detailed placement   -0.2      -0.0002   n/a     0 [1]_    n/a    65,848         n/a
r03    83b68f9    global route [2]_    +0.1      n/a       -12.5   0         n/a    86,605 [3]_    20,224
r04    a125abf    detailed route [4]_  +0.1      0.0       -0.035  0         n/a    87,313 [3]_    n/a
r04b   588f11d    global route [5]_    -12.0     -0.012    +3.0    0         n/a    n/a            n/a
r05a   b9ec9e3    detailed route [6]_  +0.23     0.0       +10.0   0         n/a    n/a            n/a
r05b   7e8a5db    clock tree [7]_      +0.74     0.0       +10.0   n/a       n/a    n/a            n/a
r06    83a9546    detailed route [8]_  +0.81     0.0       +7.9    0         n/a    87,804 [3]_    n/a
r07    c7045c8    global route [9]_    +0.70     0.0       +7.6    0         n/a    82,833 [3]_    n/a
r08    f7712da    sign-off [10]_       -70.4     -8.651    -1.0    0         1      80,904         12,425
r09    a3171fd    sign-off [11]_       -59.3     -4.342    -4.5    0         0      79,848         12,320
r10    a652d54    sign-off [12]_       -32.2     -1.005    +8.2    0         0      80,152         12,356
r11    f26c1ec    sign-off [13]_       +3.4      0.0       +4.1    0         0      80,182         12,359
r12a   0489dd9    global route [14]_   -19.6     n/a       +10.0   0         n/a    n/a            n/a
r12c   9ca7ef1    global route [14]_   -38.5     n/a       +10.0   0         n/a    n/a            n/a
r12d   9ca7ef1    global route [14]_   -41.5     n/a       +4.0    0         n/a    n/a            n/a
r13    0bba88e    sign-off [15]_       +6.3      n/a       +2.3    0         0      n/a            n/a
r14    7466464    sign-off [16]_       +3.7      0.0       +2.1    0         0      80,208         12,365
r15    aaec253    sign-off [17]_       +2.4      0.0       +2.6    0         0      80,208         12,365
r16    f13d1f1    sign-off [18]_       +5.5      0.0       +2.6    0         0      80,208         12,365
r17    848a0d7    global route [19]_   +1.4      0.0       +10.0   0         n/a    79,892 [20]_   n/a
r18    5b2ac0d    global route [21]_   +0.2      0.0       +10.0   0         n/a    78,479 [20]_   12,206
r19    dc9c52a    global route [22]_   +1.2      0.0       +10.0   0         n/a    74,039 [20]_   11,731
r20    3cf6d67    ECO [23]_            +2.1      0.0       +2.8    n/a       0      n/a            n/a
r21    bf72ebc    ECO [24]_            -0.1      -0.0001   -1.1    0         4,178  n/a            n/a
r21b   6ffea29    sign-off [25]_       +8.9      0.0       +6.7    0         0      74,493         11,785
r23    f27f3bc    sign-off [26]_       +17.6     0.0       +7.7    0         0      74,489         11,788
r24    e8fd8f5    ECO [27]_            -13.2     -0.0235   +2.5    0         0      n/a            n/a
r24b   1467b0c    ECO [28]_            -5.4      -0.0054   +2.5    n/a       0      n/a            n/a
r24c   efead96    sign-off [29]_       +22.2     0.0       +5.3    n/a       0      74,401         11,780
=====  =========  ===================  ========  ========  ======  ========  =====  =============  ========

.. [1] From a global-route probe on the placed database before the clock tree,
   which is not a stage of the flow.
.. [2] Setup after the global-route repair; its hold repair was stopped at
   -12.5 ps with the session. The clock-tree hook differed from the commit in
   its SRAM leaf choice (see the record).
.. [3] Instances after the clock tree, taps and hold buffers included; area
   after the clock tree.
.. [4] Setup and hold after the global-route repair. Detailed routing stopped
   in its first pass with DRT-0255 at SRAM pin edges (see the record).
.. [5] The same clock-tree database, global-routed with the pin-edge strips
   of pre_grt.tcl and 60 congestion iterations; figures after its repair.
   Its incremental route after repair ran 75 minutes without ending and
   was stopped (see r05), so it has no saved global-route database.
.. [6] r04's clock-tree database, global-routed with strips over the SRAM
   pin bands only; figures after its repair. Detailed routing stopped in its
   first pass with DRT-0255 at SRAM pins that lie off the M4 tracks.
.. [7] r04's stitched placement with the finer clock balance: flop spread
   29.1 ps at SS and 18.7 ps at FF after the tree. Its global route with the
   whole-edge strips failed with eight overflowing gcells (GRT-0116).
.. [8] The full flow from the floorplan, with the SRAM pins on track, the
   finer clock balance and the pin-band strips on M5 to M7 (floorplan to
   clock tree as at 7e8a5db). Setup and hold after the global-route repair.
   Its first detailed route stopped with a session in its second pass; the
   route stage then ran again from the same global-route database, repeated
   the first pass exactly (50,012 violations), left 16,234 after the second
   and was stopped in its third, at about 15,000, for r07 (runs/r06).
.. [9] r06's stitched placement with the HB delay cells freed for hold repair
   after the tree: 7,916 hold cells instead of 12,887, hold +10.0 ps after
   the tree. Figures after the global-route repair; its chunked detailed
   route left 42,689 violations after its first pass (runs/r07).
.. [10] The whole flow from synthesis on an empty build folder, with the
   lower placement density and padding of e03dd7e and the single-step route
   of c9c6e16, then the whole sign-off run on its GDS. Slacks are
   sign-off's, on the routed extraction; DRC is the route's count (one M4
   spacing violation); cells are the final standard cells without taps and
   fill, and the area is sign-off's cell area.
.. [11] ``make signoff THREADS=8`` on a clean clone of a3171fd (ECO route
   step in incremental mode, status SRAM grid). Its timing ECO stopped on
   DRT-1231 in its route, so the figures are those of the routed database
   without the repair, finished and signed off afterwards with the ECO set
   to keep it (see the record). IR drop 2.25%, no route or DRC violation.
.. [12] ``make signoff THREADS=8`` on a clean clone of a652d54 (leaf clock
   drivers moved to their flops, clock spread trim). The timing ECO
   repaired once and rerouted 1,298 nets with no violation. Slacks are
   sign-off's, with signoff/pending rewritten for r10 (SIGNOFF OPEN on
   setup at SS and data slew, see the record).
.. [13] r10's build folder from its route on, with the timing ECO in passes
   (eco.tcl and eco_loop.sh of f26c1ec), the clock spread trim and
   finishing. SIGNOFF PASS with signoff/pending empty. Not a run of
   ``make signoff`` from a clean checkout (see the record).
.. [14] Synthesis to global route only, in a build folder of its own.
   Figures after the global-route repair, with the corrected wire model
   (r12a), with the scan chains reordered by clock leaf as well (r12c),
   and with a 4 ps hold margin on top (r12d, not committed).
.. [15] ``make signoff THREADS=8`` on a clean clone of 0bba88e (wire model
   of r12a, placed scan order). Slacks are the ECO's own extraction at its
   end, read from the logs while it ran. Its sign-off run had passed 17
   checks when the machine was shut down, and its build folder was lost
   with it (see the r14 record).
.. [16] ``make signoff THREADS=8`` on a clean clone of 7466464, the release
   run: SIGNOFF PASS with signoff/pending empty, every project check
   passing, and the clock spread at SS (46.7 ps) over its 30 ps target.
.. [17] r14's build folder from its ECO database on, with the clock trim of
   aaec253 and the finishing stage (``make flow-all``), then the whole
   sign-off run: SIGNOFF PASS, clock spread 27.8 ps at SS. Not a ``make
   signoff`` from a clean checkout; the project's own checks were not run.
.. [18] ``make signoff`` from a clean clone of f13d1f1 (the trim of
   aaec253): SIGNOFF PASS with the lock compared, every check of the
   project's own passing, clock spread 27.8 ps at SS. Release 1.1.
.. [19] Port buffers fixed at their pins, ``make flow-grt`` from an empty
   build folder; figures after the global-route repair.
.. [20] Standard cells at global route without taps, on r16's count of
   79,903 at the same stage.
.. [21] The scripted clock tree with gate clones and r17's port buffers,
   ``make flow-grt`` from an empty build folder; figures after the
   global-route repair. The probes of the tree on r16's placement are in
   the record.
.. [22] r18's build folder with the free clock leaves on BUFx4 and the scan
   chains walked by clock leaf; the tree and global route ran again.
.. [23] The ECO's steps by hand on copies of r16's routed database, with
   the repair that puts back the wires of unchanged nets and the route in
   a session of its own. Slacks are the ECO's own extraction after its
   second swap pass, before any trim; DRC is the route's count. Not a
   ``make signoff``; no sign-off run (see the record).
.. [24] ``make signoff THREADS=8`` with an empty build folder, stopped in
   the ECO's second pass. Slacks are the ECO's own extraction after its
   first pass, whose route met DRT-1231 and, after the retry inside the
   session, left 4,178 violations (see the record).
.. [25] r21's build continued from its routed database (``make flow-all
   THREADS=8``) with the ECO of 6ffea29, then the sign-off run alone:
   SIGNOFF FAIL on clock slew at TT (60.4 ps), one data slew (0.3232 ns)
   and the record. Not a clean ``make signoff``.
.. [26] ``make signoff THREADS=8`` in a clean clone with an empty build
   folder, with leaves of at most 32 flops under each clock gate: SIGNOFF
   FAIL on the test enable slew of cloned clock gates (0.3368 ns at FF) and
   the record, which then took r23's figures.
.. [27] ``make signoff THREADS=8`` in a clean clone with an empty build
   folder, with the ECO reading each corner's extraction at SS, TT and FF
   and repairing electrical misses; figures from the ECO's extraction after
   its first pass, which left 30 test enable pins over the slew limit
   (0.3889 ns at FF). Stopped in the second pass.
.. [28] The ECO's repair and route steps of 1467b0c, with the load split,
   run once on r24's database after its first pass; figures from the
   ECO's extraction after that route. Not a clean ``make signoff``.
.. [29] r24b's database through the ECO's third swap and report steps,
   the trim and the finishing stage by hand, then the sign-off run:
   SIGNOFF PASS, highest data slew 0.3088 ns at SS. Not a clean ``make
   signoff``; the record was not renewed.

2 Records
=========

* ``r01_synthesis_size.rst``: the first full synthesis and the choice of LANES.
* ``r02_first_placement.rst``: the first floorplan and placement at 941 ps.
* ``r03_scan_cts_grt.rst``: scan chains, the clock tree and the first global route.
* ``r04_balanced_tree_route.rst``: the balanced clock tree, SRAM clock taps and the
  first detailed route.
* ``r05_pin_tracks_clock_balance.rst``: strips over the SRAM pin bands, the cause
  of DRT-0255 (SRAM pins off the M4 tracks), the finer clock balance, and r06.
* ``r06_route_probes.rst``: r06's detailed route from its global-route database,
  the sign-off checks run early on that database, and the routed-database ECO.
* ``r07_hold_cells.rst``: the tree and global route again with HB delay cells for
  hold repair, and the detailed route in chunks.
* ``r08_spread_placement.rst``: lower placement density and padding, the route in
  single router steps, the first GDS and the first whole sign-off run.
* ``r09_make_signoff.rst``: the first ``make signoff`` from a clean checkout,
  the ECO's incremental first route step and DRT-1231, and the status SRAM's
  own supply grid.
* ``r10_make_signoff.rst``: ``make signoff`` from a clean checkout reaching GDS
  as one command, with leaf clock drivers moved to their flops, the timing
  ECO applied and the clock spread trim; SIGNOFF OPEN on setup at SS and data
  slew.
* ``r11_eco_passes.rst``: the timing ECO in passes of exact SLVT swaps and
  repair on r10's route, the traced slew nets and clock view; SIGNOFF PASS.
* ``r11_handoff_models.rst``: the hand-off views of r11 and their Liberty models
  against the database's own timing.
* ``r12_grt_probes.rst``: the corrected wire model and the scan order by clock
  leaf, judged at global route.
* ``r14_make_signoff.rst``: r13 and r14, ``make signoff`` from a clean
  checkout with the placed scan order; the release run, its trim and the
  cause of the trim's undo.
* ``r14_handoff_models.rst``: r14's hand-off views and their Liberty models
  against the database's own timing.
* ``r16_make_signoff.rst``: ``make signoff`` from a clean checkout with the
  clock trim of aaec253, release 1.1; where the clock insertion goes, and
  the cause of the models' clock-to-output residue.
* ``r17_port_buffers.rst``: port buffers fixed at their pins and the bounded
  comparison of the hand-off models, judged at global route.
* ``r18_clock_tree.rst``: release 1.1's baseline figures, the clock tree
  built by script with gate clones, its probes at the tree stage and the
  run of both changes to global route.
* ``r20_eco_repeat.rst``: the ECO and the trim repeated from r16's
  databases; the wires that the repair dropped on unchanged nets, and the
  trim's order of equal arrivals.
* ``r21_make_signoff.rst``: ``make signoff`` of the scripted clock tree,
  DRT-1231 on the block in the ECO's route and the retry in a new session,
  and the build continued from routing (r21b) through sign-off.
* ``r22_models_drt1231.rst``: the output load counted twice in the hand-off
  models, and the ECO's DRT-1231 retry on a planted case.
* ``r23_make_signoff.rst``: ``make signoff`` with leaves of at most 32 flops
  under each clock gate, which took the clock slew at TT to 45.1 ps, and
  the test enable slew of the cloned gates.
* ``r24_make_signoff.rst``: the ECO's view of the fast corner with one
  extraction read, TT and electrical misses in the ECO, the load split of
  a net over the slew limit on its routed wires, and r24c, the build taken
  on by hand to a sign-off run that passed.

=====================================================================
r17: port buffers fixed at their pins, judged at global route
=====================================================================

.. ---------------------------------------------------------------------------
.. r17_port_buffers.rst
.. Port buffers at their pins and the bounded model comparison
.. ---------------------------------------------------------------------------

1 Cause
=======

ORFS's ``buffer_ports`` inserted the port buffers at global placement, and
the placer put them wherever it liked. On r16's global route the buffer of
``cr_valid`` sat 128.1 um from its pin, and 84 of the 558 outputs carried
more than 5 ps of wire between their driver and their pin at SS (derates
at 1). A Liberty model from ``write_timing_model`` carries that wire only as
pin capacitance, so its clock-to-output arcs read up to 30.6 ps earlier than
the database (r16 record, section 11).

2 Change
========

``DONT_BUFFER_PORTS`` is set, and ``flow/scripts/port_buffers.tcl`` runs as
the ``PRE_GLOBAL_PLACE_TCL`` hook. It calls ``buffer_ports`` (BUFx2), finds
each port's buffer as the one cell on the port net, and fixes it (FIRM) on
the free site nearest its pin, by ``flow/scripts/port_sites.tcl``. Only
fixed cells and blockages count as taken there. The clocks are left to the
tree. Scan stitching places ``scan_in_buffer_N`` and ``scan_out_buffer_N``
the same way, and gives ``scan_en`` and ``test_mode`` a buffer of their own
at the pin ahead of the trees that repair builds. Both scripts are inputs of
the stages that run them.

Fixed buffers survive the ``remove_buffers`` of timing-driven placement,
which follows the hook (3,228 synthesis buffers removed, as in r16). Every
port net is made untouchable, so no repair can put a cell between pin and
buffer. Without that, the tree's hold repair had put an HB4xp67 on 707
input port nets of r16, next to the pin and ahead of the port buffer.

Two attempts failed before the run that is reported here.

* The buffers were untouchable too. The global-route repair stopped with
  ``[ERROR RSZ-3006] Failed to insert buffer before loads for net net1282``
  (the wire from ``cr_valid``'s register to its buffer), because odb refuses
  to reconnect a pin of an untouchable cell. The buffers are left free.
* Free buffers are sized up in place. With room for a BUFx6f kept beside
  each, the tree's repair made ``cr_ready``'s buffer a BUFx12f and the
  legalizer stopped with ``input741 (BUFx2_ASAP7_75t_L) overlaps input46
  (BUFx12f_ASAP7_75t_SL)`` (DPL-0033). Each buffer now keeps the width of a
  BUFx24, the widest buffer that repair may choose. Other cells fill that
  room, and the legalizer moves them when a buffer grows.

The south buffers lie in rows 0 to 16 (within 5.7 um of the die edge),
between and above the input slice registers, with seven in rows 17 to 22,
and the west ones on the first free sites of their rows. The
functional west ports (y 4.3 to 49.9 um) lie clear of every blockage. The
scan ports above y 86 um face return buffer 0's pin channel, whose partial
blockage is released before detailed placement, so it no longer exists when
their buffers are placed. ``make floorplan-check-chains`` on r17's stitched
database gave ``check_floorplan: 19 passed, 0 failed, 0 open`` (halo: 0 rows
or cells inside, 17 chains through the new scan buffers), and
``check_placement`` found nothing on its global-route database.

3 Run
=====

r17 is ``make flow-grt`` on the flow of commit 848a0d7 in its own build
folder, at the pinned thread counts. Synthesis and floorplan were kept from
the first attempt, whose inputs were the same, and every stage from global
placement on ran anew. The hook reported:

.. code-block:: text

   [INFO FLW-0983] Port buffers fixed at their pins: 1248, 3.88 um from the pin on average, at most 7.74 um (rd_data[639])
   [INFO RSZ-0026] Removed 3228 buffers.

The messages were renumbered afterwards (FLW 916 to 918), since the route
chunks use 982 and 983.

4 Results at global route
=========================

The port wires, the port slacks and the worst slacks were read from each
global-route database by ``scripts/analysis/port_wires.tcl`` and
``port_slack.tcl`` with ``PORT_WIRES_DB`` and ``PORT_SLACK_DB``, at SS and
FF with the global router's parasitics. The port wires are timed with the
derates at 1, the slacks with the SDC's derates.

=======================================  ==================  ==================
Global route                             r16                 r17
=======================================  ==================  ==================
Outputs over 5 ps, driver to pin, SS     84 of 558           0 of 558
Worst driver-to-pin wire, SS             45.3 ps             1.1 ps
                                         (``cr_valid``)      (``cr_tag[6]``)
Farthest output driver from its pin      128.1 um            3.6 um
Port nets with one fixed cell            0                   1,284
Setup after the tree's repair            -14.9 ps (4)        +0.2 ps (0)
Setup after the stage's repair (log)     -19.6 ps (8)        +1.4 ps (0)
Worst setup, database re-timed at SS     -42.8 ps            -15.2 ps
Worst hold, database re-timed at FF      +10.0 ps            +9.8 ps
Setup at placement (scan stitching)      -32.7 ps            -99.5 ps
Standard cells, taps excluded            79,903              79,892
HB hold cells                            8,212               8,641
Hold buffers of the stage's repair       179                 230
Wire, overflow                           1,077,368 um, 0     1,079,607 um, 0
clk spread after the tree's balancing    21.7 ps             35.9 ps
=======================================  ==================  ==================

The port groups' worst slacks, in ps, are setup at SS and hold at FF.

=====================  ===============  ===============  ===============  ===============
Group                  r16 setup        r17 setup        r16 hold         r17 hold
=====================  ===============  ===============  ===============  ===============
``rd_data`` (640)      226.8            216.2            21.8             14.6
``rd_addr`` (40)       226.4            218.0            19.3             15.3
``rd_tag`` (12)        235.9            195.5            10.6             27.9
``rd_rank`` (2)        285.4            189.1            18.2             16.6
``rd_valid``           57.2             112.9            38.2             41.4
``cr_ready``           -19.6            4.2              37.6             24.3
``ring_in_data`` (8)   4518.5           4585.7           11.1             12.2
``scan_in`` (17)       142.1            63.7             11.8             13.1
``cr_data`` (512)      265.8            244.0            44.1             50.3
``cr_valid``           246.3            208.8            125.5            149.3
``queue_almost_full``  307.3            264.5            75.5             96.2
``cr_tag`` (12)        327.9            377.7            82.2             61.8
``ring_out_data`` (8)  4750.6           4745.9           44.6             44.1
``scan_out`` (17)      163.3            187.0            53.3             73.9
=====================  ===============  ===============  ===============  ===============

The target is met: no output carries more than 5 ps of wire to its pin.
The output setup slacks fell by 22 to 43 ps on ``cr_valid``, ``cr_data``
and ``queue_almost_full``, because their clock-to-output now holds the wire
that used to lie after the buffer; they keep more than 200 ps. The inputs'
hold changed with the hold cells moving behind the port buffers. It fell
by 7.2 ps on ``rd_data`` and rose on ``rd_tag`` and ``scan_in``, and every
input group keeps more than the repairs' 10 ps margin at FF. The worst
endpoint stays in ``u_return_buffer.gen_stage_slice[]``.

5 Layout around the pins
========================

The table gives a few pins of r17's global-route database with the port
buffer and the cell across its other net, in um (lower left corners).

=====================  ===============  ==============================  ===================================
Pin                    Pin at           Port buffer                     Across the buffer
=====================  ===============  ==============================  ===================================
``cr_valid``           (111.17, 0)      BUFx2 at (111.67, 2.16)         repair buffer at (44.55, 57.24)
``cr_ready``           (115.20, 0)      BUFx12f_SL at (115.56, 2.43)    repair buffer at (77.11, 2.97)
``rd_data[0]``         (127.39, 0)      BUFx2 at (127.60, 3.78)         HB4xp67 at (125.44, 3.24)
``ring_out_data[7]``   (0, 49.86)       BUFx2 at (1.19, 49.68)          INVx1 at (1.67, 43.74)
``scan_out[3]``        (0, 102.29)      BUFx2 at (1.19, 102.06)         chain tail flop at (14.47, 17.82)
``scan_en``            (0, 52.13)       BUFx8 at (1.19, 52.11)          BUFx24 tree roots at (2.27, 52.38)
=====================  ===============  ==============================  ===================================

In r16 the buffer of ``cr_valid`` sat at (40.45, 57.51) and that of
``rd_data[0]`` at (125.93, 3.51) behind an HB4xp67 at (124.69, 1.08) on the
port net.

6 Models against the database, bounded
======================================

``make handoff-compare`` now times the database with every derate at 1,
takes the clock uncertainty out of its input checks, compares every port
group (``rd_tag``, ``rd_addr``, ``rd_rank``, ``scan_in``, ``cr_tag``,
``cr_status``, ``cr_device`` and ``scan_out`` were added) and fails a group
whose largest difference on any pin and edge exceeds its bound. The bounds
are 5 ps for clock to output at SS and FF, and 1 ps for the input setup and
hold checks and for the insertion, which agreed to 0.05 ps on r16.

On r16's views (copied into the build folder, the database read from r16's
build) it ended ``handoff compare: 64 figures, 12 failed``. Every input
group and every insertion figure agreed (difference 0.0 ps). The output
groups gave these largest differences (model less database, in ps):

=====================  ==========  ==========
Output group           SS          FF
=====================  ==========  ==========
``cr_valid``           -30.6       -14.0
``cr_data``            -26.3       -12.0
``queue_almost_full``  -20.7       -9.5
``scan_out``           +15.1       +6.8
``ring_out_*``         +13.7       +6.4
``cr_tag``             +12.7       +5.9
``cr_status``          +4.8        pass
``cr_device``          +3.7        pass
=====================  ==========  ==========

The negative differences are the port wires of section 1. The positive
ones fall on outputs whose buffers already sat at their pins, where the
model reads later than the database. On ``ring_out_data[7]`` at SS the
buffer input switches at 240.0 ps and the port at 277.6 ps, while the
model's arc gives 291.2 ps at 5 fF and 281.3 ps at its smallest load
(1.44 fF). A model written with ``set_load 0`` on every output gave the same
tables at ``ring_out_data[7]``, ``scan_out[9]`` and ``cr_valid``, so the
SDC's load is not the cause. The cause was not found, and
the fix of the port wires alone will not bring these groups within 5 ps.

``make handoff-compare-fails`` took the worst pin of the first output group
that passes at SS (``cr_status[1]``, +4.8 ps), moved its arc by 10 ps in a
copy of the SS model (``flow/scripts/handoff_shift_arc.py``) and saw exactly
one new failure,
``FAIL ss: output cr_status differs by +14.8 ps at cr_status[1] (rise), bound 5 ps``.

7 Misses and what was not checked
=================================

* r17 stops at global route. Its detailed route, ECO, trim, sign-off and
  hand-off models were not run, so the model comparison was not made on
  r17's views, and the bound can't pass there anyway for ``scan_out``,
  ``ring_out_*`` and ``cr_tag`` (section 6).
* The ECO (``eco.tcl``) was read, not run, with the fixed buffers. It
  legalizes around locked cells and leaves FIRM cells where they are, its
  repairs keep off the untouchable port nets, and its SLVT swaps keep each
  cell's width.
* The router's antenna repair was not run with untouchable port nets. odb
  refuses to connect a cell to such a net, so a diode for an antenna
  violation on a port net would be refused, with an effect not seen. The
  port nets are at most 7.8 um long, and no such violation is expected.
* Setup at placement fell from -32.7 to -99.5 ps at
  ``u_return_buffer.gen_stage_slice[3].head[14]``. The repairs of the tree
  and of global route recovered it, but the routed figure is unknown.
* The tree's balancing ended at 35.9 ps of clk spread against r16's
  21.7 ps, and its arrivals lie about 25 ps later. The trim's 30 ps target
  was not checked.
* The tree's hold repair logged ``Inserted 2691 hold buffers`` while the
  database holds 8,641 HB cells (r16: 8,215 logged, 8,212 in the database).
  The difference was not looked into.
* The database re-timing at SS reads setup 16.6 ps lower than the stage's
  own figure on r17 and 23.2 ps lower on r16, because it estimates from the
  stored guides, not from the router's state after repair.

.. ===========================================================================
   integration.rst
   Notes for chip integration of maracayo_ckc
   ===========================================================================

==============================
Maracayo-CKC Integration Notes
==============================

1 The block in the processor
============================

Maracayo-CKC is the read corrector of one DDR5 sub-channel. The processor has
12 DDR5 channels of two 40-bit sub-channels each, so it holds 24 instances of
``maracayo_ckc``, each beside the controller partition of its sub-channel. The
instances are identical and independent. Each keeps its key, hints and
counters in a node of the register ring, and the sub-channels may share a key
or use different ones.

Each instance returns one line every two cycles at most (34.0 GB/s), which is
more than the line every 2.66 cycles that a DDR5-6400 sub-channel delivers. A
clean or hinted read takes 14 cycles from port to port when the return path is
empty.


2 Clocks and resets
===================

The parent provides the clocks and resets below.

================  ==============================================================
Input             Requirement
================  ==============================================================
``clk``           1.0625 GHz (941 ps), the clock of the scheduler and of the
                  controller partition on the south edge, 100 MHz in shift.
                  ``clk`` must never be slower than ``ring_clk`` (period at
                  most 10 ns). With a slower ``clk``, the ring's request can
                  reach the core before the core's end of the handshake has
                  left reset, and the transfer then never completes.
``ring_clk``      100 MHz, which may be asynchronous to ``clk``, one clock for
                  all nodes of a ring
``rst_n``         asynchronous, active low, held low for at least 40 ns
                  (4 cycles of ``ring_clk``) with both clocks running
``ring_rst_n``    as ``rst_n``
================  ==============================================================

Both clocks must run while a reset is asserted and for at least 5 cycles after
it is released, because the flops behind the reset synchronizers have a
synchronous reset. ``rst_n`` also resets the ring's end of the handshakes,
which runs on ``ring_clk``, so it must last 4 cycles of ``ring_clk``. Either
reset may be asserted alone, and Maracayo-CKC Interface, section 10, gives the
outcome at the ports.

Outside a reset, ``ring_clk`` may stop while no transfer or snapshot is in
progress, and ``clk`` may stop at any time. A transfer or snapshot then waits
for ``clk``.

A core reset discards the lines inside the block without a response. The
scheduler should stop sending reads when it asserts ``rst_n`` and retire the
tags of the lines it had sent.

The port budgets of Maracayo-CKC Specification, section 15.2, count from the
mean arrival of ``clk`` at the block's port registers. The parent balances
its clock tree against that delay so that the scheduler's and the controller
partition's registers see the same budgets. The table below gives the
arrivals on the release run, run r16, as the sign-off run reports them.

==========================================  ==========  ==========  ==========
Clock arrival (ps)                          SS          TT          FF
==========================================  ==========  ==========  ==========
``clk``, mean over the port registers       433.2       329.5       270.7
``ring_clk``, mean over the port registers  131.9       96.4        76.2
==========================================  ==========  ==========  ==========

Over all flops on ``clk``, the late arrivals at SS spread 27.8 ps and the
early arrivals at FF 24.0 ps, within the block's skew target of 30 ps. The
port registers themselves lie within 12.3 ps of their mean at SS (sign-off's
port skew check, limit 47.1 ps).
The Liberty models give the earliest and latest insertion over every clock
sink instead, and those fall on the SRAM clock pins (section 11).


3 Pins and placement
====================

All functional data pins are on the south edge, in the order of the
neighbouring controller partition, so the wires between the two run straight
on M5 and M7 without crossing. From west to east the edge holds the corrected
data in byte order, then the tags, valids, ``cr_ready`` and
``queue_almost_full``, then the raw data in device order with each device's
bits beat-major. The west edge carries the clocks, the resets, the ring and
the scan ports on M4 and M6. The north and east edges have no pins.

The exact order, layers and pitch are given in Maracayo-CKC Specification,
section 13.3, and in the pin-order file of the repository
(``flow/pin_order.txt``, written by ``flow/scripts/pin_order.py``). Each line
of the file gives an edge, a layer and a pin, south pins from west to east
and west pins from south to north, 1,228 on the south edge and 58 on the
west edge. South pins alternate between M5 and M7. The controller
partition's edge facing the block follows the same file from west to east,
so its data pins line up with the block's without a crossing. The block's
LEF abstract carries the same order and is the reference for the parent's
pin placement. The block uses all metal layers up to M9, with M8 and M9 for
power only, so the parent routes around it.


4 Scheduler obligations
=======================

The scheduler of each sub-channel must keep these rules:

1. It presents at most one line every two cycles, so ``rd_valid`` is never
   high in two consecutive cycles.
2. After a core reset it presents no line before ``queue_almost_full`` has
   first been low.
3. From the first cycle in which it sees ``queue_almost_full`` high, it
   presents at most 10 more lines until it sees the flag low again.
4. It matches returned lines by ``cr_tag``, because the order between lines
   decided inline and lines that went through trials is free.

The reset value of THRESHOLD, 52 = 64 - 10 - 2, rests on rule 3. A scheduler
that can still send N lines after the flag needs THRESHOLD set to 62 - N or
less. ``cr_ready`` may be held low for any time. A stall of up to 2 cycles at
full rate leaves the latency of later lines at 14 cycles, and a longer one
raises it until arrivals leave gaps.


5 Register ring
===============

The nodes of all instances form one ring, or several. The ring master drives
``ring_in_*`` of the first node, each node's ``ring_out_*`` drives the next
node's ``ring_in_*``, and the last node's ``ring_out_*`` returns to the
master. A frame for the node at position i, counting the first node after the
master as 0, carries HOP = i. One ring of 24 instances therefore uses HOP 0 to
23, and the 7-bit HOP allows up to 128 nodes. A frame comes back after one
``ring_clk`` cycle in each node, with DONE = 1 when it was served. The frame
format and the register map are given in Maracayo-CKC Interface, sections 7
and 8.

Two frames for node 5 are shown as examples below.

======================  ====================  ====================
Frame                   Bytes sent            Bytes returned
======================  ====================  ====================
Write CONTROL = 0x03    0x05, 0x95, 0x03      0x80, 0x95, 0x03
Read STATUS             0x05, 0x16, 0x00      0x80, 0x16, STATUS
======================  ====================  ====================

Each node's ring outputs come straight from registers and its ring inputs go
to registers, so the wire between adjacent nodes, which may be long, has most
of the 10 ns period. The parent times each hop with the blocks' Liberty models
and checks hold between neighbouring nodes at FF.


6 Bring-up
==========

Each instance is brought up as follows:

1. Start ``clk`` and ``ring_clk`` and hold ``rst_n`` and ``ring_rst_n`` low
   for at least 40 ns, with ``scan_en`` and ``test_mode`` low.
2. Release both resets, in either order.
3. Poll STATUS until CFG_BUSY is 0 and CFG_DONE is 1. The core has then
   fetched the ring's registers. Register writes are ignored while the fetch
   runs.
4. Write KEY0 and KEY1, HINT0 to HINT3 for ranks with a known failed device,
   and THRESHOLD when it differs from 52.
5. Write CONTROL = 0x03 (ENABLE and APPLY), or 0x0B to clear the counters as
   well.
6. Poll STATUS until CFG_BUSY is 0. CFG_DONE = 1 with CFG_REFUSED = 0 means
   that the configuration is in force. CFG_REFUSED = 1 means that reads were
   sent too early, and step 5 is repeated once the core is idle.
7. Start sending reads once ``queue_almost_full`` is low.

A write to CONTROL also writes ENABLE and CLEAR. A snapshot in normal
operation is therefore requested with CONTROL = 0x05, which keeps ENABLE set
for the next transfer.


7 Key change
============

The core refuses a new key while it is enabled or holds a line, so the key of
an instance is changed as follows:

1. Write CONTROL = 0x02 (APPLY with ENABLE clear) and poll STATUS until
   CFG_BUSY is 0 and CFG_DONE is 1. ``queue_almost_full`` is now high, and the
   reads already sent, with up to 10 more, are decoded and returned as usual.
2. Write CONTROL = 0x04 (SNAPSHOT with ENABLE clear) and poll STATUS until
   SNAP_DONE is 1. Repeat until STATUS shows IDLE = 1.
3. Write the new KEY0 and KEY1.
4. Write CONTROL = 0x03 (ENABLE and APPLY) and poll STATUS until CFG_BUSY is
   0. CFG_DONE = 1 with CFG_REFUSED = 0 means that the new key is in force, and
   the flag falls. CFG_REFUSED = 1 means that a read arrived after the
   snapshot, and the procedure goes back to step 2.


8 Recovery after a reset
========================

After a core reset alone the core fetches the ring's registers by itself. When
ENABLE is set there, the instance comes back with the configuration it had,
and the scheduler resumes once ``queue_almost_full`` falls.

After a ring reset alone the core keeps its configuration and its traffic, but
the ring's registers hold their reset values. The key in force must be written
again before the next APPLY, because a transfer whose key differs from the key
in force is refused while the core is enabled. When the ring reset cut a
transfer, a snapshot tells whether the core applied it, since GENERATION
toggles at each applied transfer. For this, software takes a snapshot and
notes GENERATION before each APPLY.


9 Scan
======

The block has 17 scan chains. Chains 0 to 15 shift on ``clk`` and chain 16 on
``ring_clk``, through ``scan_in[16:0]`` and ``scan_out[16:0]``. In shift mode
``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz, with 5 ns
of the period for the tester on each side of the other ports. ``scan_en`` and
``test_mode`` are constant in each mode and are not timed. ``test_mode`` opens
the clock gates, holds the SRAMs idle and lets ``rst_n`` and ``ring_rst_n``
drive the internal resets directly.

The chains are stitched by location after placement, and their lengths are
given below.

===========  ============  ============  ========================
Chains       Clock         Flops each    Scan-out polarity
===========  ============  ============  ========================
0 to 6       ``clk``       805           inverted
7            ``clk``       806           true
8 to 14      ``clk``       805           inverted
15           ``clk``       806           true
16           ``ring_clk``  401           inverted
===========  ============  ============  ========================

The chains hold 13,283 flops. A load takes 806 shift cycles, 8.06 us at
100 MHz. The scan flops drive their next flop from QN, so a flop at position
k of a chain holds the value of ``scan_in`` inverted k times, and a chain of
odd length returns its input inverted at ``scan_out``. The flow writes each
chain's order, from ``scan_in`` to ``scan_out``, to ``scan_chains_cts.txt``
beside the final database, which is the order of the hand-off netlist.


10 Power and IR drop
====================

The block has one supply, VDD and VSS, with its supply pins on the M9 straps
of its mesh. The parent feeds those straps along their length.

The block's static drop limit is 3% of the supply on each rail, measured from
its M9 pins to its cells (Maracayo-CKC Specification, section 14). The
parent's grid between the bumps and those pins drops as well, and the two
drops add. The chip's limit must therefore be shared out between the levels,
and the parent's drop to the block's pins must fit in what the block's 3%
leaves of the chip's limit (2% of a 5% chip limit, for example). The macro
powers in the block's analysis are estimates.

The supply pins are the M9 straps of the mesh, 16 of VDD and 17 of VSS,
which run across the block from south to north. On run r16 the block's
own drop at TT was
2.26% on VDD (15.8 mV) and 2.09% on VSS, so the block uses about
three quarters of its 3% allowance.

The power below is that of the sign-off power analysis at TT, with the
activity of the testbench's workload run over its whole 7,791 ns: bring-up
through the ring, then 2,400 clean and hinted lines at one every two
cycles.

=====================================  ===============  ===============
Power at the workload's activity       One instance     24 instances
=====================================  ===============  ===============
Total                                  66.3 mW          1.59 W
SRAM macros (estimates)                33.3 mW          0.80 W
Clock network                          8.2 mW           0.20 W
Leakage                                1.0 mW           0.02 W
=====================================  ===============  ===============


11 Hand-off views
=================

``make handoff`` builds the views into build/handoff/ from the final database
of ``make signoff``, which ends by building them, and checks each one by
parsing it. They are listed below, with their contents on run r16.

==============================  ===============================================
View                            Contents
==============================  ===============================================
``maracayo_ckc.gds``            routed layout; the SRAM cells are empty,
                                because the kit has no fakeram layout
``maracayo_ckc.lef``            abstract: 1,228 pins on the south edge (M5 and
                                M7), 58 on the west edge (M4 and M6), VDD and
                                VSS on M9, obstructions on M1 to M9
``maracayo_ckc_ss.lib``,        timing models at SS (0.63 V, 100 C) and FF,
``maracayo_ckc_ff.lib``         722 setup and hold arcs, 558 clock-to-output
                                arcs, clock insertion on ``clk`` and
                                ``ring_clk``
``maracayo_ckc.v``,             netlist without and with fill, taps and
``maracayo_ckc_physical.v``     decaps
``maracayo_ckc_ss.spef``,       parasitics of the routed block; the kit has
``maracayo_ckc_ff.spef``        one extraction corner, so both are the same
``maracayo_ckc_func.sdc``,      constraints of the two modes
``maracayo_ckc_shift.sdc``
==============================  ===============================================

The models are written without OCV derates and without clock uncertainty,
so the parent must apply its own (the block signs off with 5% early and
late derates and 28 ps of setup and 8 ps of hold uncertainty on ``clk``).
Arcs that pass through an SRAM rest on its typical-only view and are
estimates. The models give the extremes of the clock insertion over all
sinks, which fall on SRAM clock pins. The port budgets count from the mean
arrival at the port registers, which on r16 is 433.2 ps at SS, 329.5 ps at
TT and 270.7 ps at FF for ``clk``, and 131.9, 96.4 and 76.2 ps for
``ring_clk`` (section 2). ``make handoff-compare`` times the models against
the database (runs/r14_handoff_models.rst).

The clock-to-output arcs of release 1.1's models are wrong on every output.
The SDC's 5 fF output load is counted twice in them, so they read 10.7 to
16.8 ps late at SS and 5.9 to 11.5 ps late at FF, which is pessimistic for
the parent's setup and optimistic for its hold
(runs/r22_models_drt1231.rst, section 1). On ``cr_data``, ``cr_valid`` and
``queue_almost_full`` the port buffers stand up to 128 um from their pins,
and that wire is left out of the arcs, which pulls them early by up to
30.6 ps at SS on ``cr_valid``. The parent should time the block's outputs
from the block's netlist and SPEF rather than from the 1.1 models, or
rebuild the models with ``make handoff`` from a commit after 18a47b6, which
writes them at no output load. Those rebuilt models agree with the database
within 4.4 ps at SS on every output group, and within 6.0 ps at FF
(``cr_valid``).


12 Port budgets as met
======================

The table gives the worst slack of each group of ports on run r16, timed
with the sign-off run's own libraries, extraction and constraints of mode
``func`` at each corner (``scripts/analysis/port_slack.tcl``). Inputs are
timed from the port and outputs to the port, with the external delays of
Maracayo-CKC Specification, section 15.2, the 5% derates and the clock
uncertainty, so a positive slack is time the parent's side has to spare
within its budget.

Slack in ps; ``--`` marks a check that the mode does not make.

============================  ====  ========  =======  ========  =======  ========  =======
Ports                         Bits  SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
============================  ====  ========  =======  ========  =======  ========  =======
``cr_ready`` (in)                1      16.1     46.1     130.5     37.3     186.5     30.3
``rd_addr`` (in)                40     228.4     72.7     328.3     46.6     379.6     26.2
``rd_data`` (in)               640     230.0     66.6     326.9     41.6     376.8     26.1
``rd_rank`` (in)                 2     285.5     80.1     366.6     45.6     407.4     24.5
``rd_tag`` (in)                 12     235.3     67.0     332.4     36.9     381.5     17.7
``rd_valid`` (in)                1      54.3     95.3     185.0     61.6     257.4     40.3
``ring_in_data`` (in)            8    4534.2     30.7    4668.6     19.4    4742.2     10.5
``ring_in_valid`` (in)           1    4409.2     89.2    4575.6     60.2    4668.0     41.7
``ring_rst_n`` (in)              1     893.4       --     907.2       --     915.0       --
``rst_n`` (in)                   1     875.6       --     894.2       --     904.1       --
``scan_en`` (in)                 1        --       --        --       --        --       --
``scan_in`` (in)                17     148.6     11.0     236.8     14.2     281.4      2.6
``test_mode`` (in)               1        --       --        --       --        --       --
``cr_data`` (out)              512     261.8     78.2     339.6     52.5     384.3     38.9
``cr_device`` (out)              4     333.3    150.3     391.8     99.6     428.2     72.7
``cr_status`` (out)              2     326.1    172.0     387.7    114.3     425.8     83.7
``cr_tag`` (out)                12     327.5    148.9     389.5     98.4     426.2     72.0
``cr_valid`` (out)               1     285.9    198.3     359.9    136.9     403.6    103.9
``queue_almost_full`` (out)      1     331.4    128.2     383.1     85.2     414.1     62.5
``ring_out_data`` (out)          8    4790.2     88.5    4851.0     59.7    4884.4     42.1
``ring_out_valid`` (out)         1    4856.5     90.4    4892.8     60.8    4913.0     43.0
``scan_out`` (out)              17     209.9     91.4     273.3     56.1     311.1     38.1
============================  ====  ========  =======  ========  =======  ========  =======

The resets are asynchronous, so the constraints give them a maximum delay
of one ``clk`` period from the port and no hold check, and ``scan_en`` and
``test_mode`` are held at 0 in mode ``func``. ``cr_ready`` has the least room at SS,
because it ends at the output stage's clock-gate enables.


13 Open items
=============

The release (run r16) carries the open items below, each with its figure.

- Thin margins: setup +5.5 ps at SS, hold +2.6 ps at FF (``scan_in[0]`` into
  chain 0) and ``cr_ready`` setup +16.1 ps at SS. The ECO's reroute does not
  repeat exactly from the same inputs (r14 and r16 differ by 2.6 ps of setup
  before the trim), so a rebuild can differ by a few ps of slack.
- Hold cells: 8,215 from the tree's repair, 179 from global route and 7
  from the ECO, about a tenth of the cells, most on scan hops between clock
  leaves (r12). The leaf scan order halved the tree's share but cost about
  20 ps of setup at global route (r12c), so it is off (``SCAN_LEAF_ORDER = 0``);
  the 10 ps hold margin of the repairs is not reduced.
- Clock insertion is about 433 ps at SS (mean at the port registers), half
  the period. With the 5% derates, the latest late and the earliest early
  clk flop lie 87.3 ps apart at SS. The slowest unpadded clock paths end at
  gated flops with three buffer levels below their gate, and every other
  path is padded up to them (runs/r16_make_signoff.rst, section 9). The
  insertion was not lowered.
- The ECO's swap step reads slew with both corners loaded, which misses FF
  slews; its repair's 10% slew margin cleared them in r16 (worst 0.273 ns
  at FF). The flow after the release reads the extraction once for each
  corner and loads TT as well in the ECO and the trim.
- The ECO's retry after DRT-1231 has never run on the block: no DRT-1231
  has come since r09.
- The design is above its planned size: 62,681 synthesized cells against
  about 48,000 at LANES 4, and 80,208 placed standard cells.
- Three mutants survive that no test can reach (Maracayo-CKC Specification,
  section 17): a division step used only to rebuild the check symbol, the
  ``configured`` term of the flag, which ``enable`` implies, and a snapshot
  arming bit that only a reset shorter than the 40 ns minimum could expose.
- The Liberty models carry no derate and no clock uncertainty. Release
  1.1's models count the output load twice (10.7 to 16.8 ps late at SS on
  every output) and leave out the port buffers' wires to their pins, up to
  30.6 ps at SS (section 11). The SRAM views are typical only, so paths
  through the SRAMs, the SRAM power and the IR drop are estimates, and the
  GDS holds no SRAM layout, because the kit has none.
- Known nit: place_macros.tcl's error for a macro with no signal pin on M4
  reuses the message id FLW 915 of its placement report.

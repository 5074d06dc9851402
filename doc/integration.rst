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
                  controller partition on the south edge, 100 MHz in shift
``ring_clk``      100 MHz, which may be asynchronous to ``clk``, one clock for
                  all nodes of a ring
``rst_n``         asynchronous, active low, held low for at least 40 ns
                  (4 cycles of ``ring_clk``) with both clocks running
``ring_rst_n``    as ``rst_n``
================  ==============================================================

Both clocks must run while a reset is asserted and for at least 5 cycles after
it is released, because the flops behind the reset synchronizers have a
synchronous reset. ``rst_n`` also resets the ring's end of the handshakes,
which runs on ``ring_clk``, so it must last 4 cycles of the slower clock. Either reset may be
asserted alone, and Maracayo-CKC Interface, section 10, gives the outcome at
the ports.

A core reset discards the lines inside the block without a response. The
scheduler should stop sending reads when it asserts ``rst_n`` and retire the
tags of the lines it had sent.

The port budgets of Maracayo-CKC Specification, section 15.2, count from the
mean arrival of ``clk`` at the block's port registers, which the block's
Liberty models give as its clock insertion delay. The parent balances its
clock tree against that delay so that the scheduler's and the controller
partition's registers see the same budgets.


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
(``flow/pin_order.txt``). The block uses all metal layers up to M9, with M8
and M9 for power only, so the parent routes around it.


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
of the period for the tester on each side. ``test_mode`` opens the clock
gates, holds the SRAMs idle and lets ``rst_n`` and ``ring_rst_n`` drive the
internal resets directly. The chain lengths are those of the scan insertion
report of the hand-off netlist.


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


11 Hand-off views
=================

``make handoff`` builds the views into build/handoff/ from the final database
of ``make signoff``, which ends by building them, and checks each one by
parsing it. They are listed below, with their contents on run r11.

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
arrival at the port registers, which on r11 is 429.4 ps at SS, 326.4 ps at
TT and 268.1 ps at FF for ``clk``, and 131.6, 96.1 and 76.0 ps for
``ring_clk``. ``make handoff-compare`` times the models against the
database.

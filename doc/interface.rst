.. ===========================================================================
   interface.rst
   Ports, registers and their timing
   ===========================================================================

======================
Maracayo-CKC Interface
======================

1 Overview
==========

Maracayo-CKC takes the raw reads of one DDR5 sub-channel on a valid-only
interface and returns them corrected on a valid/ready interface. A flag,
``queue_almost_full``, tells the scheduler when to stop sending. The key, the
failed-device hints, the flag's threshold, the control bits and the error
counters are reached through a byte-wide register ring on a clock of its own.
This document gives everything that can be driven or observed at the ports,
and the testbench checks the block against it.


2 Ports
=======

The block has the ports below and no others.

=====================  ====  =====  ============  ============================================
Port                   Dir   Width  Clock         Function
=====================  ====  =====  ============  ============================================
``clk``                in    1                    core clock, 941 ps
``rst_n``              in    1      async         core reset, active low
``ring_clk``           in    1                    ring clock, 10 ns
``ring_rst_n``         in    1      async         ring reset, active low
``rd_valid``           in    1      ``clk``       a raw line is present
``rd_tag``             in    12     ``clk``       tag, returned as ``cr_tag``
``rd_addr``            in    40     ``clk``       line address, used in the MAC tweak
``rd_rank``            in    2      ``clk``       rank, selects the hint
``rd_data``            in    640    ``clk``       raw line
``cr_valid``           out   1      ``clk``       a corrected line is offered
``cr_ready``           in    1      ``clk``       the receiver takes the line
``cr_tag``             out   12     ``clk``       tag of the line
``cr_status``          out   2      ``clk``       0 clean, 1 corrected, 2 poisoned
``cr_device``          out   4      ``clk``       corrected device when ``cr_status`` is 1
``cr_data``            out   512    ``clk``       data
``queue_almost_full``  out   1      ``clk``       the scheduler must stop sending
``ring_in_valid``      in    1      ``ring_clk``  frame byte present
``ring_in_data``       in    8      ``ring_clk``  frame byte
``ring_out_valid``     out   1      ``ring_clk``  frame byte present
``ring_out_data``      out   8      ``ring_clk``  frame byte
``scan_en``            in    1      test          scan shift enable
``test_mode``          in    1      test          test mode
``scan_in``            in    17     test          scan chain inputs
``scan_out``           out   17     test          scan chain outputs
=====================  ====  =====  ============  ============================================

Each output is driven straight from a flip-flop. The ``cr_*`` outputs come
from the head of the output stage, ``queue_almost_full`` from a register
and ``ring_out_*`` from the ring node's output register. ``scan_out`` is tied
low in the RTL and connected to the chains after synthesis.


3 Data formats and status
=========================

The bit layout of ``rd_data`` and ``cr_data``, the check code, the MAC and the
verdict rules are defined in Maracayo-CKC Specification, sections 2 and 3.
``rd_addr`` is used only in the MAC tweak and ``rd_rank`` only to select the
hint. ``rd_tag`` comes back unchanged as ``cr_tag``, and the block does not
otherwise interpret it. The status of a returned line is encoded as follows.

=============  ===========  ========================  ==============================
``cr_status``  Meaning      ``cr_device``             ``cr_data``
=============  ===========  ========================  ==============================
0              clean        0                         as received
1              corrected    failed device, 0 to 9     device rebuilt when it is 0 to 7
2              poisoned     0                         received bits of devices 0 to 7
3              never used
=============  ===========  ========================  ==============================


4 Raw read interface
====================

A line is presented by holding ``rd_valid`` high for one cycle together with
``rd_tag``, ``rd_addr``, ``rd_rank`` and ``rd_data``. The block samples them
at the rising edge of ``clk`` that ends the cycle. There is no handshake, and a
line is accepted in any cycle in which the core is not in reset, whatever the
state of ``queue_almost_full``.

The scheduler may present at most one line every two cycles, so a cycle with
``rd_valid`` high must be followed by a cycle with ``rd_valid`` low. The
block's behaviour after two lines in consecutive cycles is not specified.

Cycle 0 is the cycle in which ``rd_valid`` is high. A line decided inline,
which is any outcome except a trial, is offered in cycle 14 (``cr_valid``
high with its tag) when all earlier completions have been taken by the end of
cycle 13. Otherwise it is offered after the earlier completions, in completion
order. A line that goes to the trial queue is offered after its trials end.


5 Corrected read interface
==========================

A line is transferred at each rising edge of ``clk`` at which ``cr_valid`` and
``cr_ready`` are both high. While ``cr_valid`` is high and ``cr_ready`` is low,
``cr_valid`` stays high and ``cr_tag``, ``cr_status``, ``cr_device`` and
``cr_data`` hold their values. ``cr_valid`` does not depend on ``cr_ready`` in
the same cycle, and ``cr_ready`` may be high or low in any cycle. The other
``cr_*`` outputs have meaning only while ``cr_valid`` is high. They have no
reset and are unknown after power-on until the first line is offered. A core
reset withdraws a line that is offered and not yet taken.

Lines leave in completion order, one a cycle at most. Lines decided inline
keep their arrival order. Lines that go through trials keep the order in which
they entered the trial queue and leave when their trials end. The order
between the two groups is therefore free and ``cr_tag`` identifies each line.

At one line every two cycles, a ``cr_ready`` stall of up to 2 cycles leaves
the latency of later lines at 14 cycles. A stall of 3 cycles that begins while
a line is offered, or any longer stall, sends lines through the return FIFO,
which adds at least 2 cycles, and the FIFO drains at 1 - 2/T lines a cycle for
arrivals every T cycles (Maracayo-CKC Specification, section 8). The block
holds 66 completed lines, 64 in the FIFO and 2 in the output stage.


6 Flow control
==============

``queue_almost_full`` is high during a core reset and after it until the
configuration is loaded with ENABLE set. Its conditions are defined in
Maracayo-CKC Specification, section 9, and its value in cycle t+1 reflects
them in cycle t. The scheduler must keep these rules:

1. It presents at most one line every two cycles.
2. After a core reset it presents no line before ``queue_almost_full`` has
   first been low.
3. From the first cycle in which it sees ``queue_almost_full`` high, it
   presents at most 10 more lines until it sees the flag low again.

The threshold (reset value 52) is derived from rule 3, and a scheduler that
keeps the rules causes no overflow at that threshold.

Every line between the input register and the output port counts against
THRESHOLD on the return side, including the lines in the trial queue. For
example, with ``cr_ready`` held low and a stream at one line every two cycles
from cycle a0, the flag is first high in cycle a0 + 2T + 2 for THRESHOLD T.

The flag also rises when trial work has been pending for 32 consecutive cycles
with no trial group issued, and it then stays high until the last group of the
line in the trial register has issued or no trial work is pending. For
example, with 4 lanes and an unbroken stream at one line every two cycles, the
flag is high by cycle 46 of a line that goes to the trial queue, because the
line enters the queue at edge 14 and no trial group can issue. With 5 lanes
trials never starve.

When the scheduler breaks the rules, the outcomes are as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A line goes to trials and the trial queue holds 64 lines
     - The line is returned poisoned (status 2, device 0) with the received
       data. One overflow is counted and the sticky OVERFLOW bit is set.
   * - A completion finds the return FIFO holding 64 lines, counting a line
       read out and waiting for the output stage (with ``cr_ready`` held low
       from an empty buffer, the 67th completion)
     - The completion is dropped and does not appear at ``cr_*``. One overflow
       is counted, the sticky bit is set, and the line is not counted as
       clean, corrected or poisoned.
   * - Both at once (the poisoned line of the first case is dropped)
     - One overflow is counted.

The OVERFLOW counter and the sticky bit are cleared only by a core reset or an
applied transfer with CLEAR set. Software sees them through a snapshot.


7 Register ring frames
======================

The ring carries frames of exactly three bytes, with ``ring_in_valid`` high
for the three cycles of the frame and low for at least one cycle between
frames. The bytes of a frame are as follows.

=====  =========  ===============================================================
Byte   Name       Bits
=====  =========  ===============================================================
0      header     [7] DONE, [6:0] HOP
1      command    [7] WRITE, [6:0] ADDRESS
2      data       write data, or read data on the way back
=====  =========  ===============================================================

Each node passes each byte it accepts to ``ring_out_*`` one ``ring_clk``
cycle later and changes it by these rules:

* A header with DONE = 1 is forwarded unchanged and the node does not serve
  the frame.
* A header with DONE = 0 and HOP not 0 is forwarded with HOP - 1.
* A header with DONE = 0 and HOP = 0 is served by this node and forwarded as
  0x80 (DONE = 1, HOP = 0).
* Byte 1 is forwarded unchanged.
* Byte 2 of a served read carries the addressed register's value in the cycle
  in which byte 2 reaches the node. Byte 2 of a served write is forwarded
  unchanged.
* Bytes after the third are forwarded unchanged.

The header rules apply to frames of any length. ``ring_out_data`` is 0 while
``ring_out_valid`` is low. The node takes a cycle as the header of a frame
when ``ring_in_valid`` is high in it and was low in the cycle before. A served write takes effect only when
``ring_in_valid`` falls after exactly three bytes. With bytes in cycles n to
n+2 and ``ring_in_valid`` low in cycle n+3, the register holds the new value
from cycle n+4, so the next frame reads the new value. A frame of any other
length is forwarded by the same rules and not served as a write, and a read in it still returns data in byte 2 without
side effects.

The master must not send frames of other lengths. A frame that comes back with
DONE = 0 was addressed past the last node.


8 Register map
==============

Each node holds the registers below at byte addresses 0x00 to 0x37. Other
addresses read 0 and ignore writes, and bits not listed read 0 and ignore
writes.

===========  ==============  ======  =======  ======================================
Address      Name            Access  Reset    Bits
===========  ==============  ======  =======  ======================================
0x00-0x07    KEY0            RW      0        k0, byte n at address n is k0[8n+7:8n]
0x08-0x0F    KEY1            RW      0        k1, byte n at 0x08+n is k1[8n+7:8n]
0x10-0x13    HINT0-HINT3     RW      0        rank 0 to 3: [4] valid, [3:0] device
0x14         THRESHOLD       RW      52       [6:0]
0x15         CONTROL         RW      0        see below
0x16         STATUS          RO      0        see below
0x20-0x33    CORRECTED0-9    RO      0        device d at 0x20+2d, low byte first
0x34-0x35    POISONED        RO      0        low byte first
0x36-0x37    OVERFLOW        RO      0        low byte first
===========  ==============  ======  =======  ======================================

A hint is used only when its valid bit is set and its device is 0 to 8. A
hint for device 9 to 15 acts as no hint, and the line is checked as received.
The counter registers and STATUS[7:5] show the values of the last snapshot
that the core acknowledged. The counters are 16 bits wide and stop at 0xFFFF.
CORRECTEDd counts lines returned with status 1 and device d, POISONED counts
lines returned with status 2, and OVERFLOW counts overflow events. Clean
lines are not counted.

The bits of CONTROL are as follows.

=====  ==========  ==============================================================
Bit    Name        Function
=====  ==========  ==============================================================
0      ENABLE      RW, sent with the next transfer
1      APPLY       writing 1 starts a configuration transfer, reads 0
2      SNAPSHOT    writing 1 starts a snapshot, reads 0
3      CLEAR       RW, sent with the next transfer, cleared when that transfer
                   ends with the core's answer, applied or refused
=====  ==========  ==============================================================

One served write to CONTROL loads ENABLE and CLEAR and acts on APPLY and
SNAPSHOT together. A snapshot requested with 0x04 therefore also clears
ENABLE, and 0x05 keeps it set. A write with APPLY = 1 first loads ENABLE and
CLEAR and then starts the transfer with them. While CFG_BUSY is 1, the write's
ENABLE, CLEAR and APPLY are ignored but its SNAPSHOT acts. SNAPSHOT is ignored
while SNAP_BUSY is 1. APPLY and SNAPSHOT are ignored while the core is in
reset, but the write still loads ENABLE and CLEAR. The bits of STATUS are as
follows.

=====  ============  =============================================================
Bit    Name          Meaning
=====  ============  =============================================================
0      CFG_BUSY      a configuration transfer is in progress
1      CFG_DONE      the last transfer was answered by the core
2      CFG_REFUSED   the last transfer was answered and refused
3      SNAP_BUSY     a snapshot is in progress
4      SNAP_DONE     the last snapshot completed
5      IDLE          the core was idle (snapshot)
6      GENERATION    toggles at each transfer the core applies (snapshot)
7      OVERFLOW      an overflow has occurred since the last clear (snapshot)
=====  ============  =============================================================

CFG_DONE is set when the handshake of a transfer completes. A transfer that
the core applied shows CFG_DONE = 1 and CFG_REFUSED = 0, and a refused one
shows both at 1. CFG_REFUSED is valid only while CFG_BUSY is 0. CFG_DONE and
CFG_REFUSED are cleared when a transfer starts and when a core reset cuts one.
SNAP_DONE is set when the handshake of a snapshot completes and cleared when
a snapshot starts.

While CFG_BUSY is 1, writes to KEY0, KEY1, HINT0 to HINT3, THRESHOLD and to
CONTROL's ENABLE and CLEAR are ignored, and so is APPLY.


9 Configuration and snapshot transfers
======================================

9.1 Configuration transfer
--------------------------

A transfer carries KEY0, KEY1, HINT0 to HINT3, THRESHOLD, ENABLE and CLEAR to
the core. It starts when APPLY is written, or by itself whenever the core is
not configured, which is the case after a core reset. The registers are
frozen from the start, and the request reaches the core one ``ring_clk``
cycle later. The core copies the registers at its third ``clk`` edge after
first sampling the request, compares the keys in the next cycle, and at the
following edge either applies all fields or refuses all of them and answers.
CFG_BUSY falls when the ring sees the answer withdrawn. Software polls STATUS
until CFG_BUSY is 0.

The core refuses the transfer when its key differs from the key in force and
the core is enabled (ENABLE in force is 1) or not idle. A refused transfer
changes nothing, and the counters are not cleared even when CLEAR is set. A
transfer that changes only the hints, the threshold or ENABLE is always
applied, during traffic too. The key compared is the one in the ring's KEY0
and KEY1. After a ring reset these hold 0, so the key in force must be written
again before the next APPLY. Otherwise the transfer is refused while the core
is enabled or holds lines, and applies key 0 when it is disabled and idle.

After a core reset the core holds no line, so the fetch is applied. A
scheduler that sends reads before the flag has first fallen breaks this. While
such lines are in the core and the ring's key is not 0, the fetch is refused
and repeated, CFG_BUSY is high nearly all the time, and most ring writes are
ignored until the core is idle.

An applied transfer loads all fields at once, toggles GENERATION and, when
CLEAR is set, zeroes the counters and the overflow bit. New hints are used for
lines that reach the syndrome stage after the load. The threshold and ENABLE
act on the flag from the next cycle. A line presented after STATUS has shown
CFG_DONE = 1 uses the new configuration, a line presented before the APPLY
write uses the old one, and a line presented in between uses one or the other
as a whole.

Clearing ENABLE raises ``queue_almost_full`` from the cycle after the load.
Reads that arrive after that are still accepted, decoded and answered, and a
scheduler that stops within 10 lines loses nothing. A transfer that also
carries a new key is refused while ENABLE is 1 in the core, so the key is
changed in two transfers: one that clears ENABLE, and, once a snapshot shows
IDLE = 1, one that carries the new key (Maracayo-CKC Integration Notes,
section 7).

9.2 Snapshot
------------

Writing SNAPSHOT sets SNAP_BUSY. The core copies its counters, the overflow
bit, IDLE and GENERATION at one ``clk`` edge and answers. The ring loads the
copy into the counter registers and STATUS[7:5] when it sees the answer, and
sets SNAP_DONE and clears SNAP_BUSY when the handshake completes. A count
reaches its counter one cycle after its line enters the return buffer, so a
line that enters the return buffer at the copy edge or the edge before it is
counted in the next snapshot. GENERATION is seen only through a snapshot.


10 Resets
=========

10.1 Core reset alone
---------------------

A core reset discards all lines inside the block without a response and
clears the queues, the counters and the overflow bit. It leaves the ring
registers as they are. The port behaviour around a core reset is as follows,
with edges counted on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Behaviour
   * - ``rst_n`` falls
     - From the third rising edge after the fall, ``cr_valid`` is low and
       ``queue_almost_full`` is high. A transfer on ``cr_*`` at that edge or
       an earlier one is complete. All lines not transferred by then,
       including lines presented during the reset, are discarded without a
       response.
   * - During the reset
     - ``rd_valid`` is ignored.
   * - ``rst_n`` rises
     - The internal reset ends at the fourth rising edge after the rise, or the
       fifth when the rise falls inside the synchronizer's setup window. The
       core then fetches the ring's registers by a transfer, which shows in
       STATUS like any other.
   * - First cycle with ``queue_almost_full`` low
     - This is the first cycle after the reset at the ports. A read in it is
       accepted and decoded with the configuration in force.

Each reset pin must stay low for at least 40 ns (four ``ring_clk``
periods). A shorter pulse can leave the core holding an applied transfer
while STATUS shows it as not done, though never a partial configuration.

While the core reset lasts, as seen in ``ring_clk``, the ring ignores APPLY
and SNAPSHOT, but register writes still take effect. Because the core fetches
the registers after the reset, written values reach the core in any case.

10.2 Ring reset alone
---------------------

A ring reset returns the ring registers, STATUS and the counter copies to their
reset values and drops the frames in the node. ``ring_out_valid`` is low from
the third rising edge of ``ring_clk`` after ``ring_rst_n`` falls. The core
keeps its configuration and its traffic, and ``queue_almost_full`` is not
affected. The node takes frames again from the fourth ``ring_clk`` cycle after
``ring_rst_n`` rises, the cycle that begins at the fourth rising edge. It
accepts nothing until it has seen ``ring_in_valid`` low in a cycle, and that
cycle may be the last cycle of the reset. A frame whose header is in the
fourth cycle is therefore served when ``ring_in_valid`` was low in the cycle
before.

A frame cut by a ring reset is not forwarded past the reset, and a write in it
is not applied. The node ignores the rest of a frame that is still arriving
when the reset ends, and takes the next header after ``ring_in_valid`` has
been low. Downstream nodes see a cut frame as a frame of the wrong length and
do not serve it as a write.

10.3 Interrupted transfers
--------------------------

A reset of either domain resets both ends of each handshake. An
interrupted transfer leaves the configuration in force wholly old or wholly
new. The outcomes are as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Reset during a transfer
     - Core configuration
     - STATUS afterwards
     - How to tell
   * - Ring reset
     - wholly old or wholly new, and traffic continues
     - all 0, the registers at reset values
     - GENERATION from a snapshot differs from its value before the APPLY
       when the transfer was applied
   * - Core reset
     - reset values, then the ring's registers by the fetch
     - CFG_BUSY falls with CFG_DONE and CFG_REFUSED at 0, then the fetch
       shows CFG_DONE
     - the written values are in force once the fetch is done
   * - Ring reset during a snapshot
     - unchanged
     - all 0
     - take a new snapshot
   * - Core reset during a snapshot
     - counters cleared by the reset
     - SNAP_BUSY falls. SNAP_DONE is 1 when the handshake completed by the
       second rising edge of ``ring_clk`` after ``rst_n`` fell, and the
       counter registers then hold the copy taken before the reset.
       Otherwise SNAP_DONE is 0, and the counter registers keep their old
       values, or show the new, consistent counts when the core had
       answered.
     - take a new snapshot

CLEAR stays set after a transfer cut by a core reset and is sent with the
next transfer, which is the fetch. GENERATION is 0 after a core reset and
toggles at each applied transfer, the fetch included.


11 Requests that meet
=====================

Where two requests meet on one resource, or an event meets lines in flight,
the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - An inline and a trial completion in one cycle
     - The inline completion is taken. The trial completion waits in the trial
       register and is offered again in the next cycle.
   * - Order between inline and trial lines
     - Free. ``cr_tag`` identifies each line.
   * - Order among inline lines, and among trial lines
     - Arrival order, and trial queue order.
   * - A write and a read of one SRAM in one cycle
     - The write is done and the read waits one cycle.
   * - An inline line and a trial hypothesis at the erasure decoder
     - The inline line is served and the hypothesis, or the rebuild after a
       match, waits.
   * - A match and later passes of the same line
     - The line is returned with the first matching hypothesis in ascending
       order. Results of passes still in the lanes are discarded, and the
       next line is not loaded before they have drained.
   * - A completion and lines waiting in the return FIFO
     - The completion is written behind them, so lines leave in completion
       order.
   * - Inline and trial words at the lanes
     - Inline words keep their reserved slots, and trial words take only free
       ones.
   * - A hint change and lines in flight
     - Lines that reach the syndrome stage after the load use the new hints,
       earlier lines the old ones.
   * - A key change and lines in flight
     - The transfer is refused unless the core is disabled and idle.
   * - A threshold or ENABLE change and the flag
     - The flag uses the new value from the cycle after the load.
   * - An applied CLEAR and a count event in one cycle
     - The counters and the overflow bit are cleared. The event is not
       counted and does not set the bit.
   * - A snapshot copy and a line entering the return buffer at the same
       edge or the edge before
     - The line is counted in the next snapshot.
   * - A configuration transfer and a snapshot
     - They run independently and both complete.
   * - APPLY and SNAPSHOT in one CONTROL write
     - Both start. While CFG_BUSY is 1 only SNAPSHOT acts.
   * - A ring write while CFG_BUSY is 1
     - Ignored for KEY0, KEY1, HINT0 to HINT3, THRESHOLD, ENABLE, CLEAR and
       APPLY. SNAPSHOT still acts.
   * - APPLY or SNAPSHOT while the core is in reset
     - Ignored. The write still loads ENABLE and CLEAR, and the fetch after
       the reset carries them.
   * - A served write and the next frame
     - The next frame reads the new value.
   * - A queue-full poisoned line that is also dropped at a full FIFO
     - One overflow is counted.
   * - A line at the port during a core reset
     - Ignored, with no response.
   * - A frame during a ring reset
     - Dropped and not forwarded.


12 Test ports
=============

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz. ``scan_in[0:15]`` and ``scan_out[0:15]`` belong to the chains on
``clk``, and ``scan_in[16]`` and ``scan_out[16]`` to the chain on
``ring_clk``. ``test_mode`` opens the clock gates, holds the SRAMs idle and
lets ``rst_n`` and ``ring_rst_n`` drive the internal resets directly, and the
tester controls the resets through these pins. Each other port has 5 ns of
the 10 ns period each way in shift mode. ``scan_en`` and ``test_mode`` are
constant in each mode and are not timed.

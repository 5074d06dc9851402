.. ===========================================================================
   specification.rst
   Maracayo-CKC block specification
   ===========================================================================

==========================
Maracayo-CKC Specification
==========================

1 Design summary
================

Maracayo-CKC corrects the reads of one DDR5 sub-channel in a server memory
controller. A 64-byte line arrives as 640 raw bits from ten x4 devices and
leaves as 512 bits of data with its 12-bit tag and a status of clean,
corrected or poisoned. Each line is checked twice, by four single-check
Reed-Solomon codewords that span all ten devices and by a 64-bit MAC built
with the PRINCE cipher.

A line that passes, or a line from a rank whose failed device is named by a
hint, is decided inline at a fixed latency. A line that fails is stored in the
trial queue and replayed through the same MAC engine, one hypothesis of a
failed device per pass, until a pass matches or all hypotheses have failed.

The block is hardened flat in ASAP7 as the single level ``maracayo_ckc`` with
six SRAM macros. The processor holds 24 instances, one for each sub-channel of
its 12 DDR5 channels.

The main figures of the block are listed below.

=============================  ==============================================
Item                           Value
=============================  ==============================================
Core clock                     ``clk``, 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C
Ring clock                     ``ring_clk``, 100 MHz, asynchronous to ``clk``
Raw line                       640 bits, 12-bit tag, 40-bit address, 2-bit rank
Corrected line                 512 bits, tag, status, corrected device
Throughput                     one line every 2 cycles (4 lanes), 34.0 GB/s
Clean or hinted latency        14 cycles, limit 16
Cipher lanes (``LANES``)       4 planned, 5 accepted
Trial queue                    64 lines in three ``fakeram7_64x256``
Return buffer                  64 lines in two ``fakeram7_64x256`` and one
                               ``fakeram7_64x28``, and a 2-line output stage
Placed instances               48,000 planned (estimate), ceiling 96,000
Core outline                   about 242 by 121 um (estimate)
=============================  ==============================================

A line holds eight 64-bit MAC words and each lane encrypts one word a cycle,
so the engine checks one line every 8/``LANES`` cycles. With 4 lanes that is
one line every 2 cycles, which is 64 B x 1.0625 GHz / 2 = 34.0 GB/s. A
DDR5-6400 sub-channel carries 32 data bits at 6400 MT/s and so delivers a
64-byte line every 2.5 ns, or every 2.66 cycles of ``clk``. The block
therefore has a third more throughput than the channel (2.66 / 2 = 1.33), and
the trial passes use the slots that this margin leaves free.


2 Line format
=============

Bit numbers are fixed for the reference model, the RTL, the testbench and the
pin order. A line is indexed by device d (0 to 9), beat b (0 to 15) and DQ q
(0 to 3). Devices 0 to 7 carry data, device 8 carries the MAC and device 9
the check symbols. The code and the MAC are defined as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Definition
   * - Raw bit
     - ``rd_data[64*d + 4*b + q]``
   * - Symbol
     - Symbol j (0 to 3) of device d is ``rd_data[64*d + 16*j +: 16]``, which
       is beats 4j to 4j+3. Bit k of a symbol is the coefficient of x^k.
   * - Codeword
     - Codeword j is symbol j of all ten devices.
   * - Field
     - GF(2^16) with the polynomial x^16 + x^12 + x^3 + x + 1 (0x1100B) and
       alpha = x (0x0002).
   * - Syndrome
     - S_j = XOR over d of alpha^d * symbol(d, j). A good line has all four
       syndromes zero.
   * - Check symbol
     - symbol(9, j) = alpha^-9 * (XOR over d < 9 of alpha^d * symbol(d, j)),
       which makes S_j zero.
   * - Erasure of device e
     - symbol(e, j) ^= S_j * alpha^-e for j = 0 to 3.
   * - Data bit
     - ``cr_data[32*b + 4*d + q]`` is line bit 64d + 4b + q for d = 0 to 7,
       after correction. Byte k of ``cr_data`` therefore holds beat k/4.
   * - MAC word
     - Word w (0 to 7) is ``cr_data[64*w +: 64]`` read as a 64-bit integer
       whose bit i is ``cr_data[64*w + i]``. It holds beats 2w and 2w+1 of
       the eight data devices.
   * - Tweak
     - tweak_w = ``{21'b0, address[39:0], w[2:0]}``
   * - MAC
     - XOR over w of PRINCE(k0 || k1, word_w ^ tweak_w)
   * - Received MAC
     - Device 8 read as a 64-bit integer, whose bit i is line bit 512 + i.

PRINCE is the 64-bit block cipher with a 128-bit key published in *PRINCE - A
Low-latency Block Cipher for Pervasive Computing Applications* (ASIACRYPT
2012). The key is k0 || k1, the output whitening key is
k0' = (k0 >>> 1) ^ (k0 >> 63), and the ciphertext is
k0' ^ PRINCEcore_k1(m ^ k0). The state is the paper's 64-bit integer, written
most significant nibble first, and the S-box, M' and shift-rows layers are
exactly as published. Register KEY0 holds k0 and KEY1 holds k1. The model and
the testbench check the cipher against the test vectors of the paper's
Appendix A, which are repeated here.

==================  ==================  ==================  ==================
Plaintext           k0                  k1                  Ciphertext
==================  ==================  ==================  ==================
0000000000000000    0000000000000000    0000000000000000    818665aa0d02dfda
ffffffffffffffff    0000000000000000    0000000000000000    604ae6ca03c20ada
0000000000000000    ffffffffffffffff    0000000000000000    9fb51935fc3df524
0000000000000000    0000000000000000    ffffffffffffffff    78a54cbe737bb7ef
0123456789abcdef    0000000000000000    fedcba9876543210    ae25ad3ca8fa9ccf
==================  ==================  ==================  ==================


3 Hypotheses and verdicts
=========================

Hypothesis h (0 to 9) assumes that device h failed. Its pass rebuilds device
h by erasure, computes the MAC of the data words and compares it with device
8, both taken after the rebuild. Hypotheses 8 and 9 therefore use the received
data words. Hypothesis 8 compares with the rebuilt device 8, and hypothesis 9
is the check of the line as received.

The hint of a line is ``HINT[rd_rank]``. A hint is valid when its valid bit is
set and its device is 0 to 8. A hint for device 9 or above is treated as no
hint, because hypothesis 9 already checks the line as received. The inline
hypothesis ih is the hinted device when the hint is valid and 9 otherwise.
Only ih 0 to 8 uses the erasure decoder inline. With ih = 9 the inline pass
checks the line as received.

The inline verdict is taken at edge 14 from Z (all four syndromes zero) and M
(the MAC matches), as follows.

===  ===  ===============  =====================================================
Z    M    Hint             Outcome
===  ===  ===============  =====================================================
1    1    any              clean (status 0, device 0), data as received
0    1    valid, device e  corrected (status 1, device e), device e rebuilt in
                           the data when e is 7 or less
0    1    none             corrected (status 1, device 9), data as received
1    0    any              poisoned (status 2, device 0), data as received
0    0    any              written to the trial queue, or poisoned with an
                           overflow event when the queue is full
===  ===  ===============  =====================================================

A failing MAC with zero syndromes is returned poisoned at once, because an
erasure adds S_j * alpha^-e and cannot change a line whose syndromes are zero.

In the trial queue the line is tried with hypotheses 0 to 9 in ascending
order, skipping ih. The first match returns it corrected (status 1, device h)
with device h rebuilt when h is 7 or less. A line that no hypothesis matches is
returned poisoned (status 2, device 0). A poisoned line always carries the
received bits of devices 0 to 7.


4 Units and inline pipeline
===========================

The block has eight units built from the modules below. Each module is one
file in ``rtl/`` with the module's name.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Modules
     - Contents
   * - Input stage
     - ``ckc_input``, ``ckc_syndrome``
     - Input register, syndrome stage with the hint lookup, stage-3 line
       register, 7-entry line buffer, inline verdict
   * - Erasure decoder
     - ``ckc_erasure``
     - One decoder shared by the inline line (first) and the current trial
       hypothesis, with a registered output
   * - MAC engine
     - ``ckc_mac_engine``, ``ckc_prince_lane``
     - Lane slots, ``LANES`` unrolled PRINCE lanes, inline and trial
       accumulators, compare registers
   * - Trial sequencer
     - ``ckc_trial_sequencer``
     - Trial register, hypothesis order, trial feeder register, match action
   * - Trial queue
     - ``ckc_trial_queue``
     - Three 64x256 SRAMs, pointers and count
   * - Return buffer
     - ``ckc_return_buffer``
     - Two 64x256 and one 64x28 SRAMs, bypass, 2-line output stage
   * - Flow control
     - ``ckc_flow_control``
     - ``queue_almost_full``, starvation counter, idle status, counter events
   * - Ring and configuration
     - ``ckc_ring``, ``ckc_config``
     - Ring node and registers in ``ring_clk``, configuration copies and
       counters in ``clk``
   * - Wrappers
     - ``ckc_sram_64x256``, ``ckc_sram_64x28``, ``ckc_clock_gate``,
       ``ckc_sync``, ``ckc_reset_sync``
     - SRAM macros, clock gates, synchronizers

Cycle 0 is the cycle in which ``rd_valid`` is high at the port, and edge n is
the rising edge of ``clk`` that ends cycle n-1. The inline pipeline never
stalls, and each of its registers is loaded at the edge given below.

=========  ==================================================================
Edge       Register loaded
=========  ==================================================================
1          input register (valid, tag, address, rank, 640 data bits)
2          syndrome stage (line, four syndromes, hint, context)
3          erasure register (rebuilt device ih) and stage-3 line register,
           line buffer entry written
4          lane stage 0 for words 0 to 3 (tweak, k0 whitening, k1 ^ RC0),
           upper half of device ih in the stage-3 line register and the
           rebuilt device in the line buffer entry
5          lane stage 0 for words 4 to 7, lane stage 1 for words 0 to 3
5 to 10    lane stages 1 to 6 for words 0 to 3, two S-box layers a stage,
           stage 6 adding RC11 ^ k1 and k0' (words 4 to 7 one edge later)
11         partial MAC of words 0 to 3
12         inline MAC (partial and words 4 to 7)
13         inline compare register
14         verdict, which loads the output stage, writes the trial queue or
           writes the return FIFO
=========  ==================================================================

``cr_valid`` is high in cycle 14 when the line bypasses the return FIFO. A
clean or hinted read therefore takes 14 cycles against the limit of 16.

A line is in flight for the 13 cycles from the input register (edge 1) to its
verdict (edge 14). At one line every two cycles at most ceil(13/2) = 7 lines
are in flight, so the line buffer has 7 entries, indexed modulo 7. An entry
holds the raw line, the syndromes, the tag, address, rank and ih, and a flag
for all syndromes zero, all written at edge 3. The rebuilt device of a hinted
line is written into the entry at edge 4, one edge later, because the
erasure register is loaded at edge 3. The verdict reads the entry in cycle 13
by the index in the compare register and substitutes device ih into the data
when the MAC matches.

The stage-3 line register is loaded at edge 3 with the line as received.
Words 0 to 3 (the lower 32 bits of each data device) are read from it in
cycle 3, with the lower half of device ih taken directly from the erasure
register. At edge 4 the upper half of device ih is overwritten with the
rebuilt half, and words 4 to 7 are read in cycle 4. The words sent to the
engine (``inline_data``) are therefore valid only for words 0 to 3 in cycle 3
and for words 4 to 7 in cycle 4. The next line cannot reach the register
before edge 5.

The erasure decoder computes one correction a cycle. An inline line in the
syndrome stage takes it first, and otherwise it serves the current trial
hypothesis.


5 MAC engine and lane slots
===========================

Each lane is an unrolled PRINCE pipeline of seven stages (lane stage 0 to 6)
that takes one 64-bit word a cycle. Each word carries a tag (valid, inline or
trial, word index, last group of its pass, and the line-buffer index or the
hypothesis), so inline and trial words can follow each other through a lane.

An inline line reserves its slots when it enters the input register in cycle
1. Group 0 (words 0 to 3) takes lanes 0 to 3 in cycle 3 and group 1 (words 4
to 7) takes them in cycle 4. Inline lines never wait, which keeps their
latency fixed. Trial words come from the trial feeder register, TW words at a
time, and use only slots that no inline line holds. The slots for both
accepted values of ``LANES`` are set out below.

=========  ====  ==============  ==============  =====================  ========
``LANES``  TW    Inline lanes    Trial lanes     Trial issue taken      Issues
                                                                        per pass
=========  ====  ==============  ==============  =====================  ========
4          4     0 to 3          0 to 3          in a cycle with no     2
                                                 inline group
5          1     0 to 3          4               every cycle            8
=========  ====  ==============  ==============  =====================  ========

With 4 lanes the trial grant comes from registers only (the delayed
reservations). A stream at one line every two cycles holds the lanes in every
cycle from cycle 3 on, so no trial group can issue, and the starvation rule of
section 9 then makes the scheduler leave gaps. With 5 lanes the fifth lane
serves trials at one pass every 8 cycles whatever the inline load, and the
engine's capacity is one line every 8/5 = 1.6 cycles. The RTL must build and
pass the testbench at both values.

Trial passes do not interleave. All groups of pass p are taken before any
group of pass p+1, and one trial accumulator serves all passes. The inline
words have an accumulator of their own. For inline and trial passes alike, the
compare register is loaded 8 edges after the last group of the pass enters
lane stage 0.

The inline compare takes device 8 from the line buffer, rebuilt when the hint
is valid and names device 8. The trial compare takes device 8 from the trial
register, and for hypothesis 8 it is rebuilt from the held line
(received MAC ^ S_j * alpha^-8 in each symbol).


6 Trial sequencer
=================

The sequencer works on one line at a time in the trial register, which holds
the 640 raw bits, the 64 syndrome bits, the tag, ih and the address. The line
is built as ten 64-bit device slices and the context as one more group, each
behind its own clock gate. The gates are enabled only in the cycle after a
queue read, so the register holds its line from that load until it is
released, whatever the trial passes do.

A pass of hypothesis h starts when the erasure decoder grants it and ends when
its result reaches the trial compare register. The decoder's result lasts one
cycle, so the sequencer keeps it in a holding register while the pass's
groups are loaded into the trial feeder register, with device h substituted.
Hypotheses 8 and 9 use the received words. The next hypothesis is requested
once the holding register is free, which is in the cycle in which the last
group of the previous pass enters the feeder. Passes of one line can
therefore overlap in the lanes. The sequencer follows these rules:

* When the sequencer is idle and the queue is not empty, it reads the queue's
  head. The read waits a cycle when the queue is written in the same cycle.
  The trial register is loaded from the macro outputs at the end of the next
  cycle.
* It requests hypotheses 0 to 9 in ascending order, skipping ih. An inline
  line in the syndrome stage takes the decoder first, and the request then
  waits.
* The first trial compare with a match stops the pick in the cycle in which
  it is seen. Passes already granted are fed to their last group and their
  results are discarded, because the engine's trial accumulator restarts only
  after the last group of a pass.
* For a match on h = 0 to 7, device h is rebuilt again once the decoder and
  the holding register are free, and the corrected line is offered from the
  cycle after the rebuilt device has been captured. For h = 8 or 9 the data is
  as received and the line is offered in the cycle after the match.
* When every hypothesis has been granted, no pass is outstanding and none
  matched, the line is offered poisoned.
* The completion waits in the trial register while an inline completion is
  offered in the same cycle.
* The trial register is released only when its completion has been handed to
  the return buffer (stored or dropped) and every granted pass has reached
  the compare register. The sequencer waits in a drain state between the two.
  A late result therefore always meets its own line.

The match action is the tightest step of the sequencer. The path from the
compare register through the next-hypothesis pick to the enable of the
erasure register's clock gate must settle within one cycle, which is the
clock-gate enable class of section 15. The trial register's slice gates are
enabled from the sequencer state alone, so a match never reaches them and the
640-bit line is held by gating rather than by 640 multiplexer selects.

The number of words in a group (4 with 4 lanes, 1 with 5) is a parameter of
the sequencer set from ``LANES``.


7 Memories
==========

All six macros are ASAP7 fakeram, each behind a wrapper
(``ckc_sram_64x256``, ``ckc_sram_64x28``). The project writes the macros'
behavioural models, which live in ``rtl/models/`` and are used in simulation
only. The contents of one entry of each macro are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Macro
     - Type
     - Entry
   * - Trial queue 0
     - ``fakeram7_64x256``
     - Entry bits 255:0, line bits 255:0 (devices 0 to 3)
   * - Trial queue 1
     - ``fakeram7_64x256``
     - Entry bits 511:256, line bits 511:256 (devices 4 to 7)
   * - Trial queue 2
     - ``fakeram7_64x256``
     - Entry bits 767:512: line bits 639:512 (devices 8 and 9) [767:640],
       syndromes with S_j at bit 16j [639:576], address [575:536], rank
       [535:534], tag [533:522], ih [521:518], zeros [517:512]
   * - Return data 0
     - ``fakeram7_64x256``
     - ``cr_data`` bytes 0 to 31
   * - Return data 1
     - ``fakeram7_64x256``
     - ``cr_data`` bytes 32 to 63
   * - Return status
     - ``fakeram7_64x28``
     - Tag [11:0], status [13:12], device [17:14], zeros [27:18]

Each macro has a single port, and a write and a read of one macro cannot share
a cycle. The write takes the cycle and the read waits for the next one. A read's
data appears on ``rd_out`` in the cycle after the read and stays there until
the next read, which the return buffer uses as a holding place.

The macros' timing views are typical only. Their clock-to-output time of
218 ps and their setup and hold times of 50 ps are derated by 10% both ways,
and all figures built on them are estimates. Hold on the SRAM inputs at FF
needs about 50 ps of delay, which is placed south of the macros rather than in
the pin channels. In ``test_mode`` the wrappers hold ``ce_in`` low, so the
macros neither read nor write during shift.


8 Return buffer and output stage
================================

Inline and trial completions reach the return buffer at most one a cycle. A
completion goes straight to the output stage (bypass) when the FIFO is empty,
no read data is waiting at the macro outputs and the output stage's second
entry is empty. Otherwise it is written to the FIFO. Lines leave in completion
order.

The output stage is a flip-flop queue of two lines whose head drives
``cr_*``. The FIFO is read in a cycle without a write when it holds a line
and any data already waiting at the macro outputs is certain to be taken in
that cycle, which is when no data is waiting or the output stage's second
entry is empty. The read data waits at the macro outputs until the output
stage takes it, because the macros change ``rd_out`` only on a read. The
output stage takes the waiting data in any cycle in which its second entry is
empty or its head is taken. The read decision uses registers only, so
``cr_ready`` reaches the clock-gate enables of the output stage but never the
macros.

A line waiting at the macro outputs counts as held by the FIFO. A completion
that finds the FIFO holding 64 lines in this sense is dropped with an overflow
event. The return buffer therefore holds 64 + 2 = 66 lines, and with
``cr_ready`` held low the 67th completion is dropped.

The depth of 2 sets the longest ``cr_ready`` stall that does not reach the
macros. With completions every two cycles and ``cr_ready`` high, the stage
holds at most one line. A stall of up to 2 cycles, whatever its phase, is
absorbed by the second entry. A stall of 3 cycles that begins in a cycle in
which a line is offered sends one later line into the FIFO, as does any
longer stall.

Once a line has spilled, later completions follow it through the FIFO to keep
the order. A line that passes through the FIFO takes at least 16 cycles,
because the FIFO read and the load from the macro outputs into the output
stage take a cycle each after the write at edge 14. With arrivals every T
cycles and ``cr_ready`` high, writes take 1/T of the cycles and reads can use
the other (T-1)/T, so the FIFO drains at (T-1)/T - 1/T = 1 - 2/T lines a
cycle. At full rate (T = 2) it does not drain at all, and at the DDR5-6400
rate (T = 2.66) it drains 0.25 lines a cycle. Latency returns to 14 cycles
only after arrivals have left enough gaps to empty the FIFO. The 16-cycle
limit applies to lines that find the return path empty.


9 Flow control
==============

``queue_almost_full`` is a register. Its value in cycle t+1 is the OR of three
conditions evaluated in cycle t:

1. The core is in reset, has not loaded a configuration since the reset, or
   its ENABLE copy is 0.
2. An occupancy exceeds THRESHOLD. The queue occupancy is the trial queue's
   entries plus the inline lines in flight. The return occupancy is the
   FIFO's entries, the read data waiting at the macro outputs, the output
   stage's lines, the trial queue's entries, the inline lines in flight, and
   one more while the trial register holds a line whose completion has not
   been accepted.
3. Starvation. Trial work is pending and no trial group has been taken by the
   lanes in 32 consecutive cycles.

The inline lines in flight are those between the input register and the
verdict, at most 7. Every line that the return occupancy counts will end in
the return buffer, so a line queued for trials behind a ``cr_ready`` stall is
counted before it reaches the FIFO.

Trial work is pending while any of the following holds:

* the trial queue is not empty,
* a queue read is in flight (the line is on the macro outputs, on its way to
  the trial register),
* the trial register's line has hypotheses left and no match,
* a pass is still being fed (a decoder result or a group that the lanes have
  not taken).

The starvation condition is set in the 32nd consecutive pending cycle without
a trial group taken, so the flag is high from the next cycle. It then holds
until the final group of the trial register's line has been taken or no trial
work is pending, and the count starts again. It is cleared in the cycle in
which that final group is taken, so the flag falls in the next cycle unless
another condition holds it.

The reset value of THRESHOLD is derived from the smaller of the two stores.
While the flag is low, the occupancy is at most the threshold. A line at the
port can then push it over the threshold at the next edge, and one more line
can be at the port in the cycle in which the flag register changes. After the
scheduler sees the flag it may still send N lines (10 for the processor's
scheduler, Maracayo-CKC Integration Notes, section 4). Those N + 2 lines on
top of the threshold must fit in both stores, so THRESHOLD must not exceed
min(64, 64 + 2) - N - 2 = 62 - N. This gives the reset value
64 - 10 - 2 = 52. The trial queue holds 64 lines
and the return buffer 66, which leaves the return side 2 lines in hand.

Condition 3 exists because with 4 lanes a stream at one line every two cycles
leaves the engine no free slot. Without it, a failing line would wait forever,
in the queue and also after it has moved into the trial register, where the
queue is already empty. The flag makes a scheduler that obeys it stop within
10 lines, and the lane slots come free a few cycles after its last line.

If the scheduler ignores the flag, a failing line that finds the trial queue
full (64 entries) is returned poisoned, and a completion that finds the FIFO
full is dropped. Each case is an overflow event, which counts once in the
OVERFLOW counter and sets the sticky overflow bit. A dropped completion is
counted in no other counter, and a line that meets both cases counts one
overflow.

The core is idle when no line is anywhere in it: the input pipeline, the line
buffer, the engine, the trial queue, the trial register, the return FIFO, the
macro outputs and the output stage. The trial register counts as busy until
its passes have drained, which covers the trial words in the engine.


10 Resets
=========

Each reset pin is asserted asynchronously and released through a
``ckc_reset_sync`` in each clock domain that it resets. The synchronizer has
two flops cleared asynchronously by the pin, followed by two plain flops, and
its active-high output is synchronous at both edges. The output is asserted at
the second rising edge of its clock after the pin falls and released at the
fourth rising edge after the pin rises, or the fifth when the pin rises inside
the first flop's setup window. All other flops use the output as a
synchronous reset, because ASAP7 has no scan flop with an asynchronous clear.
Without the two plain flops the asynchronous assertion would reach running
logic through D inputs at different times and could leave a handshake half
reset.

The four synchronizers and what their outputs reset are listed below.

=================  ==============  ============  ==============================
Output             Pin             Clock         Resets
=================  ==============  ============  ==============================
``core_rst``       ``rst_n``       ``clk``       the core, with its ends of the
                                                 handshakes
``ring_rst``       ``ring_rst_n``  ``ring_clk``  the ring node, its registers
                                                 and its ends of the handshakes
``core_rst_ring``  ``rst_n``       ``ring_clk``  the ring's ends of the
                                                 handshakes
``ring_rst_core``  ``ring_rst_n``  ``clk``       the core's ends of the
                                                 handshakes, and configuration
                                                 loads while it lasts
=================  ==============  ============  ==============================

In ``test_mode`` each synchronizer is bypassed and its output is the inverted
pin.

Each reset pin must stay low for at least 40 ns, four periods of
``ring_clk``, with both clocks running. A core reset must reach the ring's
ends of the handshakes through ``core_rst_ring``, and a ring reset the core's
ends through ``ring_rst_core``. A shorter pulse can end before the slower
domain has seen it, and can then leave the core holding an applied transfer
while STATUS shows it as not done. The configuration is never loaded in part.

A core reset alone discards all lines in flight without a response. It
empties the trial queue, the return buffer and the line buffer (the SRAM
contents stay, the pointers are cleared), clears the counters and the overflow
bit, and loads the configuration copies with their reset values: key 0, hints
invalid, threshold 52, ENABLE 0, GENERATION 0, not configured. While it
lasts, ``cr_valid`` is low, ``queue_almost_full`` is high and ``rd_valid`` is
ignored. After it ends, the core asks the ring for its configuration and
receives the ring's current registers as an ordinary transfer. The flag falls
once that configuration is loaded with ENABLE set. The core reset therefore
ends at the ports in the first cycle in which ``queue_almost_full`` is low,
and a read in that cycle is decoded with the configuration in force.

The data registers of the output stage (``cr_tag``, ``cr_status``,
``cr_device``, ``cr_data``) and the holding registers of ``snap_bus`` have
no reset. The ring can still see the old snapshot acknowledge for two of its
cycles after a core reset has dropped it, and then reads the held counts.

A ring reset alone returns the ring registers to their reset values, clears
STATUS and the snapshot copies of the counters, and drops the frames in the
node. It pushes nothing to the core, and the core's configuration copies and
its traffic are untouched until another transfer is applied. The node takes
frames again from the fourth ``ring_clk`` cycle after ``ring_rst_n`` rises.

Because each reset also resets the other domain's end of each handshake, a
reset of one domain neither loses nor invents a transfer. ``clk`` must never
be slower than ``ring_clk`` (period at most 10 ns). With a slower ``clk``, the
ring's request can reach the core before the core's end of the handshake has
left reset, and the transfer then never completes. The core applies a
transfer in one ``clk`` edge or not at all. After a reset of either domain the
core ignores a request until it has seen the request low once, and the ring
raises a new request only after it has seen the acknowledge low, so a request
or acknowledge left over from before the reset is not taken for a new one.
The outcomes at the ports are given in Maracayo-CKC Interface, section 10.


11 Register ring and configuration
==================================

The ring node runs on ``ring_clk`` and forwards byte-wide frames through one
register stage. It holds the configuration registers (KEY0, KEY1, HINT0 to
HINT3, THRESHOLD, CONTROL), STATUS and the snapshot copies of the counters.
The frame format, the node's rules and the register map are given in
Maracayo-CKC Interface, sections 7 and 8.

Configuration crosses into ``clk`` as a transfer, a four-phase handshake of
``cfg_req`` and ``cfg_ack`` through ``ckc_sync`` (two flops, no reset).
``cfg_bus`` is driven by the ring's registers, which ignore writes from the
start of a transfer, and it is stable for one ``ring_clk`` cycle before
``cfg_req`` rises. The core copies the bus at its third ``clk`` edge after
first sampling the request high, compares the keys in the next cycle, and at
the following edge applies all fields or refuses them all and raises
``cfg_ack`` with ``cfg_refused`` valid. The key comparison has a cycle of its
own because the load enable behind it drives about 350 flops. The ring
records the result and drops the request, and the core then drops the
acknowledge. CFG_BUSY is high from the start of the transfer until the ring
sees the acknowledge low again.

Counters and status cross the other way as a snapshot by the same handshake
(``snap_req``, ``snap_ack``). The core loads ``snap_bus`` at the edge at which
it raises ``snap_ack`` and holds it. The ring copies it into its counter
registers and STATUS[7:5] when it sees the acknowledge, and sets SNAP_DONE
when the handshake completes. The fields of ``cfg_bus`` are as follows.

===========  =========  =======================================================
Bits         Field      Contents
===========  =========  =======================================================
156          clear      zero the counters and the overflow bit when applied
155          enable     ENABLE
154:148      threshold  THRESHOLD
147:128      hints      rank r at [5r+4:5r], {valid, device[3:0]}
127:64       key1       k1
63:0         key0       k0
===========  =========  =======================================================

The fields of ``snap_bus`` are as follows.

===========  =================  ==============================================
Bits         Field              Contents
===========  =================  ==============================================
194          overflow sticky    set by any overflow event
193          generation         toggles at every applied transfer
192          idle               the core is idle
191:176      overflow           overflow events
175:160      poisoned           poisoned completions
159:0        corrected          corrected completions of device d at [16d+15:16d]
===========  =================  ==============================================

The core refuses a transfer whose key differs from the key in force while its
ENABLE copy is 1 or while it is not idle. The key compared is the one in the
ring's KEY0 and KEY1 registers. A refused transfer changes nothing, not even
the counters when clear is set. An applied transfer loads the key, the hints,
the threshold and ENABLE at one edge, toggles GENERATION, marks the core
configured, and zeroes the counters and the overflow bit when clear is set.
A count event in the cycle of that clear is not counted, and an overflow
event in that cycle does not set the overflow bit. GENERATION toggles at every
applied transfer, the fetch after a core reset included, and is seen only
through a snapshot.

``cfg_fetch`` is high while the core is not configured. The ring starts a
transfer whenever it sees ``cfg_fetch`` high and no transfer is in progress,
so after a core reset the core receives the ring's registers without software,
and a refused fetch is repeated. A fetch is refused when the core holds lines
(reads presented before the flag first fell) and the ring's key is not 0. It
is then retried until the core is idle, CFG_BUSY is high nearly all the time,
and most ring writes are ignored.

The counters are 16 bits wide, saturate at 0xFFFF and count in ``clk``. A
completion is counted by its status and device when it enters the return
buffer, at the bypass or at the FIFO. The events are registered, so a count
reaches its counter one cycle after the completion. The counters count as
follows:

* status 1 (corrected) counts in the counter of its device, 0 to 9,
* status 2 (poisoned) counts in the poisoned counter,
* status 0 (clean) is not counted,
* an overflow event counts in the overflow counter and sets the sticky bit.

A line that is both poisoned at a full trial queue and dropped at a full FIFO
gives one overflow event.


12 Clocks and modes
===================

The block has two clocks, which are timed in two modes as follows.

==============  ===========  ===========  ===================================
Clock           ``func``     ``shift``    Domain
==============  ===========  ===========  ===================================
``clk``         941 ps       10 ns        datapath, queues, return buffer,
                                          flow control, configuration copies,
                                          counters, scan chains 0 to 15
``ring_clk``    10 ns        10 ns        ring node and registers, scan
                                          chain 16
==============  ===========  ===========  ===================================

The clocks are asynchronous to each other. Setup is signed off at SS (0.63 V,
100 C) and hold at SS and FF, with an uncertainty of 28 ps for setup and 8 ps
for hold on both clocks, 5% OCV on cells and nets, and 10% on the SRAM arcs.

In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1 and
both clocks run at 100 MHz. ``test_mode`` forces the clock gates open,
bypasses the reset synchronizers and holds the SRAM enables low. Chains 0 to
15 shift on ``clk`` and chain 16 on ``ring_clk``, so no chain crosses a
domain. The asynchronously cleared stages of the reset synchronizers stay out
of the chains. Shifting at 100 MHz with the macros idle keeps shift power
down. Heat from scan shifting can by itself make a scan test fail, as
*DFT and ATPG low power design algorithm and analysis*, section 1, reports.


13 Floorplan
============

13.1 Outline
------------

The outline is a 2:1 rectangle with its long edge south, sized for 52%
utilization of standard cells and macros over the core. The first synthesis
sets it from its cell area. Until then the plan's estimate of 7,400 um2 of
cells is used, with 5 x 33.25 x 46.8 + 14.63 x 6.0 = 7,868 um2 of macros.
The core is then (7,400 + 7,868) / 0.52 = 29,360 um2, and a 2:1 rectangle of
that area measures sqrt(2 x 29,360) = 242.3 um by 121.2 um, which is 449 rows
of 0.27 um. These sizes are estimates.

13.2 Macros
-----------

Each ``fakeram7_64x256`` measures 33.25 by 46.8 um and has all 521 signal
pins on its west edge on M4. The nets turn there onto the vertical layers M3,
M5 and M7, which offer 1/0.036 + 1/0.048 + 1/0.064 = 64.2 tracks per um
together. At 70% use that is 45 tracks per um, so 521 nets need 11.6 um, and
each 64x256 keeps a pin channel of 12 um on its west edge. Nets may also
leave over the macro on M5 to M7, which its LEF leaves free, and then need
less. The ``fakeram7_64x28`` (14.63 by 6.0 um) has 65 signal pins, which need
1.4 um of channel.

Four 64x256 with their channels take 4 x (33.25 + 12) = 181 um of the 242 um
north edge. Return data 0 and 1 stand at the north-west, trial queue 0 and 1
at the north-east, and the 61 um between the groups is left to the logic.
Trial queue 2 stands against the east edge under trial queue 1, above the
input registers. The 64x28 stands south of return data 1 and uses its pin
channel. Sides without pins keep a halo of 1.08 um (four rows). The hold
buffers of the SRAM inputs are placed south of the macros. All macros keep
their pins to the west (orientation R0). The positions planned for the
estimated outline are listed below, with y measured from the south edge of
the core.

=================  ==============  ==============  ================
Macro              x (um)          y (um)          Pin channel x
=================  ==============  ==============  ================
Return data 0      12.0 to 45.3    74.4 to 121.2   0 to 12.0
Return data 1      57.3 to 90.5    74.4 to 121.2   45.3 to 57.3
Return status      57.3 to 71.9    67.3 to 73.3    45.3 to 57.3
Trial queue 0      163.8 to 197.1  74.4 to 121.2   151.8 to 163.8
Trial queue 1      209.1 to 242.3  74.4 to 121.2   197.1 to 209.1
Trial queue 2      209.1 to 242.3  26.5 to 73.3    197.1 to 209.1
=================  ==============  ==============  ================

The floorplan script finds the macros by query and derives these positions
from the outline that synthesis sets. The first floorplan reports the row's
width against the edge.

A macro's pins lie one on every 48 nm track of its own M4 grid, 24 nm tall.
Each macro is therefore lowered from its row, by less than one track, to
where that grid meets the block's M4 tracks. Off track, every M4 wire that
reaches a pin also touches or crowds a neighbour, and detailed routing
failed to reach some pins. Global routing gives M5 to M7 no capacity over a
3 um strip along each band of pins, so that the nets leave the pins west on
M4, and keeps M6 over the gaps between the bands for nets that cross the
macro.

13.3 Pins
---------

The south edge holds 1,228 pins in the order of the neighbouring controller
partition, and the west edge holds 58. The order is listed below, west to east
on the south edge and south to north on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Edge
     - Layers
     - Pins in order
   * - South
     - M5, M7
     - ``cr_data[0]`` to ``cr_data[511]`` (bytes 0 to 63), ``cr_valid``,
       ``cr_tag[0:11]``, ``cr_status[0:1]``, ``cr_device[0:3]``,
       ``cr_ready``, ``queue_almost_full``, ``rd_valid``, ``rd_tag[0:11]``,
       ``rd_addr[0:39]``, ``rd_rank[0:1]``, ``rd_data[0]`` to
       ``rd_data[639]`` (device 0 to 9, each device's bits beat-major)
   * - West
     - M4, M6
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data[0:7]``, ``ring_out_valid``, ``ring_out_data[0:7]``,
       ``scan_en``, ``test_mode``, ``scan_in[0:16]``, ``scan_out[0:16]``

Pins alternate between the two layers of their edge and are spread evenly
between margins of 2 um at the corners. On the estimated outline the south
pitch is (242.3 - 4) / 1,227 = 0.194 um, which gives each layer a pin every
0.39 um, and the west pitch is (121.2 - 4) / 57 = 2.06 um. The corrected data
then spans x = 2 to 101 um, the tags, valids, ready and flag 101 to 116 um,
and the raw data 116 to 240 um, with 12.4 um for each device. Signals use M1
to M7, and M8 and M9 carry only power.

13.4 Regions
------------

The data flows east to west, as the pins do. The regions of the floorplan are
placed as follows.

==========================================  ====================================
Region                                      Place
==========================================  ====================================
Raw read pins and input registers           south edge, east part
Tags, valids, ready, flag                   south edge, between the data groups
Corrected read pins and output stage        south edge, west part
Clocks, resets, ring and scan pins          west edge
Syndromes, erasure decoder, line buffer     north of the input registers
MAC lanes                                   centre, between the erasure
                                            decoder and the return logic
Trial queue 0 and 1, trial register,        north-east and east edge
sequencer, trial queue 2
Return data, return status, return control  north-west
==========================================  ====================================

The line arrives device-major and leaves byte-major. Each MAC word draws eight
bits from each data device, and each PRINCE linear layer spans the 64 bits of
a lane, so the wiring from the input stage to the lanes and from the line
buffer to the output stage crosses itself. The lanes sit in the centre, where
the gap between the macro groups and the area under the macro row spread
these crossings away from the pins. The raw line also fans out to the
syndrome tree and to all lanes.

13.5 Slice placement
--------------------

The input register, the trial register and the cipher-state registers are
placed by script at sites in bit slices that follow the pin order. The input
register's bit for a pin stands in the rows just north of that pin, at its x.
The trial register's ten device slices stand south of trial queue 0 and west
of trial queue 2, device 0 to the west, each slice in bit order. Each lane
stage's 64 state bits form one slice, the seven stages of a lane follow the
data flow from east to west, and the lanes are stacked north to south in the
centre. After routing, at least 95% of the scripted registers must lie within
1 um of their sites, and each run reports the share.

13.6 Clocking
-------------

``clk`` and ``ring_clk`` enter on the west edge, ``clk`` at the south-west
corner of the die. ``clk`` is distributed by a tree that the flow builds by
script before the tree builder runs, with a skew target of 30 ps at SS over
its flops. ``ring_clk`` gets a small tree of its own from the tree builder.
The clock gates (``ICGx1_ASAP7_75t_L`` behind ``ckc_clock_gate``) include the
ten slice gates of the trial register and the slice gates of the output
stage. Port budgets count from the mean clock arrival at the port
registers, which lie within the skew target like all other registers.

A gate whose flops number more than 64, or lie more than 45 um apart, is
cloned before the tree is built. Its flops are halved along the longer side
of their region until each share holds at most 64 flops within 45 um (or
eight flops), and each share gets a gate of its own, placed at the centre
of its flops, with the original's clock, enable and test inputs. The
function of every flop's clock is unchanged. A gate whose enable has less
than 200 ps of setup slack before the tree stays whole, because clones load
its enable net (the output stage's gates, whose enables come from
``cr_ready``). The enable nets are buffered again once the tree is built.

The tree of ``clk`` has the following levels.

=====================  ===========  ===================================================
Level                  Cell         Loads
=====================  ===========  ===================================================
Root                   BUFx16f      Repeaters about 100 um apart, at the pin
Centre                 BUFx16f      Four quadrant buffers
Quadrant               BUFx16f      Four region buffers
Region                 BUFx16f      The region's gate and flop drivers
Gate driver            BUFx12       Up to three nearby clock gates
Flop driver            BUFx12       Leaf buffers (BUFx4) of up to 24 free flops
                                    within 20 um
Gate                   ICGx1        One buffer beside the gate
Gate buffer            BUFx12       Its flops, or leaf buffers (BUFx12) of up to
                                    32 flops within 20 um where the flops number
                                    more than 32 or spread further
=====================  ===========  ===================================================

The 16 regions hold equal shares of the flops, a gate counting for its
flops. Each buffer starts on the flop nearest the centre of its loads, so
that it lies in the rows, and is legalized with the other cells. Free flops
arrive earlier than gated ones, since their path has no gate. Each gate's
subtree, and each free leaf, is therefore lifted by delay buffers (about
25 ps each at SS) in front of its gate or leaf buffer toward the latest
group. The free leaves are BUFx4, slower than the gated side's BUFx12, so
that fewer delay buffers are needed. A gate whose subtree spreads by more than 10 ps is lifted leaf by
leaf. Whole buffers leave groups up to half a buffer apart, so every group
is then brought into a window 22 ps deep below the latest one by finer
steps: a delay buffer swapped to BUFx4 or BUFx2 in SLVT (about 5.5 and
12.4 ps faster at SS), or one buffer more or less.

The SRAM clock pins are kept off the tree while it is built. Each SRAM then
gets a buffer beside its clock pin, fed by a tap buffer on a trunk net of
``clk``, which drives no flop and has no clock gate between it and the port.
The tap keeps the wire to the macro off the trunk, so that no flop group is
slowed by it. The trunk net is chosen, within 30 um of the nearest, so that
the macro's input setup and hold slacks (the inputs need 50 ps of hold) are
split evenly, as far as its output paths allow.


14 Power grid
=============

VDD and VSS run as M1 and M2 rails along the standard-cell rows, 0.27 um
apart, which gives each net a rail every 0.54 um. They rise to a mesh on M8 and
M9, which carries the block's supply pins. M8 runs parallel to the rails, so
the rails connect to the mesh where M9 straps cross them, and rail current
flows along M2 to the nearest M9 strap. M9 straps are therefore placed at a
pitch of 20 um or less for each net. The macros' M4 supply pins connect to
the mesh through via stacks over the macros, where M5 to M7 are free of macro
obstructions.

The static drop must stay within 3% of the supply on each of VDD and VSS at
the corner of the power analysis (21 mV at the typical 0.7 V). Cell power
comes from the activity of the testbench's workload run, and the macro powers
below are estimates.

=====================  =========  ==========  =========
Macro                  Count      Each (mW)   Total (mW)
=====================  =========  ==========  =========
``fakeram7_64x256``    5          3.0         15.0
``fakeram7_64x28``     1          0.4         0.4
=====================  =========  ==========  =========

The drop is measured from the block's M9 supply pins. The share of the
processor's grid above those pins is set in Maracayo-CKC Integration Notes,
section 10.


15 Timing budgets
=================

15.1 Path classes
-----------------

Each class's budget is the logic delay that fits in one 941 ps period at SS.
The period less 28 ps of setup uncertainty and a 30 ps skew target leaves
883 ps. The launch path (clock to output and logic) is derated by 5% for OCV,
and the SRAM arcs, whose views are typical only, by 10%. The scan flop
(``SDFHx1``, LVT, SS) is taken at about 80 ps clock to output with its load
and 30 ps setup, and the clock gate (``ICGx1``) at 45 ps enable setup. The
gate's clock pin leads the flops it feeds by the delay of the gate and the
branch below it, which the tree of section 13.6 makes 51 to 112 ps (median
83 ps, the output stage's gates 55 to 112 ps, r19's tree stage). The
budgets take the longest. The four classes are derived as follows.

================================  ========  ===================================
Class                             Budget    Derivation (ps)
================================  ========  ===================================
Flip-flop to flip-flop            730 ps    (883 - 30) / 1.05 - 80 = 732
Flip-flop to clock-gate enable    610 ps    (883 - 45 - 112) / 1.05 - 80 = 611
SRAM output to flip-flop          580 ps    (883 - 30 - 1.1 x 218) / 1.05
                                            = 584 (estimate)
Flip-flop to SRAM input           705 ps    (883 - 1.1 x 50) / 1.05 - 80
                                            = 709 (estimate)
================================  ========  ===================================

A lane stage (two rounds of S-box, linear layer and key addition) is the
longest flip-flop to flip-flop path. The match action of section 6 and the
output stage's load enables fall in the clock-gate class. The trial queue read
into the trial register and the FIFO read into the output stage fall in the
SRAM output class, and the verdict's writes into the trial queue and the FIFO
in the SRAM input class.

15.2 Port budgets
-----------------

All ports are driven in the constraints by ``BUFx2_ASAP7_75t_L`` and all
outputs carry 5 fF. Each output is driven straight from a flip-flop, and each
input other than the clocks and resets ends at flip-flops within one cycle.
The external delays and the time left inside the block are as follows.

========================  ======  ============  =================================
Ports                     Dir     External      Left inside (ps)
========================  ======  ============  =================================
``rd_*``                  in      376 ps        (941 - 376 - 28 - 30 - 30) / 1.05
                                                = 454 to the input register
``cr_ready``              in      470 ps        (941 - 470 - 28 - 30 - 45 - 112)
                                                / 1.05 = 244 to the output
                                                stage's gate enables
``cr_*``                  out     376 ps        (941 - 376 - 28 - 30) / 1.05
                                                - 80 = 403 from the output stage
``queue_almost_full``     out     420 ps        (941 - 420 - 28 - 30) / 1.05
                                                - 80 = 361 from its register
``ring_*``                both    5 ns          5 ns of the 10 ns period
other ports in ``shift``  both    5 ns          5 ns of the 10 ns period
========================  ======  ============  =================================

``scan_en`` and ``test_mode`` are constant in each mode and are not timed.

15.3 Cells and instances
------------------------

SLVT cells may make up at most 32% of the cells, and LVT is unrestricted. The
plan is 48,000 placed instances, with a sign-off ceiling of 96,000.


16 Targets
==========

The targets of the block and the checks that measure them are listed below.
The testbench's workload run prints ``FIGURE line_interval_cycles``, the mean
output interval over a sustained stream at one line every two cycles with
``cr_ready`` high, and ``FIGURE max_latency_cycles``, the longest latency of a
clean or hinted read in that run, counted from the cycle with ``rd_valid``
high to the first cycle with ``cr_valid`` high for that tag.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Target
     - Limit
     - Checked by
   * - Setup in both modes
     - ``clk`` 941 ps (``func``), 10 ns (``shift``), ``ring_clk`` 10 ns, at
       SS with 28 ps uncertainty
     - sign-off timing
   * - Hold
     - SS and FF, 8 ps uncertainty
     - sign-off timing
   * - Port budgets
     - section 15.2
     - sign-off timing
   * - Throughput
     - ``bench_line_interval_cycles`` at most 2.0
     - testbench, workload run
   * - Clean or hinted latency
     - ``bench_max_latency_cycles`` at most 16
     - testbench, workload run
   * - Static IR drop
     - 3% of the supply on each rail
     - sign-off IR analysis
   * - Placed instances
     - at most 96,000
     - sign-off
   * - SLVT share
     - at most 32% of cells
     - project check
   * - Slice placement
     - at least 95% of scripted registers within 1 um after routing
     - project check, each run
   * - Outline and layers
     - 2:1, long edge south, 52% starting utilization, signals on M1 to M7,
       pins on M5 and M7 (south) and M4 and M6 (west)
     - project floorplan check


17 Verification
===============

17.1 Testbench
--------------

The self-checking testbench ``tb/maracayo_ckc_tb.sv`` drives the block's
ports as the processor would and selects its run with ``+test=``. It computes
the expected status, device and data of every line with its own
implementation of the code and the cipher, checked against the PRINCE test
vectors at the start of each run. In every run it also checks that each tag is
answered once, that lines decided inline keep their arrival order, that
``cr_*`` holds while ``cr_ready`` is low, that no control output is unknown,
and, where latency checks are on, that a line decided inline is offered
within 16 cycles. The runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Drives
     - Checks
   * - ``workload``
     - 2,400 clean and hinted lines at one every two cycles, ``cr_ready``
       high
     - ``FIGURE line_interval_cycles`` at most 2.0 and
       ``FIGURE max_latency_cycles`` at most 16, flag low throughout,
       counters. The activity of this run is used for power.
   * - ``devices``
     - each failed device 0 to 9 with and without a hint, hints for device 9
       and above, stale hints, MAC-only corruption, two failed devices,
       back-to-back failing lines with devices 4 to 8
     - status, device and data of each line, counters
   * - ``trials``
     - failing lines among clean traffic at random gaps of 2 to 4 cycles and
       at arrivals 0, 2, 5, 8, 10, 13 and 0, 3, 5, 8, 10, 13 of each 15 cycles
     - inline latency with trials running, at least 20 trial lines returned
       while inline lines were in flight
   * - ``starvation``
     - one failing line in a full-rate stream, also with the line already in
       the trial register when the stream starts, and a scheduler that obeys
       the flag
     - with 4 lanes the flag rises by cycle 46 of the failing line, or 35
       cycles after the stream fills the lanes if that is later, and the
       line returns. With 5 lanes the line returns while the stream runs.
   * - ``core_reset``
     - a core reset alone in traffic, during a key write and during a
       snapshot, APPLY and SNAPSHOT written during the reset
     - no response for discarded lines, a read in the first cycle with the
       flag low, STATUS, CONTROL[3] and counter copies after each case
   * - ``ring_reset``
     - a ring reset alone in traffic, inside an APPLY frame, at four delays
       after an APPLY, during a snapshot
     - traffic and flag untouched, the first frame after the reset, the key
       and ENABLE in force loaded together, STATUS and GENERATION
   * - ``stalls``
     - THRESHOLD 52 to 54 with ``cr_ready`` held low, random ``cr_ready``
       stalls under a mixed load, one 200-cycle stall
     - the flag first high in cycle a0 + 2T + 2 of a stream from cycle a0,
       no line lost, order
   * - ``overflow``
     - a scheduler that ignores the flag with every line failing, then 80
       lines into a stalled return path
     - poisoned lines at a full trial queue, exactly the lines beyond 66
       dropped, OVERFLOW counter and sticky bit, traffic afterwards
   * - ``throttle``
     - every line failing, a scheduler that sends 10 lines after the flag
     - no overflow, the 10 lines used
   * - ``registers``
     - every ring register, frames of 2 and 4 bytes and unserved frames,
       writes while CFG_BUSY, a refused key change, CLEAR, THRESHOLD, reads
       while disabled
     - register values, STATUS, GENERATION, IDLE, counters after known
       traffic

The same runs are repeated with ``LANES`` = 5 by ``scripts/bench_lanes5.py``
(``make lanes5``), which builds a copy of the top level with the other
default in ``build/lanes5`` and leaves ``rtl/`` untouched. It runs in CI and
in ``make signoff``.

17.2 Reference model
--------------------

``model/ckc_model.py`` is the reference model of the field, the code, PRINCE
and the decision of a line, inline and by trials. Its unit tests in
``model/tests/`` (``make model-test``, in CI) check it against the PRINCE
test vectors and the rules of sections 2 and 3. ``model/gen_cases.py``
(``make cases``) writes the known-answer cases of
``tests/cases/known_answer.txt`` from a fixed seed, one line per case with
the key, address, rank, hint, raw line and the expected status, device and
data. A unit test fails when the file differs from what the generator writes.

17.3 Protocol models
--------------------

The trial and return rules are model-checked in Murphi. ``make model`` runs
the two models in ``model/murphi/`` through ``run.py``, which generates each
verifier with rumur, compiles it with ``gcc -O2 -mcx16`` and fails a run that
finds an error, deadlocks or takes more than 5 minutes. It runs outside CI. In
both models one rule firing is one ``clk`` cycle with 4 lanes, and fields that
hold nothing are undefined to keep the state count down.

``ckc_messages.m`` follows a line through the inline pipeline, the trial
queue, the sequencer, the lanes, the return FIFO with the read data waiting at
the macro outputs, and the output stage. The scheduler keeps the flag rules
and the receiver may stall in any cycle. A result that meets a state that does
not expect it is an error. The model checks that every tag is answered once,
in completion order, with the first matching hypothesis, that no store
overflows and no completion is dropped while the flag is obeyed, that read
data is never overwritten before the output stage takes it, that the
accumulator never mixes two passes, and that trial work and the return FIFO
keep moving. The starvation run keeps the threshold out of the way. The two
flow runs set THRESHOLD to the queue depth less the lines after the flag less
2, the second with a trial queue deeper than the return FIFO.

The runs of the message model use the sizes below. The return path is the FIFO
plus the two-line output stage in every run.

=========================  ====  ==========  =====  ====  ===========  =========  =========
Run                        Tags  Line kinds  Queue  FIFO  Lines after  THRESHOLD  States
                                                          the flag
=========================  ====  ==========  =====  ====  ===========  =========  =========
``messages``               3     15          3      2     1            15         1,399,894
``messages_starvation``    6     3           6      4     1            15           547,066
``messages_flow``          5     5           3      1     1            0              3,156
``messages_flow_queue``    6     3           4      2     0            2              6,618
=========================  ====  ==========  =====  ====  ===========  =========  =========

``ckc_sequencer.m`` models the sequencer and the engine cycle by cycle: the
queue read, the trial register and its four states, the erasure decoder, the
holding and feeder registers, the lanes, the trial accumulator, the MAC and
compare registers, the match action and the rebuild. Inline lines appear only
as the resources they take: the decoder in their syndrome cycle when they
carry a hint, the lanes in cycles 3 and 4, and the queue port or the return
buffer at their verdict. The model checks that the first match is returned
with data rebuilt for that hypothesis, that a matching line is never
poisoned, that a pass is counted from its grant to its compare, that a late
result never meets the next line, that the trial register is neither reloaded
before its completion is accepted nor released with a pass in flight, and
that a line completes while no inline line takes a resource. It runs with
3 lines, 4 hypotheses of which 2 need no rebuild, 2 groups a pass, a lane
delay of 5 and a trial queue of one line, and explores 1,028,381 states.

The models leave out the data and the cipher (a line is its pattern of
matching hypotheses), the ring, the configuration, the resets, the counters
and ``LANES`` = 5. They stand 3 or 4 hypotheses for 10, 3 pipeline stages for
the 14-cycle inline path, 2 or 5 lane stages for 7, a starvation limit of
4 cycles for 32, and stores of 1 to 6 lines for 64. Progress is checked as a
bounded wait at these sizes (10 cycles without a trial group, 5 cycles from
the last pass to the completion and 3 cycles of a stalled FIFO in the message
model, 26 cycles in the sequencer model), so the bounds do not carry over to
the full design. The message model starts a pass with its first group and has
no holding register, and the sequencer model has no return buffer and no flag.
Both take the macros to keep ``rd_out`` through a write, as section 7 states.
A scheduler that ignores the flag is not modelled, so the overflow events are
not checked here.

The models established the following rules, which the RTL keeps:

1. The return occupancy counts the trial queue, because lines queued behind a
   ``cr_ready`` stall otherwise overflow the FIFO while the flag is obeyed.
2. A queue read in flight counts as pending trial work, because the
   starvation count otherwise restarts between the read and the load.
3. THRESHOLD is at most min(queue, FIFO + output stage) less the lines after
   the flag less 2, which is 52 for 10 lines.
4. A granted pass is fed to its last group even after a match, because an
   abandoned pass leaves the trial accumulator holding its first group.
5. The pick stops in the cycle in which the match is seen, because a pass
   granted in that cycle is taken for the rebuild of another hypothesis.
6. The matched device is rebuilt only when the holding register is free,
   because the rebuilt device otherwise overwrites a pass still being fed.
7. The first match is latched and the results of later passes are discarded.
8. The trial register is reloaded only when every granted pass has reached
   the compare register and its completion has been accepted.
9. An inline completion wins over a trial completion in the same cycle.
10. A FIFO read is issued only when the data waiting at the macro outputs is
    certain to be taken, because the read otherwise overwrites it.
11. A completion bypasses the FIFO only when the FIFO is empty, no read data
    is waiting and the second entry is empty, because it otherwise replaces
    the waiting line.

17.4 Mutation results
---------------------

The sign-off mutation check draws 30 mutants over all modules and 20 more in
control logic. The testbench catches 29 of the first and 18 of the second.
Each of the three survivors changes nothing that the ports or ring registers
can show, so no test can catch it. They are listed below.

===============================  ==========================================================
Survivor                         Why no port or register shows it
===============================  ==========================================================
``ckc_erasure``, division step   The ninth division feeds only the rebuild of device 9.
                                 A hint for device 9 is taken as no hint, and hypothesis 9
                                 uses the received data and MAC, so the rebuilt check
                                 symbol reaches no output.
``ckc_config``, ``apply`` in     ENABLE loads only on an applied transfer, which also sets
the ``configured`` term          ``configured``, and both clear only on core reset. The
                                 flag's ``!configured`` term is therefore implied by its
                                 ``!enable`` term.
``ckc_config``, ``snap_armed``   The bit matters only when the snapshot request is still
stuck at 1                       high as the core's handshake reset ends. Every reset of at
                                 least the 40 ns minimum also resets the ring's handshake,
                                 which drops the request first.
===============================  ==========================================================


17.5 Starvation release
-----------------------

The release of the starvation condition is checked at the ports by
``tb/starvation_release_tb.sv``, an Icarus run of the RTL top level started by
``scripts/starvation_release.py`` (``make starvation-release``, in CI and in
``make signoff``). The script draws the lines with the reference model under
the ring's reset key and hints. The bench enables the core and runs four
scenarios with ``cr_ready`` held high. In each, failing lines travel in an
unbroken stream of clean lines at one every two cycles. The scheduler decides
each cycle on the flag of the cycle before, sends 0 or 10 more lines after it
first sees the flag high and resumes when it sees the flag low. A failing line
has either two failed data devices and is returned poisoned, or a failed
device 8 and is corrected by hypothesis 8. Both take P = 9 passes, which are
18 groups with 4 lanes. The scenarios are listed below.

========  ===============================  ==================
Scenario  Failing lines                    Lines after flag
========  ===============================  ==================
1         two devices                      0
2         device 8                         10
3         two devices                      10
4         two devices, then device 8       10
          three lines later
========  ===============================  ==================

In scenario 4 the second line is still queued when the first line's final
group is taken, so only that group can release the condition. The count then
starts again and, with the stream resumed, the flag rises 32 cycles after it
fell.

For each failing line, let r be the cycle in which the flag is to rise, s the
cycle 0 of the last line of the unbroken run around r, and c the cycle in
which the failing line is offered. r is cycle 46 of the first failing line, and
32 cycles after the fall for a later one. The run holds the lanes up to cycle
s + 4, and the failing line cannot take them earlier, because it waits in the
queue or behind the line before. Passes do not interleave and the lanes take
at most one group a cycle, so the final group is taken in cycle s + 4 + 2P or
later. Its result reaches the compare register 9 edges after it is taken and
the line is offered only after that, so the final group was taken by cycle
c - 10. The bench checks the following for every failing line.

==========================  ===================================================
Item                        Expected
==========================  ===================================================
Flag before starvation      low from the start of the scenario, or from the
                            fall for the line before, to cycle r - 1, and high
                            in cycle r
Flag over the passes        high in every cycle from r to s + 4 + 2P
Flag after the passes       low by cycle c - 9, and after the last failing
                            line low from its fall to the end of the scenario
Stream lines                offered in cycle 14 with the model's status,
                            device and data
Failing line                offered once, in cycle s + 14 + 2P or later, with
                            the model's status, device and data
==========================  ===================================================

On the RTL the flag falls in cycle s + 23, the first cycle that the rule
allows, and the failing line is offered in cycle s + 33. The check must fail
on ``tests/cases/starvation_release_last_issued.patch``, which releases the
condition at any trial group that the lanes take
(``make starvation-release-fails``).

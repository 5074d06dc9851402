.. ===========================================================================
   design_review.rst
   Review findings of the plan and their cover
   ===========================================================================

==========================
Maracayo-CKC Design Review
==========================

1 Findings
==========

The plan of Maracayo-CKC was reviewed before design work, with only the
requirements and the plan as input, and a second time after the first fixes.
Each finding below is a failing case worked through the plan, with its
severity, the fix made to the design and the testbench run (``+test=`` of
``tb/maracayo_ckc_tb.sv``) or flow run that covers it. Findings 1 to 11 come
from the first review and 12 to 16 from the second. Findings 17 and 18 are
counterexamples of the Murphi models of the trial and return rules, which
changed the design in the same way (Maracayo-CKC Specification, section
17.3). Findings 19 to 24 come from the review of the scripted clock tree of
section 13.6, given the specification and the change while its probes
ran, before its first run of the flow. Section numbers refer to Maracayo-CKC Specification unless another
document is named.

.. list-table::
   :header-rows: 1
   :widths: 4 33 8 31 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A trial pass granted while the input and syndrome stages were empty
       still met the next line in the erasure stage, and both needed the lanes
       at edge 5. With an in-order feeder, arrivals at cycles 0, 3, 5, 8, 10
       and 13 gave a 17-cycle read, and random gaps of 2 to 4 cycles gave 21
       cycles with 10 lines in flight for 7 line-buffer entries.
     - high
     - Lane slots. An inline line reserves its slots in cycle 1 and never
       waits. Trial words take only free slots, TW at a time from a feeder
       register and into an accumulator of their own (section 5).
     - ``test=trials``: failing lines in trials while clean lines arrive at
       random gaps of 2 to 4 cycles and at cycles 0, 2, 5, 8, 10, 13. Every
       line decided inline within 16 cycles, none lost, data checked.
   * - 2
     - With 4 lanes a stream at one line every two cycles leaves no free slot,
       and a single queued line did not raise the flag. Its tag did not come
       back.
     - high
     - The flag also rises when trial work has been pending for 32 cycles
       with no trial group issued (section 9).
     - ``test=starvation``: one failing line in a full-rate stream and a
       scheduler that obeys the flag. The flag rises after 32 cycles without
       an issue and the line returns.
   * - 3
     - A line with failed device 5 and passes issued every two cycles. The
       last pass was issued before the compare of hypothesis 5, the next
       queue head was loaded into the trial register, and the match returned
       the next line's data under the first line's tag.
     - high
     - The trial register is loaded again only after all passes of its line
       have reached the compare register and its completion has been handed
       over. A match stops the pick and the register stays held (section 6).
     - ``test=devices``: back-to-back failing lines with failed devices 4
       to 8. Data, tag, status and device checked for each. Model run
       ``sequencer``.
   * - 4
     - A key write's toggle was in the synchronizer when the core reset fell.
       Both sides then saw no change, and the ring reported the write done
       while the core kept the old key. A ring reset with the toggle at 1 made
       the core load the ring's reset values during traffic.
     - high
     - Four-phase handshakes, each reset synchronized into the other domain
       where it resets that end of each handshake. An interrupted transfer is
       not applied, and a request or acknowledge from before a reset is
       ignored until seen low (sections 10 and 11).
     - ``test=core_reset`` and ``test=ring_reset``: each reset alone in the
       middle of a key write and of a snapshot. Key in force checked through
       MAC results, STATUS checked.
   * - 5
     - Neither reset cleared the core's configuration copies. After power-on
       with no ring write, the threshold and ``queue_almost_full`` were
       unknown in four-state simulation, and the hints and key were random.
     - high
     - The core reset loads the copies with their reset values and the core
       fetches the configuration from the ring. The flag stays high until it
       is loaded with ENABLE set (section 10).
     - ``test=registers``: power-on values, the flag high until ENABLE is
       loaded, no control output unknown. ``test=core_reset``: the fetch
       after a core reset.
   * - 6
     - A completion that found the return buffer full had no outcome, since
       inline lines cannot wait. After a short ``cr_ready`` stall at full rate
       the single-port FIFO drained at 1 - 2/T = 0, and all later reads stayed
       at 18 to 32 cycles.
     - medium
     - A completion that finds the FIFO full is dropped, counted as an
       overflow and sets the sticky bit. A 2-line output stage absorbs stalls
       of up to 2 cycles at full rate. The 16-cycle limit holds for lines that
       find the return path empty, and the drain rate is stated (section 8).
     - ``test=stalls``: ``cr_ready`` stalls at full rate, no line lost, order
       as specified. ``test=overflow`` with a scheduler that ignores the flag.
   * - 7
     - The threshold counted only queue entries. With every line failing at
       one every two cycles and a scheduler that stops 10 lines after the
       flag, the 7 lines in the pipeline and the flag's register cycle overflowed
       the 64-entry queue by 8.
     - medium
     - Both occupancies count the inline lines in flight, and the reset
       threshold is 64 - 10 - 2 = 52 (section 9).
     - ``test=throttle``: every line failing and a scheduler that stops 10
       lines after the flag. No overflow.
   * - 8
     - A read in the first cycle after ``rst_n`` rose was sampled while the
       synchronized reset still held the input register, and was dropped
       although the plan said it was decoded. A ring frame in the first
       ``ring_clk`` cycles was dropped in the same way.
     - medium
     - The core reset ends at the ports in the first cycle with
       ``queue_almost_full`` low. The ring node takes frames from the fourth
       ``ring_clk`` cycle after ``ring_rst_n`` rises (Maracayo-CKC Interface,
       section 10).
     - ``test=core_reset``: a read in the first cycle with the flag low.
       ``test=ring_reset``: the first frame after the ring reset.
   * - 9
     - The single stage budget of 760 ps left out clock skew, clock OCV, the
       enable setup of clock gates and the SRAM timing. Recomputed, flip-flop
       to flip-flop is about 730 ps, into a gate enable 665 ps, from an SRAM
       580 ps and into an SRAM 705 ps.
     - medium
     - Four path classes with a 30 ps skew target replace the single figure
       (section 15).
     - Flow run through global placement (``make flow-place-gp``, then
       ``make early``, in CI): timing at SS with scan flops, clock gates, 5%
       OCV and uncertainty. Final timing in ``make signoff``.
   * - 10
     - Five 64x256 and the 64x28 in one north row took 181 um of the 242 um
       edge, and each 64x256 needs about 12 um of pin channel, which left
       nothing for halos, hold buffers or the gap between the groups.
     - medium
     - Four 64x256 in the north row, 4 x (33.25 + 12) = 181 um with their
       channels, trial queue 2 on the east edge, the 64x28 south of return
       data 1, hold buffers south of the macros, nets allowed over the macros
       on M5 to M7 (section 13).
     - Flow run through global placement with ``make floorplan-check`` (in
       CI): macro count, orientation with pins to the west, halos, outline.
       Routing near the macro pins in ``make signoff``.
   * - 11
     - A line with zero syndromes and a failing MAC took a queue entry and
       nine passes that cannot change it.
     - low
     - Such a line is returned poisoned inline (section 3).
     - ``test=devices``: a MAC-only corruption that leaves the syndromes
       zero.
   * - 12
     - At full rate the last failing line was not retried once it had moved
       from the queue into the trial register, because the starvation rule
       looked at the queue only.
     - high
     - Trial work is pending while the queue holds a line, a line is on its
       way to the trial register or the trial register has passes left to
       issue. The condition holds until the line's final group has issued
       (section 9).
     - ``test=starvation``: the failing line is already in the trial
       register, with passes left, when the stream starts.
   * - 13
     - An asynchronously asserted reset reached running synchronous logic
       through D inputs at different times, so a core reset could, for
       example, leave the ring's end of a handshake half reset.
     - high
     - Two plain flops follow each reset synchronizer, so the internal reset
       is synchronous at both assertion and release (section 10).
     - ``test=core_reset`` and ``test=ring_reset``: each reset alone in
       traffic, during a key write and during a snapshot.
   * - 14
     - A ring reset after the core had applied a transfer showed the transfer
       as not done, so software could not tell which configuration was in
       force.
     - medium
     - A transfer is applied wholly or not at all, and GENERATION, read by a
       snapshot, toggles at each applied transfer (Maracayo-CKC Interface,
       section 10).
     - ``test=ring_reset``: a ring reset at four delays after an APPLY,
       then the key in force and GENERATION checked.
   * - 15
     - Clearing ENABLE during traffic had no stated effect on reads already
       sent, and no unit owned the rule that the key changes only while no
       line is in flight.
     - medium
     - Clearing ENABLE raises the flag while reads are still accepted and
       answered. The core refuses a key change unless it is disabled and idle,
       and a snapshot reports IDLE (section 11).
     - ``test=registers``: a refused key change while enabled, a key change
       refused with lines in flight and applied once idle.
   * - 16
     - After a ring reset the node could take the middle of a frame as the
       start of a new one.
     - medium
     - Frames are exactly three bytes, with ``ring_in_valid`` high through a
       frame and low between frames. After a reset the node ignores input
       until ``ring_in_valid`` has been low, and a frame of any other length is
       not served as a write (Maracayo-CKC Interface, section 7).
     - ``test=ring_reset``: a frame cut by a ring reset.
       ``test=registers``: frames of 2 and 4 bytes.
   * - 17
     - Failing lines queued for trials while ``cr_ready`` is held low, and a
       scheduler that obeys the flag. The return term did not count the trial
       queue, so the queued lines later found the return FIFO full and were
       dropped.
     - high
     - The return occupancy counts the trial queue's entries, and THRESHOLD
       is at most min(64, 64 + 2) - 10 - 2 (section 9).
     - Model runs ``messages_flow`` and ``messages_flow_queue``.
       ``test=stalls``: a 200-cycle stall under a mixed load with no line
       lost.
   * - 18
     - One failing line at full rate. In the cycle between the queue read and
       the load of the trial register neither the queue nor the trial
       register counted as trial work, so the starvation count restarted and
       the line waited longer than the 32 cycles of the rule.
     - medium
     - A queue read in flight counts as pending trial work (section 9).
     - Model run ``messages_starvation``. ``test=starvation``.

   * - 19
     - Clock tree change, gate clones and leaves split by flop count alone.
       Entry 4's context flops span x 81 to 241 um; the original gate kept 62
       of them, and one leaf buffer drove 31 flops over 158 um of half
       perimeter, with 189 ps of clock slew at TT and 42 to 47 ps of arrival
       spread inside the leaf, so that the balanced spread was 50.7 ps at SS.
     - high
     - Shares and leaves are bounded by extent as well as count: a gate's
       share holds at most 64 flops within 45 um, a leaf at most 32 (gated)
       or 24 (free) flops within 20 um (section 13.6).
     - r19 (runs/r18_clock_tree.rst): worst clock slew 42.6 ps at TT at
       global route, spread 21.6 ps at the tree stage. Sign-off clock slew
       and spread are not yet run.
   * - 20
     - Clock tree change. A gate that the balancing splits into leaves keeps
       an unpadded clock pin, so in the output stage the gate's clock led its
       flops by 148 to 174 ps instead of the 55 ps of section 15.1, and
       ``cr_ready`` to the worst output-stage enable lost 51.6 ps. Cloning
       those gates loads the enable logic of ``cr_ready`` further (+63 ps
       at the latest enable, ideal clocks).
     - high
     - A gate whose enable has less than 200 ps of setup slack before the
       tree stays whole (the output stage's gates). Balancing a split gate
       at its clock pin is not done.
     - r19: setup +1.2 ps after the global-route repair, with the
       output stage's gates whole. The ``cr_ready`` budget at sign-off is
       not yet run.
   * - 21
     - Clock tree change. Clones join enable nets that placement buffered
       for one gate, and nothing buffers them again before global route:
       entry 3's ``write`` net reached 451 ps of slew at a clone's enable,
       and the erasure gate's enable (section 6) arrived 149 ps later at SS.
     - medium
     - ``repair_design`` runs on the built tree before its setup and hold
       repair (post_cts.tcl).
     - r18 probe c7: ``repair_design`` after the tree buffered 18 nets;
       setup after the tree's repair -1.1 ps (r19: +0.6 ps).
   * - 22
     - Clock tree change. Scan hops between two shares of one gate lose the
       common clock path below the gate: 41 such hops, 39 under the 10 ps
       hold margin at FF before repair.
     - low
     - None. Hold repair covers them.
     - r19: 3,023 hold cells after the tree's repair, with the scan chains
       walked by clock leaf.
   * - 23
     - Clock tree change. With count-only splits the insertion was not
       lowered (gated 462.7 ps and free 464.2 ps mean at SS), and the
       padding moved from the tree builder's delay buffers to the flow's.
     - low
     - Follows from finding 19.
     - r19: mean padding 43.1 ps at the tree stage (r16: 130.9 ps).
   * - 24
     - Clock tree change. The tree builder's delay buffers were removed by
       instance name, a query that would also match a ``ring_clk`` delay
       buffer, and the change's description, comments and section 13.6 no
       longer matched the scripts.
     - low
     - The removal step is gone, since the tree builder now builds only
       ``ring_clk``'s tree. Section 13.6 and the scripts' comments describe
       the tree as built, and section 15 takes the gate lead measured on
       r19's tree stage (up to 112 ps instead of 55 ps).
     - Reading of pre_cts.tcl, post_cts.tcl and section 13.6.


2 Checked and found to close
============================

The reviews also recomputed the following and found them to close: the bit
formats, the ring crossings in normal use, area and instance count, the south
and west pin counts, the port budgets including ``cr_ready`` into the output
stage, two PRINCE rounds per lane stage, the syndrome tree, the match action
into the clock-gate enables, the nominal latency and line-buffer depth, and
the static IR drop with M9 straps at a pitch of 20 um or less.

A later change to the architecture is reviewed in the same way and added to
this table.

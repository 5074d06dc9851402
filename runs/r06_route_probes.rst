==============================================================
r06: detailed route, sign-off probes and the routed-database ECO
==============================================================

.. ---------------------------------------------------------------------------
.. r06_route_probes.rst
.. r06's detailed route from its global-route database, the sign-off checks
.. run early on that database, and what they changed
.. ---------------------------------------------------------------------------

1 Detailed route
================

r06's first detailed route (runs/r05, section 6.3) stopped with the session
in its second pass, before any result was written. ``make flow-all`` then ran
the route stage again from r06's global-route database, which its input hash
kept, on the same ten threads.

The first pass repeated itself exactly: 50,012 violations, in 1 h 11 min
this time (1 h 04 min before, with no other work on the machine), and 30.4 GB
at the peak.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 50012.
   [INFO DRT-0267] cpu time = 10:36:52, elapsed time = 01:10:59, memory = 27917.77 (MB), peak = 30411.59 (MB)

The second pass took longer than the first and left a third of the
violations; the third removed few:

=====  ==========  ==========  ====================
Pass   Time        Violations  Peak memory
=====  ==========  ==========  ====================
1st    1 h 11 min  50,012      30.4 GB
2nd    1 h 46 min  16,234      34.1 GB
3rd    running     15,133 at 60% of its work, after 42 minutes
=====  ==========  ==========  ====================

The route had not finished when this record was committed; whether and
when its violations reach none is not known.

2 Sign-off probes on the global-route database
==============================================

While the route ran, the sign-off checks that need only a netlist, or only
cells and the grid, ran on r06's global-route database. This is no sign-off:
the database has no detailed wires and no fill. It was written as a DEF and
streamed to GDS with the flow's own ``do-gds`` in a scratch folder, and each
run named that folder as ``results`` (``signoff run ... --only ... -D
results=...``).

=================  =========================================================
Check              Result on the global-route database
=================  =========================================================
drc                passes: no marker outside the rules that stock blocks
                   break (27,082 such markers in 11 rules, not judged); the
                   deck ran on 76 of the die's 378 windows; 14 minutes on
                   four cores
structure          passes (6 of 6 items)
equiv              passes (6 of 6 items; scan_en = 0 and test_mode = 0)
gatesim            passes (the ten bench runs on both netlists)
grid               passes once the late cells' supply pins are tied
                   (``global_connect``, which the finishing stage runs);
                   without it 35,636 supply pins are on no net
crossings          failed: 137 crossings with no entry (section 3)
rtl                failed: 256 registers differ (section 4)
power, ir          cannot run: no routed net to extract
=================  =========================================================

Before any of these could read the netlist, the netlist export stopped:

.. code-block:: text

   ERROR: Cannot add cell `\sram_clock_tap_0' because a signal with the same
   name was already created

post_cts.tcl names each SRAM clock tap and its output net alike
(``sram_clock_tap_0`` to ``_5``), which a Verilog netlist cannot hold. The
new ECO stage renames the six nets to ``sram_clock_tap_N_net`` before it
writes the database (section 5). The probes above ran on the renamed
database.

3 Crossings by register names
=============================

ckc_ring drives ``cfg_bus = {clear, enable, threshold, hint, key1, key0}``.
In the final netlist only 20 of its 157 bits still go by the name
``cfg_bus``; the others go by the ring registers' own names. The qualified
entry for ``*cfg_bus`` therefore missed 137 crossings into
``u_config.request``. The entry now names ``u_ring.clear``,
``u_ring.enable``, ``u_ring.threshold``, ``u_ring.key1`` and
``u_ring.key0`` as well, with the same reason; crossings then passes on the
same netlist (every item but the stale pending row).

4 MAC stage registers that synthesis rebuilds
=============================================

rtl paired none of the 1,536 stage registers of the four PRINCE lanes
(``state[0]`` to ``state[5]``), and so failed on the 256 ``out_data``
registers that they feed. Two things take their names away:

* Every forward round starts with the S-box layer, sixteen 4-bit lookups
  that Yosys turns into ROMs (``proc_rom``). ``memory_dff`` merges the
  registers of stages 0 to 2, which feed those lookups directly, into the
  ROMs' read ports, and ``memory_map`` builds them again as flip-flops with
  no names (``_106540_`` and so on). A synthesis of the lane alone logs it
  48 times: ``merged address FF to cell``.
* Stages 3 to 5 keep names, but the flattened ones of synthesis
  (``state[192]`` for the RTL's ``state[3][0]``).

A second synthesis with the stages as separate registers in a generate loop
kept the names of stages 3 to 5 and not of 0 to 2, so the RTL was left as it
is (frozen). The sign-off configuration lists the stage registers under
``[[retimed]]``, with the reason above; what they feed then rests on the
random runs. rtl passes on the global-route netlist with it: 317 of 37,173
compare points rest on 20,000 random cycles (the erasure syndromes and
``trial_match``, which the proof left undecided), the rest are proved.

5 The ECO stage
===============

The finishing stage now reads the result of a new stage, ``flow-eco``
(``flow/scripts/eco.tcl``), which runs on a copy of the routed database:

1. ``judge`` renames the nets that share a cell's name, writes the database,
   and only then extracts it (OpenRCX, the platform's rules), since
   extraction drops the router's patches from the database in memory. It
   times both corners and decides: repair when setup or hold is under 2 ps,
   else keep.
2. ``repair`` (only when needed) reads the routed database again, removes
   the fill, runs the flow's global route again with its own settings (the
   resizer needs the router's state for the nets it changes, which a
   database read from disk lacks), repairs setup to 3 ps and hold to 10 ps
   on global-route parasitics, legalizes the new and resized cells with
   every other cell locked, removes the wires of the nets whose pins changed
   or moved, routes again (the router keeps every other wire), repairs
   antennas and puts the fill back.
3. ``report`` extracts the result and logs its slacks.

The renaming and the timing report ran on the global-route database, the
report with placement parasitics (setup +5.8 ps at SS, hold +7.4 ps at FF),
since that database has nothing to extract.

The repair step was tried whole on the platform's small ``gcd`` example,
routed by the stock flow in a scratch folder and forced to repair (hold
margin 40 ps). Its first two forms failed there and were changed: with the
incremental global route started on a database read from disk, the resizer
could not build a route for a changed net (RSZ-0074), and without it the
router's change tracking crashed on the first pin swap. With the global
route run again first, the step inserted 21 hold buffers and swapped pins
on three cells, routed the 48 changed nets again (65, 12, 1 and then no
violations), and its extracted hold went from +28.6 ps to +46.9 ps. gcd's
setup, 243 ps short at its stock clock, was beyond its repair. On this
block the step has not run: it needs a routed database.

6 Where the hold buffers are
============================

r06's global-route database holds 13,435 hold buffers. Counted in 10 um bins,
4,211 of them sit in the bottom 10 um of the core, under the south edge's
ports: 1,687 between an rd_ port and its input buffer, 1,754 between an
input buffer and the first flop, and 769 on scan-in pins. The same bins are
84% to 86% full, against about 65% in the middle of the core.

One such path at FF, with placement parasitics (``report_checks -path_delay
min -through rd_data[100]``):

.. code-block:: text

   258.8   u_input.gen_entry[3].gen_slice[0].slice[13]/CLK   input delay reference, early
     0.0   input external delay
   348.2   u_input.gen_sample_slice[1].slice[36]/D           after six hold buffers
   302.2   u_input.gen_sample_slice[1].slice[36]/CLK         capture, late
   314.3   data required time (+8.0 uncertainty, +4.1 hold time)
    33.9   slack

The input delay counts from the mean arrival at the registers, as the
specification's port budgets do, but the reference pin's arrival takes the
early derate and the capturing flop's the late one (5% each on about 300 ps
of tree), and the two flops lie at different ends of the spread: the capture
clock comes 43 ps after the reference. Without hold buffers the data would
arrive at about 275 ps, 39 ps before it is required; with the flow's 10 ps
repair margin that is four BUFx2 at about 12 ps each at FF. Repair, which
ran at placement and global-route parasitics, left about five on each of the
roughly 700 input bits (3,441 buffers), six on this one. The platform's don't-use list bars the kit's HB delay
cells along with every other ``*xp*`` cell; freeing them for hold repair
would give more delay a cell. In the LVT FF libraries, with a 1 fF load and
a 10 ps input slew, HB4xp67 takes 32.9 ps for an area of 0.102 um2, and
BUFx2 11.5 ps for 0.073 um2 (HB1 to HB3: 13.5, 19.4 and 25.8 ps), so a
50 ps fix would take two cells instead of four or five. That is for the
next full run: changing the flow now would restart the route.

7 Not checked
=============

No detailed route has finished, so there is still no GDS, no extracted
timing and no run of the routing, antenna, LVS, timing, power or IR checks.
The DRC probe saw no signal wires and no fill. The ECO's extraction and
repair have not run on this block.

# Maracayo-CKC

Maracayo-CKC is the chipkill read corrector of one DDR5 sub-channel. Each
64-byte read arrives as 640 raw bits from ten x4 devices and is checked by
four Reed-Solomon syndromes over GF(2^16) and by a PRINCE-based MAC. Clean
lines and lines of a rank with a failed-device hint are decided inline in 14
cycles. A line that fails is replayed through the same MAC engine, one device
hypothesis per pass, and returned corrected or poisoned. The block is hardened
flat in ASAP7 at 1.0625 GHz (941 ps) with six fakeram macros, and is instanced
24 times in the memory controller.

![Routed layout, run r10](runs/pictures/r10_route.png)

The block is **not signed off**. Run r10 is `make signoff THREADS=8` on a
clean checkout of commit a652d54 with an empty build folder, and it reached
GDS as one command: the flow routed the block with no violation, the timing
ECO repaired and rerouted the routed database, the clock spread trim ran,
and the whole sign-off run and every check of the project's own ran on the
final database (runs/r10_make_signoff.rst). The sign-off run within the
command failed only on r09's stale pending rows; with signoff/pending
rewritten for r10, the whole run on the same database gave SIGNOFF OPEN:
26 checks pass, and slack and electrical are open under their rows. Misses,
each in `signoff/pending`: setup at SS -32.2 ps on 104 endpoints, and data
slew on 3 pins at SS, 1 at TT and 16 at FF (worst 0.348 ns). Hold, clock
slew, routing, IR drop (2.25%), LVS and DRC pass, and so does every check of
the project's own. The clk flops spread 27.7 ps at SS and 22.6 ps at FF on
the final extraction, within the 30 ps target.

## Targets and results

Each figure names the run and the commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, setup | 941 ps, WNS >= 0 | -32.2 ps on the final extraction (104 of 28,069 endpoints, -1.005 ns); -1.3 ps in the ECO's repair before its reroute; -11.2 ps after global-route repair | r10, sign-off run on a652d54 |
| Hold at SS and FF | >= 0 | met at every corner, worst +8.2 ps (final extraction) | r10, sign-off run on a652d54 |
| Clock skew over the clk flops | 30 ps at SS | 27.7 ps at SS and 22.6 ps at FF on the final extraction (39.0 ps at SS before the clock spread trim); 22.4 ps at SS after the tree with placement parasitics | r10, a652d54 |
| Global-route overflow | 0 | 0 (1,078,031 um) | r10, a652d54 |
| Detailed routing | no violation | 0 after the first routing step and 9 repair steps (36,534 after the first), and 0 after the ECO's reroute; sign-off routing and DRC pass | r10, a652d54 |
| Scan chains | 17, no domain crossing | 17 (401 to 806 flops, 13,283 in all); shift simulation passes on the final netlist | r10, a652d54 |
| Four-state reset check | no unknown control output | passes | make xcheck, 2c9eb0b |
| Line interval, 4 lanes | <= 2.0 cycles | 2.000 | sign-off bench, r10 run |
| Clean or hinted latency | <= 16 cycles | 14 | sign-off bench, r10 run |
| Coverage, lines and branches | >= 90% each | 100% and 99.2% | sign-off coverage, 2c9eb0b |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off mutants, r10 run |
| Placed instances | about 48,000 (ceiling 96,000) | 80,152 standard cells in the final database without taps and fill | r10, a652d54 |
| Synthesized cells, LANES 4 / 5 | nearest 48,000 | 62,681 / 66,491, so LANES = 4 | r01, 58887e8 |
| Starting utilization | 52% | 51.8% | r02, b48af36 |
| Outline | 2:1, long edge south | 265.68 x 133.92 um die | r02, b48af36 |
| SLVT share | <= 32% | 9.2% of the final database's 80,152 cells | r10, a652d54 |
| Slice placement after routing | >= 95% within 1 um | 100% of 3,072 | r10, a652d54 |
| Static IR drop | <= 3% per rail | 2.25% VDD, 2.09% VSS | r10, sign-off run on a652d54 |

## Status

Closed: the specification and interface (doc/), the review table, the Python
reference model and its tests, two Murphi models of the trial and return
rules, the full RTL at LANES 4 and 5 (frozen, see below), the testbench (ten
runs, all passing, coverage above its bars), constraints for modes func and
shift, the sign-off configuration, the flow from the RTL to GDS with a
scripted floorplan, pin order, macro placement, power grid, slice placement,
scan stitching by location, a clock tree balanced by script, hold repair
with the kit's delay cells, and a detailed route in single router steps that
saves a database per chunk (r09 and r10 routed with no violation), leaf clock
drivers moved to their flops before the tree is balanced, the clock spread
trim after the ECO (27.7 ps at SS in r10), the status SRAM's
own supply grid (IR drop 2.25%), whole sign-off runs (r08, r09, r10), `make signoff` reaching GDS as one
command (r10), and the
project's own checks (floorplan and chains, four-state reset check, scan
shift simulation, SLVT share, slice measure), each seen to fail on a bad
input and each passing on r10's final database. In r09's `make signoff`,
`slvt-fails` and `scan-shift-fails` passed only because the final database
was missing; each now requires the failure it looks for (a share over the
limit, a flop holding another position's bit), and each was seen to reject
a missing input and to pass on its real bad input.

Open, each miss listed in `signoff/pending`:

- Setup at SS misses by 32.2 ps on 104 endpoints (TNS -1.005 ns) in r10.
  The timing ECO repaired -80.6 ps to -1.3 ps in the resizer's view, and
  the reroute of its 1,298 changed nets left -32.2 ps; the ECO makes one
  repair. On the worst path, `u_mac_engine.inline_done_id[1]` to
  `u_return_buffer.gen_stage_slice[6].head[49]`, the capture clock through
  the slice's head gate arrives about 70 ps before the launch clock in the
  report's view (runs/r10_make_signoff.rst, section 8), which is not yet
  traced against the clock spread measure.
- 3 pins exceed the 0.32 ns slew limit at SS, 1 at TT and 16 at FF (worst
  0.348 ns) on routed wires after the ECO's repair_design; those nets are
  not yet traced.
- The ECO's retry after DRT-1231 (3133c5a) has not run on the block: r10's
  ECO route met no DRT-1231.
- Three mutants survive that no test can reach (listed in
  doc/specification.rst, section 17): a division step used only to rebuild
  the check symbol, which feeds no output, the `configured` term of the flag,
  which is implied by `enable`, and a snapshot arming bit that only a reset
  shorter than the 40 ns minimum could expose.
- The design is above the planned size: 62,681 synthesized cells against
  about 48,000, and 80,152 standard cells in r10's final database; the
  tree, global-route and ECO repairs inserted 8,370 hold buffers for the
  scan-in paths, the SRAM inputs and the input ports.
- Known nit: place_macros.tcl's error for a macro with no signal pin on M4
  reuses the message id FLW 915 of its placement report.

## RTL freeze

The RTL (rtl/), the testbench (tb/) and design.json are frozen as of commit
2c9eb0b. Coverage over the ten testbench runs is 100% of lines and 99.2% of
branches (sign-off coverage check). The two branches not reached are the
`test_mode` arm of the reset synchronizer's bypass, which no functional run
sets, and the saturation of the byte count in `ckc_ring`, which only a
ring frame of five bytes or more reaches. No run of the flow since has called for an RTL change: the MAC stage
registers that synthesis rebuilds without names (runs/r06_route_probes.rst,
section 4) are listed in the sign-off configuration, since keeping them as
separate registers in the RTL did not keep their names. From here
on, an RTL change needs a reason from a report, a review or a failing test,
and the reason is recorded with the change.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the model tests, the sign-off checks lock, design, bench, coverage
and mutants, the testbench at LANES 5, the four-state reset check, the flow
through the floorplan, the early sign-off run on the floorplan database and
the floorplan check, each check of the project's own also on a bad input. It
takes about 20 minutes from an empty build folder, most of it in synthesis
and the mutants. Other targets: `make model` (Murphi models, outside CI),
`make synth`, `make floorplan`, `make place`, `make route`, `make final`,
`make picture`, `make route-picture`, `make xcheck`, `make scan-shift`, `make slvt`, `make slices`,
`make flow-skew`, and `make signoff THREADS=8`, which rebuilds the block from
an empty build folder to GDS (flow stages on six to twelve threads, with the
timing ECO on the routed database, `make flow-eco`, and the clock spread
trim, `make flow-trim`, before the finishing stage), runs the whole sign-off on THREADS threads and every check of the
project's own (listed in the Makefile above `SIGNOFF_STEPS`); about 3.5
hours (r10 took 281 minutes in all). The ECO's triggers can be
set with ECO_SETUP_TRIGGER and ECO_HOLD_TRIGGER (ps) in the environment. The block
is flat, so no flat-timing script across a hierarchy applies.

Tools needed, all installed on the build machine: the `signoff` command
(the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout's Python
module, Python 3 and, for `make model`, the Debian package rumur.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/models/ has the fakeram models |
| tb/ | self-checking testbench |
| model/ | Python reference model, its tests and the Murphi models |
| doc/ | specification, interface, integration notes, review table |
| flow/ | ORFS configuration, Tcl and Python flow scripts, constraints |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | run table, run records and layout pictures |
| scripts/ | project checks (floorplan, LANES 5 testbench) |
| tests/cases/ | test inputs written by the project |
